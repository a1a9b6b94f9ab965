CI on a fresh clone
===================

``bash .ci/run`` with an empty HOME, in a fresh clone of commit ``3faffce``
with an empty build folder, while the top's sign-off run used eight cores
(the CI ran at the lowest priority). Every step passed:

.. code-block:: text

   === install: pass (1 s)
   === slice-function: pass (327 s)
   === top-function: pass (642 s)
   === golden-trace: pass (5 s)
   === golden-trace-refusal: pass (5 s)
   === checks-refusal: pass (29 s)
   === slice-place: pass (64 s)
   === slice-equivalence: pass (28 s)
   === slice-early: pass (146 s)
   === slice-floorplan-check: pass (21 s)
   === top-early: pass (121 s)
   11 passed, 0 failed
