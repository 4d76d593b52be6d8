Run 4: clock tree and global route on run 3's placement
=======================================================

Run 3's placed database (RTL e3bf4bd) was copied to ``build/run4`` and taken
through the new stages ``flow/lib/cts.tcl`` (with the block's ``clock.tcl``) and
``flow/lib/route.tcl`` at both corners, ``make cts`` on 4 threads (10 min) and
``make route`` on 8. The 19 SRAM clock pins were taken off ``clk`` for tree
synthesis and each hung on its own BUFx12 after it.

Clock tree, per corner from a fresh session on ``4_cts.odb`` (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk latency
     - clk skew
     - mgmt_clk latency
     - mgmt_clk skew
   * - slow
     - 324 to 494
     - 170
     - 250 to 319
     - 69
   * - fast
     - 203 to 309
     - 107
     - 140 to 191
     - 52

The earliest registers are behind the walker's clock gates and the latest near
the MRIF queue and the MSI PTE macros. Repair after the tree::

   Corner slow before repair: setup wns -106.4 tns -3101.5, hold wns -93.3 tns -82983.3
   Corner fast before repair: setup wns 118.4 tns 0.0, hold wns -75.7 tns -109364.0
   Corner slow after repair: setup wns -0.5 tns -0.5, hold wns -1.9 tns -3.6
   Corner fast after repair: setup wns 132.0 tns 0.0, hold wns -27.5 tns -550.8
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Design area 31442 um^2 48% utilization

Hold repair added about 16,500 HB4xp67 delay cells, almost all on scan inputs
(shift paths between neighbouring flops), which took utilization from 43% to
48%, above the 46% target.

Global route on M2 to M7, with the layer reserves chosen from trial routes (stock
0.25 on every layer overflowed 2,482 times in the macro row; 0.10 with M5 and M6
at 0 gave 291 after two iterations and none at the end)::

   Total         11256108       2081998           18.50%             0 /  0 /  0
   Corner slow after repair: setup -19.2 ps, hold +10.9 ps
   Corner fast after repair: setup +115.0 ps, hold -21.9 ps
   FLOW-ERROR timing at global route is -19.2 ps setup and -21.9 ps hold, below -20.0 ps

The stage stopped itself before detailed routing, as its gate requires. The worst
setup path is the feedthrough input ``xlt_ft_data[85]`` against its 650 ps
budget; the worst hold path is the fill station into the DC data macro's 50 ps
hold, with the macro clocked 79 ps after the station. A detailed route started
by hand on the global-route database had reached 60% of its first pass with
24,450 violations after 33 minutes and was stopped: detailed routing at this
size needs well over an hour on 8 threads.

What follows: hold on scan paths should be met by stitching order and lockup
choice before buffering (the 16,500 delay cells are the cause of the
utilization overshoot); the feedthrough input register needs placing by its
pins; the SRAM clock branches need their insertion delay matched to the fill
station's.
