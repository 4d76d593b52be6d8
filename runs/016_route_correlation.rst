Run 16: global route against the extracted database
===================================================

Run 14 lost 42 ps of setup between global route after repair (-12.2 ps) and
the routed, extracted database (-54.4 ps), where this kit usually gains. Its
databases were gone when this study started, so it was made on run 16 (a
clean clone at 99df021 to f1828dc, see its record), whose global-route repair
read M2 to M7 at 1.30 times the platform's capacitance. We took the 20 worst
setup paths of the extracted routed database (``5_route.odb`` with
``5_route.spef``, SS, func mode) and timed the same start and end points on
the global-route database (``5_grt.odb``) routed again, once with the
platform's layer capacitance and once with it scaled by 1.30, all on 3
threads in OpenSTA with the sign-off's constraints.

Results
-------

::

   routed and extracted          wns  -3.2 ps   tns  -3.9 ps
   global route, platform RC     wns  +3.9 ps   tns   0.0
   global route, RC x 1.30       wns -57.4 ps   tns -1,621.7 ps

.. list-table:: Means over the 20 paths
   :header-rows: 1

   * - Parasitics
     - Net capacitance along the path
     - Launch clock arrival
   * - Routed and extracted
     - 242.9 fF
     - 261.5 ps
   * - Global route, platform RC
     - 229.0 fF (-6%)
     - 256.5 ps
   * - Global route, RC x 1.30
     - 286.1 fF (+18%)
     - 280.9 ps

On run 16's database the platform's figures come within 6% of the extracted
capacitance and within 7 ps of the worst slack, and the scale of 1.30
overstates both, the clock tree as much as the data paths. The worst path,
from ``u_walker.request_ctx_key[42]_reg`` to
``u_walker.staged_ctx_duplicate_reg``, reads +30.2 ps at global route and
-3.2 ps routed. Stage by stage, 27 of the 33 ps go in two weak buffers of the
key's fanout::

   stage                      cell      cap fF (grt / routed)   slew ps          delay ps
   _099742_/Y                 BUFx2     25.4 / 30.7             143.8 / 175.6     73.9 /  72.8
   _168708_/Y                 BUFx2     10.4 / 12.1              86.3 / 101.0    106.1 / 132.8
   load_slew11560/Y           BUFx12f   11.7 / 13.4              25.9 /  28.8     47.8 /  51.9

A BUFx2 that drives eight loads over 30 fF sits on the steep part of its
delay table, so 21% more wire there costs 27 ps in the next stage, where the
other 35 stages of the path lose 6 ps together. The clock paths differ by 1
to 6 ps.

Cause
-----

Run 14's loss came from nets like these, long or heavily loaded and driven
by small cells, which the repair at global route left alone because the
platform's capacitance put them just inside the slew and slack limits. In run
16 the repair at global route saw 30% more capacitance and a 10% slew and
capacitance margin. It buffered 688 nets (1,323 buffers) and sized 1,815
cells, and the routed database came out at -3.2 ps instead of -54.4 ps. Of run 14's three failing
families, the walker's key into its duplicate check reads -3.2 ps, and the
ingress's relookup grant into its slot data and the walker's key into the miss
buffer's clock-gate enables are not among the 20 worst paths (all above
+18.6 ps). The worst paths after the duplicate check run from the MSI PTE
cache's address register into the miss buffer's valid and used bits (+10.2 ps
and up) and from north input ports (-0.8 ps at ``xlt_ft_data[16]``).

Conclusion
----------

The scale is a repair margin, not a model: it overstates the extracted
database by 54 ps on run 16. It cost area, since the block's utilization rose
to 47.35% at global route (run 14: 47.03% routed). A scale near 1.1, which
matches the extracted capacitance of the weak nets, with the slew margin kept,
should keep the routed slack and give back part of the buffers. That has not
been run.
