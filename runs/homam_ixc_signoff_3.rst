Top, whole sign-off run on the release commit
=============================================

``signoff run signoff/homam_ixc.toml -j 8 --record`` on commit ``bb3eba5``
(the layout of run ``homam_ixc_signoff_2``, commit ``d3277ab``, around the
slice of runs ``slice-signoff-3`` and ``slice-signoff-4``) took 98 minutes,
66 of them in DRC. It ran with sign-off 1.6d, after its notes asked for every
``tool:`` row to be tried again.

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 143 s
         error legal: check_placement gave no verdict
   SIGNOFF OPEN homam_ixc (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

Every check passes but the placement check's legality item, which is open on
its ``tool:`` row. Sign-off's placement check still stops with the same vector
range error on the L-shaped die (``__n (which is 2206) >= this->size() (which
is 1827)`` in a separate run of ``--only placement`` on the same layout the
same morning), so the row stays. The levels check, which failed run
``homam_ixc_signoff_2`` on a stale slice report, passes. The figures are
those recorded for run ``homam_ixc_signoff_2`` (the record file did not
change):

=====================  ==========
Figure                 Value
=====================  ==========
Setup at SS            +11.8 ps
Hold at FF             +17.8 ps
Bench                  16 of 16
Gate-level runs        24 of 24
Power                  394.4 mW
Wire length            1.543 m
=====================  ==========

Revision A's top therefore ends at ``SIGNOFF OPEN``, the best verdict that
the open tool row allows. The flow's legality check and ``make check-taps``
stand in for the open item.
