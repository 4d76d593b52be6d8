Run 4: clock tree and global route on run 3's placement
=======================================================

Run 3's placed database (RTL e3bf4bd) was copied to ``build/run4`` and taken
through the new clock-tree and global-route stages (``flow/lib/cts.tcl``,
``flow/lib/route.tcl``) at both corners. Figures from the stages' logs:

::

   Corner slow before repair: setup wns -106.4 tns -3101.5, hold wns -93.3 tns -82983.3
   Corner fast before repair: setup wns 118.4 tns 0.0, hold wns -75.7 tns -109364.0
   Corner slow after repair: setup wns -0.5 tns -0.5, hold wns -1.9 tns -3.6
   Corner fast after repair: setup wns 132.0 tns 0.0, hold wns -27.5 tns -550.8

Global route on M2 to M7 had no overflow (18.5% of the resources used; M7 1%)::

   Total         11256108       2081998           18.50%             0 /  0 /  0
   Corner slow at global route: setup wns -91.1 tns -1345.7, hold wns -4.4 tns -7.1
   Corner fast at global route: setup wns 112.1 tns 0.0, hold wns -30.1 tns -1382.2

Hold at the fast corner was not fully repaired after the tree (-27.5 ps, RSZ-0064)
and the clock skew of ``clk`` was about 265 ps (setup) at the first report, from
the gated branches. These and the detailed route are the next work; this record
is written while the stage runs.
