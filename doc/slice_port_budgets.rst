Slice port budgets
==================

The slice is timed on its own, so each of its ports carries a budget: the time
that the top spends on the outside of the pin, counted from the mean clock
arrival at the registers. The top's clock tree delivers ``clk`` to each slice
pin early by the slice's insertion delay, so both levels share that mean
arrival and a budget set here holds at the top without correction.

Derivation
----------

Every data port of the slice is registered inside the slice and again at the
top, in a register placed in the channel beside the slice's pin edge. The
outside of an input is then one register's clock-to-output and the wire across
the channel (at most 12 um, under 50 um with the bends to the pin); the
outside of an output is that wire and one register's setup. At SS with 5% OCV
both come to about 100 ps. The budget gives the top 250 ps, which leaves the
slice 831 ps after the 30 ps of uncertainty.

The ready signals are the exception. The top's arbiters and skid buffers read
or drive them in the same cycle, so the outside keeps 780 ps and the slice has
301 ps, enough only for a register next to the pin.

Budgets
-------

=====================================================  =========  ======  ======
Ports                                                  Direction  Max     Min
=====================================================  =========  ======  ======
``probe_valid``, ``probe_data``                        in         250 ps  0 ps
``fill_valid``, ``fill_id``, ``fill_err``,             in         250 ps  0 ps
``fill_data``
``cfg_valid``, ``cfg_write``, ``cfg_addr``,            in         250 ps  0 ps
``cfg_wdata``
``rst_n`` (retimed beside the slice)                   in         250 ps  0 ps
``resp_ready``, ``miss_ready``                         in         780 ps  0 ps
``resp_valid``, ``resp_data``                          out        250 ps  0 ps
``miss_valid``, ``miss_line``, ``miss_id``             out        250 ps  0 ps
``cfg_rvalid``, ``cfg_rdata``                          out        250 ps  0 ps
``probe_ready``, ``fill_ready``                        out        780 ps  0 ps
``scan_in``, ``scan_out``                              in, out    250 ps  0 ps
All ports, shift mode                                  in, out    4 ns    0 ps
=====================================================  =========  ======  ======

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loads 4 fF.
The slice's constraints of both modes and its sign-off configuration hold the
same figures.

Port-to-port paths
------------------

A path from an input straight to an output gets the period less both budgets.
The slice's first RTL has one, from ``fill_valid`` to ``fill_ready``, which
closes in setup only while both pins stay side by side and fails hold with
both minimum delays at 0 ps. Register ``fill_ready`` in the slice, or give the
top's real budget for it, before these figures are frozen.
