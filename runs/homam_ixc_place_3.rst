Top, scan chains and skid placement
===================================

The top's eight chains were stitched after the first global placement
(``flow/homam_ixc/scan.tcl``), and the response and miss skids were taken out
of the slice-side bands::

   make place-top congestion-top

Chains
------

Chain *i* runs from ``scan_in[i]`` through top flops to slice *i*, through the
four chains of that slice, and back through top flops to ``scan_out[i]``. Its
head and tail are the free flops nearest the two pins on the west edge, never
a synchronizer's first stage. The other core flops are shared out, each to the
nearest slice whose chain has room, and each chain is ordered by nearest
neighbour from its head, with the slice put in where it adds the least wire.
The AHB domain's 86 flops form one run in the chain whose slice is nearest
them. The chain record is ``build/homam_ixc/place/scan_chains.txt``.

Failed runs
-----------

========================================  ==========  ==========================================
Change                                    Setup WNS   Cause found
========================================  ==========  ==========================================
Stitch, place again from the first        failed      the response skids' box over the hub's
placement, skids in a box over the hub                middle overlapped the lane and AXI 0 boxes
                                                      and legalization failed
Stitch after the timing-driven            -1,144 ps   the scan ports' buffers stayed where the
placement, skids' box between the lane                ports had led to the slices; repair
and AXI 0 boxes                                       judged the target out of reach and
                                                      stopped early
Port buffers moved onto their pins        -1,314 ps   the skids' box kept the crossbar logic out
                                                      of the hub (picture of the run)
Skids left to the placer                  -279.0 ps   two scan paths between the clocks
========================================  ==========  ==========================================

Placing again after stitching let the scan nets pull far groups of registers
together, so the chains are stitched once the placement is done and it is not
run again.

The last row's two failing endpoints were scan paths between the clocks,
which the timer times in functional mode although the scan enable is held low:

.. code-block:: text

   u_ahb_if.u_ack_sync.meta (hclk)  ->  u_axi_rd_0.fill_err[0]/SI (clk)   -158.7 ps
   clk register                     ->  u_ahb_if.hrdata[9]/SI (hclk)      -279.0 ps

Every other path had at least 139 ps of slack.

Fix
---

The AHB run now enters the AHB domain from a held acknowledge register
(``u_ahb_if.ack_err`` or ``ack_rdata``) and leaves it from a held request
register (``u_ahb_if.request_addr``, ``request_write`` or ``request_wdata``).
Their paths into the other domain are already bounded as crossings, so the two
scan paths fall under the same written bounds, with no exception of their own.

==============================  ==============  ==============
Figure                          Skids beside    Skids free,
                                the slices      chains stitched
==============================  ==============  ==============
Cells placed, without taps      51,967          47,250
Cell area                       7,142.2 um2     6,817.8 um2
SLVT share                      9.7%            2.8%
Setup WNS, placement            -27.7 ps        +99.9 ps
Setup TNS, placement            -71.1 ps        0
Hold WNS, ideal clocks          +2.5 ps         +0.5 ps
==============================  ==============  ==============

The longest step between neighbours on a chain is 690 um (chain 5, whose
flops lie both in the hub and beside slice 5). Such a step is one flop-to-flop
scan path and met in functional mode. The chains have not been simulated.
