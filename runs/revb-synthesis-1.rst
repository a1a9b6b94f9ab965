Slice, revision B synthesis
===========================

The patched slice was synthesized at SS with the slice's script and thread
count (``make revb-synth-slice``), beside revision A's current RTL
(``make synth-slice``), three times while the pick took its form. The worst
path from a fill port was found with one extra ``report_checks -from`` on the
fill ports in a copy of the synthesis script, in the build folder.

First version
-------------

The fill pick was taken as the landing condition of the miss queue
(``fill_valid``, the entry's pending state through a 16-to-1 multiplexer, and
``fill_err``). That put the multiplexer ahead of every pick, P3's pop and the
probe port's buffer:

.. code-block:: text

   Endpoint u_probe.port_data[52]$_DFFE_PP_/D, slack -155.2
   250.0   250.0   input delay and latency
     9.6   259.6 ^  fill_id[0] (port)
    ...
    65.7   614.0 v  _27907_/A -> Y (OR3x2_ASAP7_75t_SL)
    ...
          1206.3   arrival at u_probe.port_data[52]$_DFFE_PP_/D

Second version
--------------

The pick was taken from ``fill_valid`` and ``fill_err`` alone, since every
fill names a pending entry. The worst fill port path then ran from ``fill_id``
through the decoded first waiter and ``pick_taken`` into the age matrix
(``u_pick.g_row[6].g_column[21]``, -139.0 ps), although a waiting context is
never ready and so never changes the age order.

Fix
---

The fill pick goes to the context state on its own inputs and no longer
through ``pick_taken``, which carries the age pick only. The worst fill port
path is now the gate of P3's pop:

.. code-block:: text

   Endpoint u_probe.port_data[52]$_DFFE_PP_/D, slack -106.6
   250.0   250.0   input delay and latency
    15.0   265.0 v  fill_valid (port)
    87.5   459.8 ^  _27965_/B -> Y (AND4x2_ASAP7_75t_SL)
          1157.6   arrival at u_probe.port_data[52]$_DFFE_PP_/D

==================================  ==========  ==========  ==========  ==========
Figure                              Revision A  B, first    B, second   B, final
==================================  ==========  ==========  ==========  ==========
Cells, macros included              25,272      25,188      25,264      25,236
Registers                           4,688       4,682       4,682       4,682
Area, macros included (um2)         10,955.1    10,945.9    10,941.9    10,949.0
Worst slack (ps)                    -142.1      -171.3      -194.2      -195.6
Total negative slack (ps)           -20,418     -35,166     -48,579     -22,656
Worst path from a fill port (ps)    -96.5       -155.2      -139.0      -106.6
==================================  ==========  ==========  ==========  ==========

The worst path of every run starts at ``cfg_valid`` or ``cfg_write`` and ends
at the probe port's buffer, as in revision A. Its slack moves by tens of
picoseconds between runs whose change does not touch it, so the figures
compare only roughly. The patch adds no register and removes six (``held``
and ``landed_first``).

To see where the change lands, both revisions were synthesized once more with
the five modules that the patch touches kept as blocks (a copy of the
synthesis script with ``set_keep_hierarchy``), and the cells of each module
were counted in the netlists:

====================  ==================  ==================  ==========
Module                Revision A          Revision B          Change
                      (cells, flops)      (cells, flops)
====================  ==================  ==================  ==========
``ixc_step``          8,839, 285          8,936, 285          +97
``ixc_ctx_state``     3,009, 463          2,963, 463          -46
``ixc_miss_queue``    5,493, 1,999        5,475, 1,994        -18
``ixc_fill``          1,073, 527          1,067, 526          -6
``ixc_pick``          1,200, 276          1,199, 276          -1
rest of the slice     6,283, 1,138        6,338, 1,138        +55
total                 25,892, 4,688       25,973, 4,682       +81
====================  ==================  ==================  ==========

The rest of the slice has the same RTL in both revisions, so its +55 cells
come from synthesis alone, around the probe path that now waits on the fill
pick. The pick's own logic is therefore about 100 cells added in the step and
about 70 removed in the context state, the miss queue and the fill register.

The equivalence check proves the final netlist equal to the patched RTL
(``make revb-equiv-slice``, 16 s). Given revision A's netlist in its place
(``REVB_NETLIST=build/ixc_slice/synth/ixc_slice.v``) it finds them different,
first at the read enable of the context register file, which the fill pick
now drives. Placement, the ECO on the routed slice and its timing have not
been run.
