T2: ec_cluster routed on the partition's first routed views
===========================================================

``make -f flow/level.mk LEVEL=ec_cluster route`` at 6 threads, on the
views of run P3 before its ECO, between commits ``74c719f`` and
``5535b78``. This run was a rehearsal of the top's clock tree and routing.
The top was built again from its floorplan once the partition's views were
final (run T3).

The tree builder stopped three times before it built the top's tree:

* CTS-0114, "Clock core_clk_north overlaps a previous clock": two generated
  clocks of one source on the forwarded clock ports.
* A crash in the builder's macro and register latency balancer
  (``odb::dbBTerm::getBBox``), first with the forwarded ports among the
  sinks and then on the core clock, whose root is the PLL's output pin.

The forwarded ports and their generated clocks are now taken off before
the tree and each port is driven by a buffer of its own, fed from the net
above the nearest flop leaf (1.1 and 1.2 um from its driver). The tree is
built in the shift mode, where the same network is rooted at the
``test_clk`` port. From ``reports/stages.rpt``::

    tree built     setup    -4.5 ps  tns      -7.7 ps  hold   -93.3 ps  cells 11308  utilisation 6.48%
    placed again   setup    64.3 ps  tns       0.0 ps  hold     3.5 ps  cells 11697  utilisation 6.68%
    global route   setup   -17.7 ps  tns     -17.7 ps  hold   -16.0 ps  cells 11697  utilisation 6.68%
    repaired       setup    21.8 ps  tns       0.0 ps  hold     0.2 ps  cells 11758  utilisation 6.72%

The builder balanced the top's flops to the partitions' insertion from
their views. The top's own flops sit at about 627 ps and the partition
clock pins at about 230 ps, which leaves about 400 ps for the tree inside
a partition. Global route had no overflow (M3 the fullest at 11.2%).

Detailed routing took 18.6 minutes and 10.9 GB and ended with one short,
between ``pll_multiplier[4]`` and the keep-out's routing blockage on M4 at
(120.0, 49.15). The PLL's nets could leave the keep-out only on M5, and
this one met a core M5 strap just beyond the keep-out's edge, so it had to
step aside inside. The pin band is now open on M4 as well, but for a 1 um
strip along the keep-out's edge, so that no other net can run along it.
An earlier trial route of the target check found other nets in that band
on M2 and M3, which is why those stay closed.

Not run: fill, views and sign-off of this database.
