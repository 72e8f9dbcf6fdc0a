Crocodileclip-EC integration notes
==================================

The cluster is a hard macro of 248.184 x 246.24 um that cancels the echo
of four upstream channels. It makes its own 1 GHz core clock with an
internal PLL, forwards that clock to the blocks around it, and is
configured over a 100 MHz register ring. A node carries two clusters. These
notes give what the chip around a cluster must provide: placement, clocks
and stream timing, the start-up sequence, supply, test access and the
items that are still open. The ports are listed in :doc:`interface`, the
function in :doc:`specification` and the floorplan in :doc:`plan`.

Placement
---------

The cluster was built and timed in R0, with the PLL at the south end of its
spine. A mirrored copy (MY, MX or R180) has the same wires and the same
timing. A rotation by 90 degrees would turn the layers' preferred
directions against the chip's, so it is not allowed. The cluster routes on
M1 to M7 and leaves M8 and M9 to the chip, although the fix for the top's
IR drop (see Open items) may take them over the partitions.

Every signal pin is on M5, on the south or north edge. The east and west
edges carry no pins, so two clusters can stand side by side with only the
spacing that the chip's own grid needs. Coordinates are in the cluster's R0
frame, in um.

=====  ============================================  ====  ===================
edge   pins                                          pins  x
=====  ============================================  ====  ===================
south  ``rx0*``, ``out0*``, ``rx1*``, ``out1*``      132   2.364 to 91.452
south  ``pll_ref_clk``, ``test_clk``, ``ring_clk``,  8     92.172 to 96.924
       ``rst_n``, ``ring_rst_n``, ``test_mode``,
       ``scan_en``, ``core_clk_south``
south  ``ring_in*``, ``ring_out*``, ``scan_in``,     46    151.596 to 175.548
       ``scan_out``
south  ``rx2*``, ``out2*``, ``rx3*``, ``out3*``      132   176.076 to 245.916
north  ``ref0*``, ``ref1*``                          50    3.180 to 120.876
north  ``core_clk_north``                            1     124.092
north  ``ref2*``, ``ref3*``                          50    127.308 to 245.004
=====  ============================================  ====  ===================

The stream pins stand about 0.68 um apart. The chip's channel in front of
the south edge must bring in 318 wires, and the one in front of the north
edge 101.

The PLL (30 x 30 um) stands on the spine axis with its lower left corner at
(109.296, 9.990). Its keep-out is the box from (99.252, 0) to
(149.310, 50.22), which is 10 um around the PLL widened onto the site and
row grid. It reaches the south edge and holds no pin. Inside the cluster
it holds no cell, no core supply and no signal wire but the PLL's own. The
chip must keep its own routing out of this box on every layer, M8 and M9
included, and place no bump over it but the PLL's two.

Inside the cluster the four partitions stand 8.64 um from the south and
north edges, with 4.32 um between the north and south pairs and the
70.2 um spine between the west and east pairs. These channels belong to
the cluster, and the chip must not route through them.

Clocks and stream timing
------------------------

==================  =========  =============================================
clock               frequency  use
==================  =========  =============================================
``pll_ref_clk``     100 MHz    PLL reference, and the core clock until lock
``ring_clk``        100 MHz    register ring
``test_clk``        100 MHz    core clock in test modes only
``core_clk_south``  1 GHz      forwarded core clock for ``rx*`` and ``out*``
``core_clk_north``  1 GHz      forwarded core clock for ``ref*``
==================  =========  =============================================

The three input clocks are asynchronous to each other, and
``pll_ref_clk`` and ``ring_clk`` must run whenever ``rst_n`` is low.

The core clock comes from a glitch-free switch that passes
``pll_ref_clk`` until the PLL reports lock and the PLL output after it. It
goes back to the reference when lock drops or the PLL is reset. The
forwarded clocks are taken from the core clock tree, so they run at
100 MHz before lock and at 1 GHz after it. The switch never shortens a
pulse by itself, but a PLL reset from the ring stops the PLL output at
once, so the last PLL pulse before it can be short. Blocks that run on a
forwarded clock should therefore be idle or in reset when the chip sets
``pll_control.pll_reset``.

The stream neighbours run on the forwarded clocks. The receive FFT launches
``rx*`` from ``core_clk_south``, the downstream reference path launches
``ref*`` from ``core_clk_north``, and the next block captures ``out*`` with
``core_clk_south``. In the functional mode the cluster's constraints time
these ports against the forwarded clock at the cluster's own pins, so the
cluster's side, its clock skew and its setup uncertainty are already
closed inside the macro. The chip gets the rest:

=========  ==================  ===================  ===================
ports      clock               max                  min
=========  ==================  ===================  ===================
``rx*``    ``core_clk_south``  input delay 400 ps   input delay 0 ps
``ref*``   ``core_clk_north``  input delay 500 ps   input delay 0 ps
``out*``   ``core_clk_south``  output delay 450 ps  output delay 0 ps
=========  ==================  ===================  ===================

Each delay is counted from the rising edge of the forwarded clock at the
cluster's pin, at SS, 0.63 V and 100 C. For an input the chip's delay is
its clock path from the forwarded pin to its launch flop, plus the flop's
clock-to-output and the wire back to the cluster. For example, 150 ps of
clock tree, 60 ps of clock-to-output and 150 ps of wire use 360 of the
400 ps for ``rx*``. The minimum of 0 ps only asks that the data do not
change before the forwarded edge reaches the pin, which any launch from
that edge meets.

For ``out*`` the cluster drives the data within 550 ps of the forwarded
edge at its pin (1000 ps less 450 ps), and it changes the data no earlier
than that edge. The capturing block has 450 ps for its wire and setup,
plus its own clock insertion from the forwarded pin. Hold is its own to
fix, because with a minimum of 0 ps the data may change as soon as the edge
leaves the pin. The wire and buffers from ``out*`` to a capture flop must
therefore be slower than the clock path to that flop by at least the
flop's hold time.

Timing assumes that every input is driven by ``BUFx2_ASAP7_75t_R`` and
that every output sees 4 fF. A neighbour far from the pins must buffer the
wires next to the cluster.

The register ring is timed against the mean clock arrival at the ring
registers. ``ring_in*`` may arrive up to 4 ns after a ``ring_clk`` edge
and ``ring_out*`` is driven within 6 ns, with 0 ps minimum both ways. The
hop field of a packet addresses the five nodes of one cluster, so each
cluster needs a ring master of its own. Two clusters chained on one ring
would see a packet reach hop 0 twice.

Start-up and resets
-------------------

============================  =========  ==========================================
reset                         minimum    effect
============================  =========  ==========================================
``rst_n``                     30 ns      everything, the PLL control included, so
                                         the PLL restarts with its default
                                         configuration
``ring_rst_n``                30 ns      the ring domain alone, while the streams
                                         continue
``pll_control.soft_reset``    one write  the core domain of the top and all
                                         partitions, until the bit is cleared
``pll_control.pll_reset``     one write  the PLL, with the core on the reference
                                         and in reset until lock
============================  =========  ==========================================

The minimum of 30 ns gives three cycles of ``ring_clk`` and ``pll_ref_clk``,
so every ring-domain flop sees the reset while its clock runs. Only
``rst_n`` asserts the core reset asynchronously. A soft reset, or the
switch falling back to the reference, asserts it on the second core edge
after, and the core leaves reset on the second edge after the soft reset
is clear and the PLL output is selected.

A normal start takes these steps:

#. Hold ``rst_n`` low for at least 30 ns, with ``pll_ref_clk`` and
   ``ring_clk`` running and ``test_mode`` and ``scan_en`` low. The PLL is
   held in reset, and the core runs on the reference and is held in reset
   too.
#. Release ``rst_n``. Ring packets pass from the next ring cycle. The
   PLL starts at once with its default configuration (``pll_config`` =
   0x004A: multiplier 10, loop bandwidth 1), which turns the 100 MHz
   reference into the 1 GHz core clock.
#. Read the top's ``status`` until ``pll_lock`` is 1. The PLL's datasheet
   gives no lock time, and our model takes 32 reference cycles, so poll
   rather than wait a fixed time.
#. Once lock is seen, the switch passes the PLL output. The top's core
   leaves reset two core edges later, and each partition two edges after
   that. Each partition then clears both its memories in 256 core cycles
   and sets ``status.ready``.
#. Read ``status`` of every partition until ``ready`` is 1, and only then
   start the bursts. A burst that starts before ``ready`` is dropped.

A ring packet is four bytes on four consecutive ``ring_clk`` cycles with
``ring_in_valid`` high: a header (bit 7 write, bits 2:0 the hop, 0 for the
top and 1 to 4 for partitions 0 to 3), the address, and the data's high and
low bytes. It comes back on ``ring_out`` 11 ring cycles later with bit 6 of
its header set. For example, the read of partition 2's ``status`` is
0x03 0x10 0x00 0x00.

To run the PLL with another configuration, hold it in reset while the
configuration is written:

=====  =================================  ========================
step   action                             ring packet to the top
=====  =================================  ========================
1      set ``pll_control.pll_reset``      0x80 0x01 0x00 0x01
2      write ``pll_config``               0x80 0x02 0x00 (value)
3      clear ``pll_control.pll_reset``    0x80 0x01 0x00 0x00
4      poll ``status.pll_lock``           0x00 0x03 0x00 0x00
=====  =================================  ========================

After lock the partitions become ready as in a normal start. A write to
``pll_config`` while ``pll_reset`` is clear is ignored, so the PLL's
configuration pins never change while it runs. The core is timed at
1 GHz, so the multiplier times the reference must not exceed 1 GHz. Note
that a PLL reset also resets the whole core domain, so the memory sweep
runs again, the coefficients start from zero and adaptation begins anew.
The configuration registers of the partitions keep their values through
it, as they do through the soft reset and the ring reset.

Supply
------

The core is fed from VDD and VSS bumps onto the top's M7 straps, which are
0.544 um wide at a 10.8 um pitch. The IR figures assume a feed point on the
strap under each bump, with each rail's bumps on a square grid 30 um apart
and the VSS grid offset by 15 um both ways, and no core bump within 5 um
of the PLL keep-out. That is 68 VDD and 60 VSS points per cluster
(``signoff/ec_cluster.bumps.toml``, written by ``make bumps``). A coarser
feed raises the drop.

The PLL has its own pair, ``VDD_PLL`` and ``VSS_PLL``, each from one
dedicated bump over the PLL at (116.296, 24.990) and (129.320, 24.990).
They reach only the PLL's own M7 straps inside the keep-out and must not be
joined to the core supply on the die.

=====================  =========  ============================  =============================
rail                   power      static drop (limit)           run
=====================  =========  ============================  =============================
``VDD``, ``VSS``       110.9 mW   3.93% and 3.62% (1.5%)        T4, workload activity, TT,
                                                                0.7 V
``VDD_PLL``,           2.0 mW     1.02% and 0.98% (1.5%)        T4, the specification's PLL
``VSS_PLL``                                                     power
=====================  =========  ============================  =============================

Of the core power, each partition takes 26.8 mW (run P3). The drop inside a
partition (0.32% on VDD, 0.23% on VSS in P3) adds to the top's. The core
rails are over their 1.5% share, which is an open item below.

Test mode and scan
------------------

``test_mode`` is a static strap, high for the whole test session. With it
high the PLL is held in reset, lock is taken as high, the soft reset is
masked, both domains take ``rst_n`` straight through the synchronizers'
bypass, and ``test_clk`` (100 MHz) drives the core domain through the
bypass mux, the forwarded clocks included. ``scan_en`` high selects shift.
The tester must also run ``ring_clk`` for the ring-domain chains and keep
``pll_ref_clk`` running.

There are 14 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.

=======  ===============  ======  ============  ======
chains   owner            domain  clock         flops
=======  ===============  ======  ============  ======
0, 1     ``u_part0``      core    ``test_clk``  1,442
2        ``u_part0``      ring    ``ring_clk``  189
3, 4     ``u_part1``      core    ``test_clk``  1,442
5        ``u_part1``      ring    ``ring_clk``  189
6, 7     ``u_part2``      core    ``test_clk``  1,442
8        ``u_part2``      ring    ``ring_clk``  189
9, 10    ``u_part3``      core    ``test_clk``  1,442
11       ``u_part3``      ring    ``ring_clk``  189
12       top              core    ``test_clk``  1,371
13       top              ring    ``ring_clk``  50
=======  ===============  ======  ============  ======

The lengths are those of the stitch reports of both levels, and all 14
chains shifted end to end in the netlist simulation of run T4's database.
A load takes 1,442 shift cycles, 14.4 us at 100 MHz. ``scan_in`` may
arrive up to 4 ns after the edge of its chain's clock and ``scan_out`` is
driven within 6 ns, both from the mean clock arrival. In the test modes the
stream ports keep their functional budgets, timed against ``test_clk`` at
the mean register arrival.

Timing views
------------

``make`` writes the hand-off views of each level into
``build/<level>/views/``: GDS, abstract LEF, Liberty and SPEF for SS, TT
and FF, the netlist and the SDC. The views of runs P3 and T4 were written
before the clock switch and the pin-timed stream constraints, so their
Liberty times the streams from the mean register arrival. Until the views
are written from the release database, the stream budgets above are the
interface to use.

We time the whole cluster flat as well (``make -f flow/flat.mk flat``,
run F1). A chip that times the cluster flat must do the same: read the
partition netlist for each of ``u_part0`` to ``u_part3`` with its own SPEF
under the instance's path, then the top's constraints, then
``constraints/ec_cluster_flat.sdc``. That file repeats for each partition
the exceptions of the partition's own constraints (reset paths and ring to
core crossings) and the 10% derate on the SRAMs, which have a typical view
only.

Open items
----------

As of the last sign-off runs of the partition (P3), the top (T4) and the
flat run (F1), these items are open. The sign-off misses among them stand
in ``signoff/pending`` with their figures and causes.

========================  ====================================================  =======
item                      state                                                 run
========================  ====================================================  =======
gate-level simulation     Fails from a random power-up state at both levels,    P3, T4
                          because core reset synchronizers saw no edge while
                          the PLL held the core clock. The clock switch keeps
                          the core clocked in reset and is meant to fix it,
                          but it has not been simulated on a netlist.
static IR of the top      VDD 3.93% and VSS 3.62% against 1.5%. Bumps at 20 um  T3, T4
                          still gave 2.15% and 2.37%, so the next step is an
                          M8 and M9 mesh over the partitions, which would take
                          those layers over the cluster.
stream-net slew           13 pins over 320 ps at SS, worst 443.5 ps, on the     T4
                          north pair's canceled streams to the south stations.
ring-clock slew           11 ring-clock pins at 97.5 ps at TT against 60 ps.    T4
flat port skew            Core port registers up to 48.3 ps off their mean      F1
                          arrival against 30 ps. The south partitions are
                          clocked about 56 ps after the north ones.
flat shift timing         OpenSTA left the 7,344 registers behind clock gates   F1
                          untimed in shift. Sign-off times them at each level.
clock switch              Not yet in a routed database, so no run has timed     none
                          the streams against the forwarded clocks.
========================  ====================================================  =======
