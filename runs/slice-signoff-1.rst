Slice, both corners in the flow and the first whole sign-off runs
==================================================================

The slice was taken from the frozen RTL (commit ``d55663e``) through the
flow with the slow and the fast corner loaded in every stage, to GDS, and
through whole ``signoff run signoff/ixc_slice.toml`` runs. Each layout run is
``make final-slice`` on four threads (about 6 minutes from synthesis to the
GDS); each sign-off run took 25 to 27 minutes with ``-j 6``.

Changes before the first run
----------------------------

The flow had timed SS alone, so the hold repair never saw the fast corner and
the routed slice missed hold by 56 ps at ``fill_ready``. Three changes went in
together:

- Every stage reads SS and FF, each corner with its own libraries. The
  memories' typical views serve both.
- ``fill_ready`` follows ``fill_valid`` through one gate. Padding that path
  for hold at FF (78 ps) would not fit in its setup room at SS (131 ps), so
  the slice's output asks no hold margin there and the top pads the path on
  its own wires.
- The memories leave the clock net while the tree is built and join it after.
  The tree is bounded to 40 ps of skew: the builder reported 253 to 270 ps of
  latency with 17 ps of skew.

SLVT then came out at 31.1% of the cells, and ``repair_timing -recover_power``
was taken back by the tool, since every path it touched lost slack. A short
pass of the flow's own (``limit_slvt`` in ``flow/common/stage.tcl``) swaps
SLVT cells with at least 15 ps of slack to LVT, the cells with most slack
first, until SLVT is 23% of the cells. It swapped 3,044 cells and took back 5.

Sign-off run 1
--------------

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  electrical   fail slew/func/SS: 29 pins over; worst rebuffer9843/A 0.2852 ns (at most 0.25)
                      fail port_buffers: 56 ports meet logic with no buffer or pad between: cfg_addr[1], cfg_addr[5], ...
   FAIL  slack        fail hold/shift/SS: -0.012949 ns (at least 0), fill_data[458] to u_fill.line[458]$_DFF_P_/D
   FAIL  clocks       fail slew/func/TT: 104.77 ps (at most 60), u_misses.miss_line[1]$_DFFE_PP_/CLK; 200 of 4688 pins over
   FAIL  ir           fail drop/VDD: 1.7837 % (at most 1), 12.5 mV at u_rows.g_bank[0].g_half[0].u_rows.u_macro
                      fail drop/VSS: 2.4697 % (at most 1), 17.3 mV at u_tags.g_state[2].u_state.u_macro

Causes and fixes:

- ``test_mode``: nothing in the slice reads it, because the scan flops have
  no asynchronous reset and the clock gates take ``scan_en`` as their test
  enable. It is listed under ``[[allow]]`` with that reason.
- Port buffers: the slice had none. ``buffer_ports`` now runs before the
  timing-driven placement, and ``set_opt_config -keep_port_buffers 1`` keeps
  the repairs from taking them out.
- Clock-pin slew: the 200 pins were the registers on the 13 leaves that the
  memories had been hung on, two of them 60 and 94 um from the memory. Each
  memory now gets a clock buffer of its own beside its pin, fed from the net
  above the nearest ungated leaf.
- Shift-mode hold: the shift constraints gave the inputs a minimum delay of
  0 ps, against the 30 ps of the top registers' clock-to-output that the
  functional constraints use. The inputs come from the same registers in
  both modes, so shift mode now uses 30 ps too.
- IR drop: the current of each small memory (a 6 um tall tag-state memory,
  the context register files) climbed to a single M6 strap through three
  M5-to-M6 vias (2.2 mA through the first). M6 straps now come every 2.7 um
  in place of 5.4, and the small memories get M5 straps every 1.35 um.

Sign-off run 2
--------------

Every check passed except two (``record`` only wants the first recorded row):

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 37 pins over; worst rebuffer779/A 0.2733 ns (at most 0.25)
   ERROR record       error run: runs/signoff.csv has no row for ixc_slice: run once with --record, and commit it

The 37 pins are the loads of one inverter tree, 10 to 23 ps over the limit on
extracted wires. The global-route stage was given 15% of the slew limit in
hand (``repair_design -slew_margin 15 -cap_margin 10``), and run 3 failed
the same way, on 51 pins of the same tree:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 51 pins over; worst rebuffer779/A 0.2687 ns (at most 0.25)

The tree is ``scan_en``'s. The port is held by case analysis in both modes,
and ``repair_design`` leaves the nets of such ports as they are unless it is
given ``-case_ports``, so no margin could reach it. Placement and the
global-route stage now repair with ``-case_ports``.

========================  ===========  ===========  ===========
Figure                    Run 1        Run 2        Run 3
========================  ===========  ===========  ===========
Flow setup WNS, routed    +0.1 ps      +4.9 ps      +3.7 ps
Flow hold WNS, routed     +1.3 ps      +7.0 ps      +7.0 ps
SLVT share                23.0%        22.0%        22.9%
Sign-off setup slack      +39.4 ps     +18.9 ps     +20.9 ps
Sign-off hold slack       -13.7 ps     +9.6 ps      +6.0 ps
Clock latency (SS mean)   246 ps
IR drop, worst rail       2.47%        under 1%     under 1%
Router violations         0            0            0
========================  ===========  ===========  ===========

The run after the ``scan_en`` fix is recorded in ``runs/slice-signoff-2.rst``.

Not checked here: the memories have typical views only, so every path that
touches them is an estimate (sign-off says so in its notes), and no device
of a memory is extracted in LVS, which takes them as black boxes.
