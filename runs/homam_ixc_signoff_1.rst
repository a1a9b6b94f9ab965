Top, first whole sign-off run and flat timing
=============================================

``signoff run signoff/homam_ixc.toml -j 8`` on the layout of run
``homam_ixc_route_2`` (flow of commit ``51cca23``, slice of run
``slice-signoff-2``), followed by the project's flat timing and clock checks
on the netlists and parasitics that the two sign-off runs wrote::

   make flat-timing CHECK_THREADS=3
   make check-clock-top

The run took 86 minutes, 64 of them in DRC (686 of the die's 3,430 windows),
and ended ``SIGNOFF FAIL``; every failing item stands in ``signoff/pending``
with its figure, the pending list having been written after the run. Nothing
below was fixed in this run. DRC, LVS, routing, grid, macros, power,
crossings, structure, bench, coverage, mutants, corners, sdc, constrained,
exceptions and levels passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5134 s
   PASS  lvs          7 of 7 items passed, 1154 s
   PASS  routing      5 of 5 items passed, 1275 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL homam_ixc (not signed off): 21 passed; failed: gatesim, equiv, rtl, placement, ir, slack, clocks, electrical, record

Failing items
-------------

.. code-block:: text

   ERROR placement    error legal: check_placement gave no verdict
                      (placement/legal.log: vector::_M_range_check: __n (which is 2198) >= this->size() (which is 1827))
   FAIL  equiv        fail macros: 8 of 5088 macro inputs differ from the synthesised netlist: u_slice_7/scan_in[0], ...
   FAIL  electrical   fail slew/func/SS: 62 pins over; worst slew_split62033/A 0.8565 ns (at most 0.25),
                      u_req_xbar.g_slice[3].u_icg.u_cell/SE 0.3705 ns (at most 0.25)
   FAIL  slack        fail setup/func/SS: -0.10418 ns, u_slice_5/probe_ready to u_req_xbar.g_slice[5].u_icg.u_cell/ENA;
                      33 of 19408 endpoints miss, by 0.8485 ns in all
                      fail hold/shift/FF: -0.092123 ns, u_ahb_if.request_wdata[12]$_DFFE_PP_/QN to
                      u_ahb_reset_core.u_sync.meta$_DFF_P_/SI; 45 of 19405 endpoints miss, by 1.166 ns in all
   FAIL  rtl          fail macros: 8 of 5088 macro inputs differ from the RTL: u_slice_7/scan_in[0], ...
   FAIL  gatesim      fail synth/test=workload: fails from ones: %Error: ixc_miss_queue.sv:188: Assertion failed in
                      homam_ixc_tb.dut.u_u_slice_3.u_misses.fill_for_pending_entry (and every other run)
   FAIL  ir           fail drop/VDD: 5.583 % (at most 2), 39.1 mV at u_slice_5
                      fail drop/VSS: 5.2961 % (at most 2), 37.1 mV at u_slice_4
   FAIL  clocks       fail port_skew/func/SS/clk: 0.092859 ns (at most 0.05555), u_axi_arb_1.skid_valid$_SDFF_PP0_/CLK;
                      23 of 3427 port registers over
   ERROR record       error run: runs/signoff.csv has no row for homam_ixc: run once with --record, and commit it

Diagnosis
---------

- Setup: every failing path starts at a valid or ready output of a slice in
  the east column and ends at a clock-gate enable in the hub, about 600 um
  away. The slice views of the signed-off slice count the wires inside the
  slice, and the repair after routing did not win back the 100 ps that they
  added.
- Hold in shift mode: the chains pass from hclk registers into clk registers,
  and hclk's tree is delayed to match clk's registers in functional mode, so
  the link misses hold when both clocks shift together.
- Slew: the worst pins are on the scan-enable nets, which the repairs leave
  alone while case analysis holds them, and on clock gates' SE pins.
- Equivalence and RTL: the chain stitching rewires each slice's scan_in[0],
  a slice pin, which ``[[inserted]]`` does not cover, since it names ports.
- Gate-level simulation starts from all ones. The top's reset synchronizers
  then hold rst_n high at the slices for their first cycles and the top's
  fill register starts valid, so the slice's assertion that every fill
  answers a pending read fails at the first edge. The assertion is
  RTL-only; the netlists are not in question, but the run stops there.
- IR drop: the slices' current reaches their M6 pins only through the top's
  M7 straps.
- Placement: OpenROAD's check_placement stops with a vector range error on
  the L-shaped die, and does so on the placed DEF too. The flow's own
  check_placement on the same database passes (``flow/homam_ixc/final.tcl``).

Flat timing and the top's clock
-------------------------------

.. code-block:: text

   flat_timing: linked homam_ixc with 344928 cells
   flat_timing: 274 of about 360380 driven nets without parasitics, 0.08%
   clock: clk in func at SS, flat, 44637 sinks, insertion delay 612.2 ps mean (579.0 to 798.6), skew 219.6 ps
   FAIL flat_timing: setup worst slack -96.3 ps, total negative slack -609.5 ps in func at SS, flat skew of clk 219.6 ps (limit 75)
   FAIL flat_timing: setup worst slack 5148.4 ps, total negative slack 0.0 ps in shift at SS, flat skew of clk 219.6 ps (limit 75)
   FAIL flat_timing: hold worst slack -32.8 ps, total negative slack -1389.4 ps in func at FF, flat skew of clk 174.4 ps (limit 75)
   FAIL flat_timing: hold worst slack -92.2 ps, total negative slack -2569.1 ps in shift at FF, flat skew of clk 174.4 ps (limit 75)

   clock: homam_ixc clk at SS, 7045 sinks, insertion delay 672.4 ps mean (632.0 to 798.5), skew 166.5 ps
   clock:   u_slice_0/clk at 381.6 ps, 290.8 ps ahead of the registers, planned 240.0
   clock:   u_slice_7/clk at 387.5 ps, 284.9 ps ahead of the registers, planned 240.0

The flow's own timer read the slice pins 237 to 253 ps ahead after the tree;
on the extracted wires that the project's check reads, the top's registers
come 285 to 302 ps after the slice pins, and the latest register
(``u_cfg.cmd_rdata[10]``) is 126 ps after the mean.

Next
----

Balance the top's register tree on extracted wires with the slice pins'
lead, give the hub's clock-gate enables their own registers near the east
column, mend shift hold at the hclk-to-clk links, repair the scan-enable
nets with their case analysis lifted, add M7 straps over the slices, list
the slices' rewired scan inputs where sign-off allows them, hold the
fill assertion off until the slice has been reset (a change of the RTL's
checking code alone, which the slice's sign-off must then see again), and
take the stronger memory clock feed of ``runs/slice-clock-1.rst`` into the
slice.

Scan shift of the top
---------------------

``make scan-shift-top`` on the two sign-off netlists simulated 44,891 cycles
of shift. Every chain returned its pattern (inverted on the seven chains with
an odd count of inverting scan flops), but the check failed on its count of
stages, because the stitch record counts only the top's own flops:

.. code-block:: text

   scan_shift: chain 0: 5569 stages, 39322 bits back inverted, the record says 881
   scan_shift: chain 5: 5652 stages, 39239 bits back true, the record says 964
   FAIL scan_shift: chain 0 has 5569 stages, the record 881; ...

881 + 4 x 1,172 = 5,569, so each chain holds the top's flops and one slice's
four chains. The script must add the slices' stages to the record.
