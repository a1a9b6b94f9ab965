Slice port budgets
==================

The slice is timed on its own, so each of its ports carries a budget: the time
that the top spends on the outside of the pin, counted from the mean clock
arrival at the registers. The top's clock tree delivers ``clk`` to each slice
pin early by the slice's insertion delay, so both levels share that mean
arrival and a budget set here holds at the top without correction.

Derivation
----------

The slice captures every input and launches every output at a register next to
its pin, so its side of each path is short. The budgets therefore follow the
top's wiring. The top drives the probe, the fill entry and the retimed reset
from registers in the channel beside the slice's pin edge. The outside of those
inputs is one clock-to-output and under 50 um of wire, about 100 ps at SS with
5% OCV, and the budget gives it 250 ps.

The fill data comes from one register per AXI port that feeds four slices, and
the configuration bus from one register that feeds all eight. The response and
miss skids sit in the hub or in AXI 1's strip, because their arbiters pop them
in the same cycle, and the configuration read data is merged there over eight
slices. These paths cross up to about 350 um of the top, so they get 700 ps
outside and leave the slice 381 ps. The ready inputs come from the registered
ready of those skids, over the same distance, and get 500 ps.

In revision A ``fill_ready`` is decoded from ``fill_valid`` in the same cycle,
because it must stop the top's next launch before the fill register is loaded.
That path leaves 1,081 - 250 - 700 = 131 ps inside the slice, which holds one
gate at the pins. Revision B drives ``fill_ready`` from a register, so the
same budgets hold for it with room to spare.

The minimum delays are 30 ps on inputs, a top register's fastest
clock-to-output, and -100 ps on outputs, the shortest wire from the slice's
north edge to a capturing register in the hub or the channel. ``fill_ready``
gets 0 ps, because the top pads the hold of the ``fill_valid`` to
``fill_ready`` path on its own wires.

Budgets
-------

=====================================================  =========  ======  =======
Ports                                                  Direction  Max     Min
=====================================================  =========  ======  =======
``probe_valid``, ``probe_data``                        in         250 ps  30 ps
``fill_valid``, ``fill_id``, ``fill_err``              in         250 ps  30 ps
``rst_n`` (retimed beside the slice)                   in         250 ps  30 ps
``fill_data``                                          in         700 ps  30 ps
``cfg_valid``, ``cfg_write``, ``cfg_addr``,            in         700 ps  30 ps
``cfg_wdata``
``resp_ready``, ``miss_ready``                         in         500 ps  30 ps
``resp_valid``, ``resp_data``                          out        700 ps  -100 ps
``miss_valid``, ``miss_line``, ``miss_id``             out        700 ps  -100 ps
``cfg_rvalid``, ``cfg_rdata``                          out        700 ps  -100 ps
``probe_ready``                                        out        700 ps  -100 ps
``fill_ready``                                         out        700 ps  0 ps
``scan_in``                                            in         250 ps  30 ps
``scan_out``                                           out        250 ps  -100 ps
All inputs, shift mode                                 in         4 ns    30 ps
All outputs, shift mode                                out        4 ns    0 ps
=====================================================  =========  ======  =======

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loads 4 fF.
The slice's constraints of both modes and its sign-off configuration hold the
same figures. The top is timed with the slice's own timing views, so these
budgets only bound the slice; the top's slack on the same paths is measured
at the top and flat.
