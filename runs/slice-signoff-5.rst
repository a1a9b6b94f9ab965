Slice, sign-off on the rebuilt layout
=====================================

Revision A's slice was rebuilt from an empty build folder (``runs/repeat-2.rst``),
with a final DEF identical to that of ``slice-signoff-3``. ``signoff run
signoff/ixc_slice.toml -j 4 --record`` on commit ``0862c1a`` took 28 minutes
and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1219 s
         note: survivor 12 (all): rtl/slice/ixc_fill.sv:62: u_fill.fill_valid stuck at 1 in 'fill_valid & (~held | release_fill)', in the logic of u_fill.load
   SIGNOFF PASS ixc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===================  ===================
Figure                      ``slice-signoff-4``  ``slice-signoff-5``
==========================  ===================  ===================
Setup slack at SS           +28.8 ps             +28.8 ps
Hold slack at FF            +7.9 ps              +7.9 ps
Power                       47.3 mW              47.3 mW
Wire length                 349,226 um           349,226 um
Bench                       7,200 Msteps/s, 10   7,200 Msteps/s, 10
==========================  ===================  ===================

The recorded figures in ``runs/signoff.csv`` came out unchanged. Survivor 12
is the one argued in the design review's section "Mutants that no port can
see".
