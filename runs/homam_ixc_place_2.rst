Top, placement on the slice's own views
=======================================

The provisional abstract was replaced by the routed slice's abstract and its
slow-corner timing view (``build/ixc_slice/final``), and the top was placed
again with the flow of the first record::

   make place-top congestion-top

The slice's views were rebuilt by make from the slice's RTL of the day before
the first of these runs. The figures rest on the typical-only memory views
inside the slice and are estimates.

Clock at the slice pins
-----------------------

Until the top has its tree, the flow takes each slice's ``clk`` pin as reached
early by the slice's insertion delay, the mean of the latency range in the
slice's clock tree report (223.4 ps in these runs). Set as an ideal latency of
-223.4 ps on the pins, it gave this capture clock at ``u_slice_5/clk``:

.. code-block:: text

   1111.0 1111.0   clock clk (rise edge)
   -327.3  783.7   clock network delay (ideal)
     96.1  849.8   library setup time
   -163.1   slack (VIOLATED)      scan_in[5] -> u_slice_5/scan_in[0]

The slice's view carries its own clock tree paths (103.9 ps shortest and
182.0 ps longest at this slew), and the timer moves an ideal clock at a block
pin by them: by the longest on a path that the slice launches and by the
shortest on one that it captures. The view's arcs already hold the slice's
latency, though. Inside the routed slice, ``scan_in[0]`` reaches
``u_fill.line[29]`` in 69.5 ps, whose clock arrives 198.4 ps after the pin and
needs 37.5 ps of setup, so the arc relative to the pin is about -91 ps, and the
view gives -96 ps. With propagated clocks the same arc is taken as it stands,
with no move. The move was therefore counted twice.

The flow now reads the timer's own move at ``u_slice_0/clk`` on both sides and
adds only the rest, so that the pins stand 223.4 ps early on launch and capture
alike (-41.4 ps late and -119.5 ps early in these runs).

Overflow report
---------------

The router writes its overflow report only while gcells stay over capacity,
and the congestion step read whatever file it found. The report in the build
folder was older than the last runs of the first record (13:16 against 13:24)
and than the first two runs here, so their tables by region came from an
earlier route. The step now removes the old report before routing.

Results
-------

=============================  ===============  ===============
Figure                         Latency added    Timer's move
                               on top           counted once
=============================  ===============  ===============
Cells placed, without taps     48,449           51,967
SLVT share                     6.9%             9.7%
Setup WNS, placement           -163.1 ps        -27.7 ps
Setup TNS, placement           -528.5 ps        -71.1 ps
Setup WNS, global routes       -185.4 ps        -140.4 ps
Setup TNS, global routes       -3,366 ps        -1,870 ps
=============================  ===============  ===============

With the slack counted once, the fill bus, the configuration bus and its read
merge met at placement on the slice's own arcs. The worst paths were the scan
ports, still wired straight from the west edge to the east column's slices
(``scan_in[5]`` to ``u_slice_5/scan_in[0]``, -27.7 ps), and the response skids
of slices 5 to 7 (-17.2 ps at the skid's clock gate enable). On the global
routes the response skids of slices 5 and 6 and the read merge were the worst
(-140.4 ps and -138.7 ps).

The skids had been put beside their slice, since they capture the slice's
outputs alone, while their arbiters in the hub pop them in the same cycle. The
next record moves them and stitches the scan chains.
