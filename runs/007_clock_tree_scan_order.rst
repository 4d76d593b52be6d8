Run 7: clock tree with scan order by leaf, port registers at their pins and SRAM useful skew
============================================================================================

Run 6's placed database (RTL 43701ec; the later miss-buffer change gives a
byte-identical netlist) was taken through the clock-tree stage three times in
``build/run7`` on 8 threads, about 20 minutes a pass, then through global
route. Each pass answered a report of the one before.

Run 4 had put 16,500 delay cells on scan inputs. Stitched by location alone,
neighbouring stages often sit on different clock leaves, and their skew beats
the 27 ps clock-to-output of SDFH at the fast corner. The chains are now
stitched again after the tree, leaf by leaf (``scan_restitch_by_leaf``), and
each part ends on the flop nearest its lockup latch or ``scan_out`` buffer.
Registers that alone take an input from a port buffer, or alone drive an
output's buffer, are moved onto that buffer before the tree (183 moved, the
farthest from 74.5 um), which answers run 4's worst path into the feedthrough
input register.

.. list-table:: Clock-tree passes, after repair
   :header-rows: 1

   * - Pass
     - Change
     - Slow setup WNS (ps)
     - Fast hold WNS (ps)
     - Utilization
   * - 1
     - scan by leaf, port registers moved, SRAMs three tree levels up
     - -33.9
     - +1.5
     - 46%
   * - 2
     - SRAM net chosen by arrival, HB1/HB2 only for hold
     - -21.2
     - -0.2
     - 46%
   * - 3
     - SRAM net nearest a 60 ps lead, port-register buffers
     - -17.0
     - -9.1
     - 46%

In pass 1 three levels up put the SRAMs 200 ps ahead of the latest flops
(``u_msi_pte_cache.u_data`` at 380 ps against 582 ps), and an HB4xp67 on an
input took 180 ps at the slow corner where 20 ps were needed at the fast one.
Pass 1 also ended chain 1 on a feedthrough register at the north edge, whose
path to ``scan_out[1]`` missed by 34 ps; each chain now ends beside its
``scan_out`` buffer. Pass 2 died at its last report because the stage script
was edited while it ran; from then on no flow script is edited during a run.
Pass 3 is the stage as committed in 1e96d2d::

   Corner slow after repair: setup wns -17.0 tns -96.2, hold wns 15.3 tns 0.0
   Corner fast after repair: setup wns 126.5 tns 0.0, hold wns -9.1 tns -10.5
   Design area 30441 um^2 46% utilization.
   Vt mix: 117471 cells, LVT 33038, RVT 74391, SLVT 10042 (8.5%, limit 32%)

Hold repair now uses 5,433 HB2xp67 (run 4: about 16,500 HB4xp67). The tree on
``clk`` spans 396 to 577 ps at the slow corner (skew 181 ps) and 225 to 335 ps
at the fast one; the earliest registers are behind the walker's clock gates.

The port-register buffers of pass 3 did not work. Their arrivals were read
with ``arrival_max_rise``, the late arrival with the 5% derate, while the mean
that the port budgets use is midway between early and late, so every register
looked about 24 ps late. 206 of 467 port registers were counted late after
three rounds, and the buffers whose registers moved on in a later round were
left without loads; the detailed-route stage removes those (33).

Global route, then repair (reserves as in run 4)::

   Total         11256948       2154474           19.14%             0 /  0 /  0
   Corner slow at global route: setup wns -40.0 tns -2185.2, hold wns -0.1 tns -0.1
   Corner fast at global route: setup wns 134.4 tns 0.0, hold wns -14.6 tns -208.0
   Corner slow after global-route repair: setup wns -20.3 tns -110.1, hold wns 3.5 tns 0.0
   Corner fast after global-route repair: setup wns 127.9 tns 0.0, hold wns -6.3 tns -72.7

The stage stopped at its -20 ps floor by 0.3 ps. The route stage was split so
that detailed routing restarts from the global-route database, with a floor of
-30 ps, since setup on ASAP7 comes out 20 to 45 ps better once extracted.

Run 8, the same placement with the tree balanced leaf by leaf
----------------------------------------------------------------------

To bring the early gated branches to the mean, a trial stage (in
``build/run8``, not committed) put a BUFx4 ahead of every leaf whose registers
averaged more than 20 ps early, reading arrivals midway between early and late
at the slow corner, for five rounds::

   Clock balance: clk round 0, 2317 leaves, mean arrival 478.8 ps, 5573 registers more than 20 ps early and 4871 late, 580 early leaves
   Clock balance: clk round 5, 2317 leaves, mean arrival 486.7 ps, 108 registers more than 20 ps early and 2221 late, 9 early leaves
   Corner slow before repair: setup wns -255.4 tns -29920.0, hold wns -88.6 tns -35168.4
   Corner slow after repair: setup wns -10.0 tns -65.1, hold wns 14.6 tns 0.0
   Corner fast after repair: setup wns 122.1 tns 0.0, hold wns 6.8 tns 0.0

Against run 7's third pass, slow setup after repair improved from -17.0 to
-10.0 ps and fast hold from -9.1 to +6.8 ps. Routing went on from run 7, whose
detailed route had started, since a second route of the flat block would not
have reached sign-off in this session; the balanced tree is the next
clock-tree change.
