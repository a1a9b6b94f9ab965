Early sign-off of both levels
=============================

Sign-off's early run judges the constraints and the taps before routing. It
was run on the placed slice's DEF and on the top's synthesized netlist, each
with its own output folder::

   signoff run signoff/ixc_slice.toml -j 8 --early build/ixc_slice/place/ixc_slice.def --out build/signoff/ixc_slice.early
   signoff run signoff/homam_ixc.toml -j 4 --early build/homam_ixc/synth/homam_ixc.v --out build/signoff/homam_ixc.early

First run of the slice
----------------------

It failed two groups:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
         fail reasons: 4 of 4 exceptions have no reason (a comment of three words or more right above or after it, ...):
         set_case_analysis at constraints/ixc_slice/func.sdc:13, set_case_analysis at constraints/ixc_slice/func.sdc:14, ...
   FAIL  sdc          12 of 20 items passed
         fail input_delay/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 628 more: no [[timing.port]] gives input_ns
         fail driver/func: ... clk: no set_driving_cell for both edges, min and max

The case analysis of each mode stood under one comment for two commands, and
the slice's own port budgets were in its constraints but not in its sign-off
configuration, which must state them because the specification leaves them to
the design.

Fix
---

Each mode's case analysis became one command under its reason. The slice's
configuration now lists its budgets as ``[[timing.port]]`` entries (ready
signals 0.78 ns, other ports 0.25 ns in the functional mode, 4 ns in shift),
and every clock port got the same driving cell as the data ports, at both
levels.

Results
-------

===========  =========================  =========================
Group        Slice, placed DEF          Top, synthesized netlist
===========  =========================  =========================
lock         PASS                       PASS
placement    PASS (taps of 36,055 cells) N/A (a netlist has no taps)
exceptions   PASS                       PASS
constrained  PASS                       PASS
sdc          PASS                       PASS
verdict      SIGNOFF PARTIAL            SIGNOFF PARTIAL
===========  =========================  =========================

At the top, the slice has no Liberty yet, so paths into and out of it,
unconstrained endpoints and unclocked registers were not judged there, and the
eight scan outputs have no driver until the chains are stitched.
