make signoff from a clean checkout of the mended RTL
====================================================

Commit ``c9e4ff5`` (the walk and cache mends, the core reset at clk edges
and the flow changes that the new netlists needed, ``runs/walk-mends-1.rst``)
was cloned into a folder of its own, with ``build`` linked to an empty
folder, and built and judged with one command::

   make signoff SIGNOFF_FLAGS=--record

It started at 06:32 UTC on 2026-12-24. While it built the slices, commit
``1591ac6`` was pulled into the clone; it adds revision B's slice setup row
to ``signoff/pending`` and changes documents and records only, none of the
layout's inputs. For most of the run other sign-off runs shared the
machine; one of them, a working sign-off of revision B's top, was stopped
by the out-of-memory killer, not this run.

Layouts
-------

The rebuilt slices' DEFs equal the working build's byte for byte
(revision A ``b8626bcff84db8df...``, revision B ``686784ae0b86b371...``).
The top's DEF equals the working build's too (``37f689a02db535a3...``); revision B's top
is revision A's, with revision B's slice inside.

Sign-off
--------

The verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS ixc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ixc_slice_b (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN homam_ixc (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL homam_ixc_b (not signed off): 26 passed; failed: slack; open: frozen, placement, levels; not applicable: antenna, rebuilt, faults, record

Revision A's top is open on the placement ``tool:`` row alone (the same
vector range error as before). Revision B's top failed two slack items that
come from revision B's slice view:

.. code-block:: text

   fail setup/func/SS: -0.001569 ns (at least 0), u_axi_rd_1.fill_valid[0]$_SDFF_PP0_/QN to u_slice_4/fill_valid
   fail min_period/func/SS: -0.016372 ns (at least 0), u_slice_0/clk; 8 of 8 endpoints miss

Their ``signoff/pending`` rows (commit after ``1591ac6``) were added while
the run was going, after its slack check had run; ``signoff run
signoff/homam_ixc_b.toml --only slack`` on the same layout (run
``try_slack_b``) then read them OPEN. The verdict of this run stays FAIL.
The make target ended with exit status 2.

Revision B's slice fails one item, which ``signoff/pending`` lists:

.. code-block:: text

   fail setup/func/SS: -0.015475 ns (at least 0), fill_valid to u_probe.port_data[14]$_DFFE_PP_/D;
     47 of 10577 endpoints miss, by 0.4223 ns in all

======================================= ============ ============ ============ ============
Figure                                  Slice A      Slice B      Top A        Top B
======================================= ============ ============ ============ ============
Setup WNS at SS                         +34.1 ps     -15.5 ps     +2.7 ps      -1.6 ps
Hold WNS at FF, both modes              +8.7 ps      +10.0 ps     +5.9 ps      +5.9 ps
Port registers off the mean (clk)       13.9 ps      13.0 ps      23.3 ps      23.3 ps
Static IR drop, worst rail              0.54%        0.54%        1.19%        1.20%
Power                                   47.6 mW      47.6 mW      394.8 mW     395.6 mW
Cell area                               4,949.9 um2  4,990.7 um2  7,834.6 um2  7,834.6 um2
Registers                               4,726        4,720        7,134        7,134
Mutants caught                          29 of 30     28 of 30     28 of 30     27 of 30
======================================= ============ ============ ============ ============

Against ``signoff-make-3`` (release 1.5), the top's setup fell from +19.4 ps
to +2.7 ps and its hold from +14.9 ps to +5.9 ps, on the new tree with the
clock trim's delay buffers; the slice's setup rose from +28.8 to +34.1 ps.

Surviving mutants, as printed (none of them is argued away; each needs a
better test, which was not written in this session):

.. code-block:: text

   ixc_slice    survivor 12: ixc_fill.sv:62: u_fill.fill_valid stuck at 1 in 'fill_valid & (~held | release_fill)'
   ixc_slice    survivor 97 (control): ixc_step.sv:356: u_cfg.flush_start stuck at 0 in '~flush_start' (child_insert)
   ixc_slice_b  survivor 13: ixc_icg.sv:10: scan_en stuck at 1 at pin SE of u_fill.u_line_gate.u_cell
   ixc_slice_b  survivor 18: ixc_fill.sv:62: u_fill.land stuck at 1 (u_fill.entry)
   ixc_slice_b  survivor 97 (control): ixc_step.sv:368: u_cfg.flush_start stuck at 0 in '~flush_start'
   homam_ixc    survivor 8: ixc_key_compare.sv:117: bit 14 of 'line_match[j] & ready_match' stuck at 0 (slice 2)
   homam_ixc    survivor 16: ixc_ahb_if.sv:155: power_rst_n stuck at 1 (u_ahb_if.cmd_valid)
   homam_ixc_b  survivor 3: ixc_pick.sv:41: u_slice_5.u_pick.older[272] stuck at 0
   homam_ixc_b  survivors 9 and 16: as survivors 8 and 16 of homam_ixc
   homam_ixc_b  survivor 91 (control): ixc_ctx_state.sv:151: 'entry[c] == land_entry' stuck at 1 (wake_error)

Survivor 97 shows that no run has a step whose S2 falls in the flush's
first cycle, the case that the flush mend's ``~flush_start`` term covers.

The project's checks
--------------------

``make -k checks`` and ``make checks-b`` ran at the end. Each level's SLVT
share (23.0% slice, 15.0% top), clock skew (slice 49.0 ps at 239.4 ps
insertion, top 42.5 ps), scan shift (4 chains of 4,726 flops; top 8 chains
of 44,926 flops and 2 lockup latches; revision B 4,720 and 44,878), the
four-state check, taps and, on revision A, the flat timing (setup +9.0 ps
at SS, hold +5.8 ps at FF, flat skew 66.1 ps at SS and 71.2 ps at FF) pass.
Two checks failed:

.. code-block:: text

   FAIL utilization: 52.83% (11821.3 of 22376.2 um2), target 52% within 0.5
   FAIL flat_timing: setup worst slack -15.4 ps, total negative slack -1209.5 ps in func at SS, flat skew of clk 66.2 ps (limit 75)

The utilization check still held the slice to the 52% of the plan, where
the floorplan now aims at 52.9% to keep the planned outline; its target was
set to 52.9% after this run (not run again). Revision B's flat setup is the
slice's own miss seen through the hierarchy, listed in ``signoff/pending``.
Between the builds and the checks, ``scripts/check_unchanged.sh`` and
``scripts/checks.mk`` were taken into the clone from commit ``acbde60``
(the message of ``cmp`` in the C locale, and its refusal test).
