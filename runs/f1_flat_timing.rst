F1: flat timing of the cluster
==============================

``make -f flow/flat.mk`` sessions for func, shift and capture at SS and FF,
three at a time, each sta session at 4 threads (about 2.3 GB and 5 to 7
minutes), on the final views of runs P3 and T4: both netlists, the top's
SPEF and the partition's SPEF read once per instance with ``-path``. Every
loaded net was annotated (112,377 drivers). The partition's internal
exceptions are applied per instance from ``constraints/ec_cluster_flat.sdc``.

From ``build/flat/*/summary.line``:

=======  ======  ============  ===========  ==========  ==========  =========
mode     corner  setup WNS ps  hold WNS ps  TNS ps      port skew   PLL slew
=======  ======  ============  ===========  ==========  ==========  =========
func     SS      +14.2         +25.9        0           FAIL        8.7 ps
func     FF      +263.5        +1.6         0           FAIL        4.9 ps
shift    SS      +225.2        +31.0        0           FAIL        8.7 ps
shift    FF      +520.0        +9.7         0           FAIL        4.9 ps
capture  SS      +225.2        +23.1        0           FAIL        8.7 ps
capture  FF      +520.0        +1.6         0           FAIL        4.9 ps
=======  ======  ============  ===========  ==========  ==========  =========

Flat setup and hold are met in every mode and corner. The worst flat setup
path at SS has 14.2 ps, against 19.0 ps for the partition alone, and the
worst flat hold at FF has 1.6 ps. The paths of each kind (inside a
partition, top only, partition to top, top to partition, partition to
partition, port to register, register to port) are in
``build/flat/<mode>_<corner>/paths_*.rpt``.

The PLL's output reaches its first load with 8.7 ps of transition at SS,
against 30 ps.

The port registers of the core domain miss the 30 ps skew limit across the
levels. At func SS the top's stations sit at a mean of 428.3 ps, the north
partitions' port registers at 408 ps and the south ones at 464 ps, so the
top's tree delivers the south partitions' clock pins about 56 ps after the
north ones. The ring clock passes (14.3 ps). The fix is to balance the four
partition clock pins by hand after the tree, which was not done.

In the shift mode OpenSTA gives the 7,344 registers behind clock gates no
test_clk arrival, because it passes no rising edge through a gate whose
test enable is held high. Their shift paths are therefore untimed in this
run. The sign-off times them at each level.

The first runs, on views taken before the top's last ECO, failed
annotation on two drivers, the forwarded clock ports' dead output buffers.
The top's ECO now removes them.
