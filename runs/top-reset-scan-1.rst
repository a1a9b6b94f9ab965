Top, resets that assert at once and chains that enter the slices first
=======================================================================

This run changed the top's reset synchronizers and the stitching of its scan
chains, and checked both on the synthesized netlist and on a new placement::

   make synth-top floorplan-top pdn-top place-top
   signoff run signoff/homam_ixc.toml --only bench --out build/signoff/rtl_4
   signoff run signoff/homam_ixc.toml --only gatesim --out build/signoff/gs_1
   make four-state check-golden-trace test-checks
   make scan-shift-top TOP_FINAL_NETLIST=build/homam_ixc/place/homam_ixc.v \
       SLICE_FINAL_NETLIST=build/ixc_slice/final/ixc_slice.v
   signoff run signoff/homam_ixc.toml -j 4 --early build/homam_ixc/place/homam_ixc.def

Gate-level runs of the synthesized top used the simulator with the kit's cell
models (-nospecify), the slice as its RTL, and the top and slice modules
started in two states: all zeros, all ones, or random with seeds 1 to 3. The
old netlist for comparison was synthesized from the parent commit with the
same script. Clocks were ideal in every timing figure below, and the slice is
its abstract and timing view, so the figures are estimates.

Resets
------

The synchronizers sampled the reset pin as data, because the kit's scan flops
have no reset pin. After power-up with the pins low, the synchronized resets,
the slices' rst_n and every register behind them kept their start state for
two or three clock edges. From a zero or random start the lanes and AR
channels offered handshakes while the pins were low, and the slices saw rst_n
high while the top's fill registers started valid, so the slice's assertion
stopped the run:

.. code-block:: text

   ERROR: rtl/slice/ixc_miss_queue.sv:188: [ProcAssertFail] immediate assertion failed
   ERROR: rtl/slice/ixc_fill.sv:57: [ProcAssertFail] immediate assertion failed
   port high in reset at 10: req_ready 11111111 rsp_valid 11111111 arvalid 11

The synchronizers and the slices' retiming registers are now the kit's
DFFASRHQNx1, cleared or preset by the reset, and they release as before. A
second copy of the core reset near the lanes gates ``lane_req_ready`` and
``lane_rsp_valid``, and the OR of the two synchronized core-side resets gates
``axi0_arvalid`` and ``axi1_arvalid``. In test mode the synchronizers are held
released, and none of these flops is a scan flop.

A first version also made the power-up reset a retiming register, preset by
that OR. Synthesis warned that the two resets then met at an asynchronous pin,
where one releasing at an edge while the other asserts can pulse it:

.. code-block:: text

   Warning: [SV-265] rtl/top/ixc_reset_retime.sv:10: a change of clk makes registers turn that meet
   in the set or reset of u_retime and act against each other; simulators and cells may see a pulse

``power_rst_n`` went back to the ordinary register of the parent commit, and
the figures below are from that final version.

============================== ============== ================
Run from each start            Old netlist    New netlist
============================== ============== ================
Workload, all zeros            assertion      pass
Workload, all ones             pass           pass
Workload, random 1             assertion      pass
Workload, random 2 and 3       not run        pass
Core reset, AHB reset, rand. 1 not run        pass
Handshakes high in reset,      78, 0, 11,     0 in every run
of 683 samples (zeros, ones,   78, 11
random 1 to 3)
============================== ============== ================

The handshake count comes from a small bench, not kept in the project, that
held both pins low for 8 ``hclk`` cycles, sampled the four handshake outputs
every 50 ps from time 0, and released the resets. The testbench passed its 12
runs in sign-off's bench item (hit latency 10 cycles, 7,200 million steps per
second), and the four-state check passed with either reset released first.
Sign-off's crossings item passed all 7 items, the resets under scheme
``reset``. It was run with ``--only crossings`` on a copy of the configuration
whose ``def`` named the placed DEF, since the top has no final layout yet.

Sign-off's gate-level item (``--only gatesim``) passed every one of the 12
runs on the synthesized netlist, from all ones and from its three random
starts. Its item for the final netlist could not run, since the top has no
final layout:

.. code-block:: text

   OPEN  gatesim      12 of 13 items passed, 195 s
         error final/build: files.def: there is no file build/homam_ixc/final/homam_ixc.def

The golden trace does not match. Every handshake and every known data bit
matches cycle for cycle, but the old RTL's first edges ran with an unknown
reset, and its clock gates then loaded zeros into data registers that the new
RTL leaves unknown until their first transfer. A comparison of the two traces
over all 5,554 lines found these differing bits, each one unknown in one trace
and zero in the other, all while the port's valid was low:

.. code-block:: text

   bits differing, by port and valid: lane_rsp_data 154512, axi0_araddr 8036, axi0_arid 1148,
                                      axi1_araddr 8176, axi1_arid 1168 (all with valid low)
   known bits that differ: 0

The kept trace must be made again from this RTL, or compared without the data
of an idle port, before ``make check-golden-trace`` can pass.

Scan chains
-----------

The stitch fed each chain's first top flop from ``scan_in[i]`` and rewired the
slice's ``scan_in[0]`` to a top flop, which the equivalence and RTL checks
refused, and its record counted only the top's flops, so the scan shift check
failed on every chain. Shift hold failed by 92.1 ps at FF on links from
``hclk`` flops into ``clk`` flops.

Chain *i* now enters slice *i* straight from ``scan_in[i]`` and runs through
the top's flops behind it. On the placed netlist every slice's ``scan_in[0]``
was traced back to its ``scan_in[i]`` through buffers alone, and
``scan_in[1]`` to ``scan_in[3]`` to the slice's own ``scan_out[0]`` to
``scan_out[2]``. A DLLx1 lockup latch stands where a chain changes clock, and
the scan shift check counts stages from the record, with the slices' flops.

========================= =========================== ===========================
Figure                    Before                      After
========================= =========================== ===========================
Top flops on chains 0-4,  881 (406 to 880 before      879, all behind the slice
6, 7                      the slice)
Top flops on chain 5      964                         964, with the AHB domain's 84
Lockup latches            0                           2, both on chain 5
Stages, chain 5           5,652 (record: 964)         5,652 (record: 5,652)
Scan shift check          FAIL                        PASS
========================= =========================== ===========================

.. code-block:: text

   scan_shift: chain 0 of the record: 5567 stages, 879 of them in homam_ixc, 0 lockup latches
   scan_shift: chain 5 of the record: 5652 stages, 964 of them in homam_ixc, 2 lockup latches
   PASS scan_shift: 8 chains shift 44621 scan flops through 2 lockup latches, each pattern back with its polarity

In shift mode each latch opens half a period after the flop before it, so the
next domain's flop has half a shift period of hold. At FF, on the placement's
wires:

.. code-block:: text

   scan_lockup_5_0 (clk) to u_ahb_if.u_ack_sync.meta/SI (hclk)       hold slack 5074.6 ps
   scan_lockup_5_1 (hclk) to u_ahb_if.u_request_sync.meta/SI (clk)   hold slack 5023.0 ps

In functional mode the early checks first refused a false path from the
latches, since a crossing must be bounded; with a bound of one core period
their constrained, exceptions and sdc items passed. The new test case of
``make test-checks``, a record that leaves a block out as the old stitch did,
fails as it must ("chain 0 has 5 stages, the record 2").

Placement
---------

================== ================ ================
Figure             Parent commit    This run
================== ================ ================
Cells              42,768           43,249
Flops              7,131            7,132
SLVT share         13.5%            13.0%
Setup WNS          56.3 ps          33.7 ps
Hold WNS           7.7 ps           9.4 ps
================== ================ ================

The worst setup path is still ``u_slice_5/resp_data`` into the response
crossbar, and the reset paths have 277 ps or more of recovery slack. The
lower setup margin was not analysed further.

Not run
-------

The clock tree, routing and a whole sign-off were not run, so shift hold on
the routed layout, the equivalence and RTL checks and the gate-level runs of
the final netlist are not measured. The Makefile has no rule for equivalence
of the top, and none was run. Mutants were not run. The hclk tree is still
built as before; with the lockup latches, shift hold at the two crossings no
longer depends on its delay.
