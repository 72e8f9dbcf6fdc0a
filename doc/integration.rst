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
M1 to M7 and leaves M8 and M9 to the chip.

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

==================  =================  =====================================
clock               frequency          use
==================  =================  =====================================
``pll_ref_clk``     100 MHz within     PLL reference, and the core clock
                    300 ppm            until lock
``ring_clk``        100 MHz            register ring
``test_clk``        100 MHz            core clock in test modes only
``core_clk_south``  1 GHz              forwarded core clock for ``rx*`` and
                                       ``out*``
``core_clk_north``  1 GHz              forwarded core clock for ``ref*``
==================  =================  =====================================

The three input clocks are asynchronous to each other, and
``pll_ref_clk`` and ``ring_clk`` must run whenever ``rst_n`` is low. The
core clock follows the reference's tolerance, and 300 ppm is 0.3 ps of the
1 ns period. ``ring_clk`` may stop while ``rst_n`` is high. The streams are
not affected, and the ring continues where it stopped.

The core clock comes from a glitch-free switch. It runs on ``pll_ref_clk``
until the PLL reports lock and on the PLL output after it, and it goes back
to the reference when lock drops, when ``pll_control.pll_reset`` is set, or
when ``rst_n`` or ``test_mode`` is asserted. The forwarded clocks are the
core clock at the cluster's pins, so a block on them sees the following:

=========================================  ==========================================
state                                      forwarded clocks
=========================================  ==========================================
``rst_n`` low                              100 MHz from ``pll_ref_clk``, after a
                                           pause of up to 90 ns when ``rst_n`` falls
                                           with the core on the PLL or at power-up
PLL in reset or unlocked                   100 MHz, from ``pll_ref_clk``
PLL locked and passed to the core          1 GHz
hand-over to the PLL                       low for 10 ns plus one and a half to two
                                           and a half PLL periods (about 12 ns at
                                           the default multiplier of 10, up to
                                           35 ns at 1)
hand-over back to the reference            low for 65 ns less one to two PLL periods
                                           (about 63 ns at the default multiplier,
                                           down to 45 ns at 1)
falling ``rst_n``                          one PLL pulse may be cut short
=========================================  ==========================================

A hand-over never shortens a pulse. A PLL stop from the ring reaches the
PLL only once the switch is back on the reference, so the last PLL pulse is
whole. ``rst_n`` and ``test_mode`` reset the PLL at once, and a falling
``rst_n`` can cut the PLL pulse that is high at that moment. The stream
neighbours must therefore take the same ``rst_n`` as the cluster, so that
they are in reset when that pulse arrives. While the cluster's core is in
reset, ``out*_valid`` is held low at the pins, so a neighbour that captures
on a forwarded edge in that time sees no beat.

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
``rst_n``                     120 ns     everything, the PLL control included. The
                                         PLL is reset at once and restarts with
                                         its default configuration.
``ring_rst_n``                30 ns      the ring domain alone, while the PLL and
                                         the streams keep running
``pll_control.soft_reset``    one write  the core domain of the top and all
                                         partitions, until the bit is cleared
``pll_control.pll_reset``     one write  the PLL, once the switch is back on the
                                         reference, with the core held in reset
                                         on the reference until lock
============================  =========  ==========================================

The minimum of 120 ns for ``rst_n`` covers the hand-back to the reference
after it falls (at most 90 ns, when lock drops only after the stop has
passed the switch's two reference stages), then three reference and ring
cycles. The 30 ns of ``ring_rst_n`` are three ring cycles. Every flop that
a reset must clear therefore sees it while its clock runs. Only
``rst_n`` asserts the core reset asynchronously. A soft reset asserts it on
the fourth core edge after the write. After a lock loss or a PLL stop from
the ring, the core runs two reference edges before its reset acts. A stop
reaches the PLL at most about 110 ns after ``pll_reset`` is set.

On the way out of reset the top's core leaves reset two core edges after
a run request that rises one to three reference cycles after the first PLL
pulse on the core clock, and each partition two core edges after the top.
Each partition then clears both its memories in 256 core cycles and sets
``status.ready``.

A normal start takes these steps:

#. Hold ``rst_n`` low for at least 120 ns, with ``pll_ref_clk`` and
   ``ring_clk`` running and ``test_mode`` and ``scan_en`` low. The PLL is
   held in reset, the core and the forwarded clocks run on the reference,
   the core is held in reset and ``out*_valid`` is low.
#. Release ``rst_n``. Ring packets pass from the next ring cycle. The PLL
   starts at once with its default configuration (``pll_config`` =
   0x004A: multiplier 10, loop bandwidth 1), which turns the 100 MHz
   reference into the 1 GHz core clock.
#. Read the top's ``status`` until ``pll_lock`` is 1. The PLL's datasheet
   gives no lock time, and our model takes 32 reference cycles, so poll
   rather than wait a fixed time.
#. Once lock is seen, the switch passes the PLL output after a pause of
   10 ns plus one and a half to two and a half PLL periods (about 12 ns at
   the default multiplier), and the core domains leave reset as above.
#. Read ``status`` of every partition until ``ready`` is 1, and only then
   start the bursts. A burst that starts before ``ready`` is dropped.

A ring packet is four bytes on four consecutive ``ring_clk`` cycles with
``ring_in_valid`` high: a header (bit 7 write, bits 2:0 the hop, 0 for the
top and 1 to 4 for partitions 0 to 3), the address, and the data's high and
low bytes. It comes back on ``ring_out`` 11 ring cycles later with bit 6 of
its header set. For example, the read of partition 2's ``status`` is
0x03 0x10 0x00 0x00.

Configuration writes to one partition must be spaced as :doc:`interface`
gives under "Where requests meet". The spacing is longer while the PLL is
in reset or unlocked, because the core then runs at the reference rate and
pauses at each hand-over. A write that comes too soon is ignored and sets
``status.write_overrun``.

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

``pll_config`` takes a write only while ``pll_reset`` is already 1, and it
passes the new value to the PLL's multiplier and bandwidth pins only once
the PLL is seen held in reset. The stop stays requested until then, even
when step 3 follows at the minimum packet spacing, so the new
configuration is always applied and the pins never change while the PLL
runs. The multiplier must lie within the range that :doc:`interface` gives
for ``pll_config`` (1 to 10 with the 100 MHz reference). After lock the
partitions become ready as in a normal start.

Note that a PLL stop also resets the whole core domain, so the memory
sweep runs again, the coefficients start from zero and adaptation begins
anew. The configuration registers of the partitions keep their values
through it, as they do through the soft reset and the ring reset.

Supply
------

The core is fed from VDD and VSS bumps onto the top's M7 straps, which run
in pairs every 2.16 um over the partitions and every 10.8 um over the
spine. The package must place the core bumps as follows, because the IR
figures rest on this map:

* Each rail's bumps are 30 um apart, in columns that carry both rails, with
  VDD and VSS alternating every 15 um along a column (VDD at y = 7.5 um
  plus multiples of 30 um, VSS at y = 22.5 um plus multiples of 30 um).
* The columns stand at x = 15.036, 45.036, 75.036, 105.036, 124.092,
  143.148, 173.148, 203.148 and 233.148 um. That is one on each partition's
  vertical centre line (45.036 and 203.148 um), more every 30 um from
  there, and one on the spine axis.
* No core bump lies within 5 um of the PLL keep-out.

That gives 66 VDD and 66 VSS bumps per cluster. The analysis takes each pad
as 10 um wide, feeding every strap of its net under it
(``signoff/ec_cluster.bumps.toml``, written by ``make bumps``). The columns
must stay on the partitions' centre lines. With the same grid and the
columns 7.5 um off them, the top's drop rose from 0.78% to 1.71% on VDD and
from 0.62% to 1.81% on VSS, over its 1.5% share (run I1). A package that
cannot hold them there needs wider supply pins in the partition, which has
not been built or measured.

The PLL has its own pair, ``VDD_PLL`` and ``VSS_PLL``, each from one
dedicated bump over the PLL, at (118.296, 24.990) and (130.296, 24.990).
They reach only the PLL's own M7 straps inside the keep-out and must not be
joined to the core supply on the die.

==========================  =========  ===============  =====  =================================
rail                        power      static drop      limit  run
==========================  =========  ===============  =====  =================================
``VDD``, ``VSS``            110.9 mW   0.78% and 0.62%  1.5%   I1, IR only, on T4's netlist,
                                                               placement and power at TT
``VDD``, ``VSS``            110.3 mW   0.78% and 0.64%  1.5%   R1, routed, power at TT (112.3 mW
                                                               in all, less the PLL's 2.0 mW)
``VDD_PLL``, ``VSS_PLL``    2.0 mW     0.35% and 0.45%  1.5%   I1, the specification's PLL power
``VDD_PLL``, ``VSS_PLL``    2.0 mW     0.35% and 0.45%  1.5%   R1, routed, the specification's
                                                               PLL power
``VDD``, ``VSS``            110.2 mW   0.78% and 0.62%  1.5%   R3 (release 1.1), routed, power at
                                                               TT (112.2 mW in all, less the PLL's)
``VDD_PLL``, ``VSS_PLL``    2.0 mW     0.35% and 0.45%  1.5%   R3 (release 1.1), routed
``VDD``, ``VSS``            110.2 mW   0.78% and 0.62%  1.5%   R4 (release 1.2), routed, power at
                                                               TT (112.2 mW in all, less the PLL's)
``VDD_PLL``, ``VSS_PLL``    2.0 mW     0.35% and 0.45%  1.5%   R4 (release 1.2), routed
==========================  =========  ===============  =====  =================================

Of the core power, each partition takes 26.6 mW (runs R1, R3 and R4,
26.8 mW in P3). The drop inside a partition (0.28% on VDD and 0.22% on VSS
in R1, R3 and R4) adds to
the top's, and its limit is 0.5%.

Test mode and scan
------------------

``test_mode`` is a static strap, high for the whole test session. With it
high the PLL is held in reset, the clock switch stays on the reference,
lock and the soft reset are ignored, both domains take ``rst_n`` straight
through the synchronizers'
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
chains shifted end to end in the netlist simulations of runs T4 and R1.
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
Liberty times the streams from the mean register arrival. The views of
run R1 (release 1.0) are the first with both. A chip should take the views
of run R6 (release 1.3), which carry the PLL gate's qualifier (review
finding F1) as those of runs R3 and R4 (releases 1.1 and 1.2) do, and none
of the earlier ones. The partition's views of R1, R3, R4, R5 and R6 are the
same files byte for byte; the top's differ between R3 and R4 from its tree
stage on, and R4's, R5's and R6's are the same files.

We time the whole cluster flat as well (``make -f flow/flat.mk flat``,
runs F1, F2, R1, R3, R4, R5 and R6). A chip that times the cluster flat must do the same:
read the partition netlist for each of ``u_part0`` to ``u_part3`` with its
own SPEF under the instance's path, then the top's constraints, then
``constraints/ec_cluster_flat.sdc``. That file repeats for each partition
the exceptions of the partition's own constraints (reset paths and ring to
core crossings) and the 10% derate on the SRAMs, which have a typical view
only. In shift it also moves the case analysis of ``scan_en`` off the clock
gates' test enables, because OpenSTA otherwise leaves the registers behind
them without a clock.

Open items
----------

The databases of release 1.3 are those of run R6, the clean ``make
signoff`` recorded in ``runs/r6_clean_run.rst``, which ran in one pass and
came out equal byte for byte to run R4 (release 1.2); release 1.1 was run
R3 and release 1.0 run R1. In all four, both levels
gave SIGNOFF PASS, flat timing passed in every mode at SS and FF, and
``signoff/pending`` holds no entry. The table keeps the items that runs
before R1 left open, with R1's figure for each; R4's figures are in the
README's table, and R6's are the same.

=========================  ====================================================  ===========  ===================================
item                       state before R1                                       last run     R1
=========================  ====================================================  ===========  ===================================
clock switch in layout     Merged in the RTL, with its bench results in          none         Built and signed off. The streams
                           :doc:`verification`. No routed database held it,                   meet their pin budgets at the
                           so the streams had not been timed against the                      forwarded clocks, and the PLL's
                           forwarded clocks and the PLL's transition at the                   transition is 14.6 ps at SS.
                           switch was not measured.
gate-level simulation      Failed at both levels from a random power-up state,   P3, T4       Passes 24 of 24 runs at both
                           because the core reset synchronizers saw no edge                   levels. At the top the partition
                           while the PLL held the core clock. The switch keeps                is simulated from its own netlist.
                           the core clocked in reset.
static IR of the top       0.78% (VDD) and 0.62% (VSS) against 1.5% with the     I1           0.78% (VDD) and 0.64% (VSS),
                           new grid and bump map, IR only on T4's netlist.                    routed. The bump columns must
                           Needs the bump columns on the partitions' centre                   still stand on the partitions'
                           lines (see Supply).                                                centre lines.
stream-net slew            Worst 253.4 ps against 320 ps after the flow's ECO    T4, T5       Worst pin of the top 259.8 ps at
                           (443.5 ps in T4's sign-off).                                       SS in sign-off.
ring-clock slew            21.7 ps at TT against 60 ps by the flow's clock       T4, T5       19.3 ps at TT by the same check.
                           check (97.5 ps in T4's sign-off).
flat port skew             Port registers up to 48.3 ps off their mean arrival   F2           29.6 ps at SS and 23.7 ps at FF.
                           against 30 ps, with the south partitions clocked
                           56 ps after the north ones. T5 brought the partition
                           pins within 11 ps of the top's registers.
forwarded clock offset     ``core_clk_south`` leaves 28 ps and                   T5           14.7 ps (south) and 15.8 ps
                           ``core_clk_north`` 14 ps before the stations beside                (north) before the top's port
                           them at SS. It is timed inside the cluster against                 register mean at SS, timed
                           the pin budgets.                                                   against the pin budgets.
ring write spacing         While the PLL is in reset or unlocked, the spacing    none         Settled. :doc:`interface` gives it
                           of configuration writes is the one that                            under "Where requests meet".
                           :doc:`interface` gives, which is still being
                           settled.
=========================  ====================================================  ===========  ===================================

Review finding F1 of :doc:`design_review` (medium, under "Lock term of
the PLL gate") showed that a fall of ``pll_lock`` could land inside the PLL
gate's enable setup before a PLL edge, so the core and forwarded clocks
could carry a short pulse before the core reset acts. The fix replaces
lock in the gate's enable by a qualifier on the reference. Release 1.0
(run R1) does not carry it; releases 1.1 (run R3), 1.2 (run R4) and 1.3 (run R6) do. Run R2, the first
build with it, missed the flat port-register skew (32.8 ps against 30 ps)
and was not released (``runs/r2_clean_run.rst``). R2 also found review
finding F5 (low): the qualifier's clear is the PLL reset pin, which
carries ``rst_n`` unsynchronized; it is accepted with a crossing entry and
its reason.

The margins of releases 1.2 and 1.3 (the same databases) are thin in two places. The flat port-register
skew is 29.4 ps at SS against 30 ps (26.0 ps at FF; release 1.1 had
28.5 and 24.5 ps), most of it inside the partition, whose port registers
sit up to 26.8 ps after its own mean. A chip that adds skew between the
four partition clock pins (for example by its own clock distribution to
``core_clk``, which the cluster does not have) eats that margin. The top's
worst hold at FF is +2.6 ps, between the two stages of the core reset
synchronizer, and so is the worst flat hold at FF (release 1.1: +3.2 ps at
the top and +2.0 ps flat, from ``ref3_data[18]`` in capture). Before release 1.3 a
rebuild of the top could give a database of its own after the tree stage
(``runs/r4_clean_run.rst``), with margins of its own: a second build of
R4's top missed the flat port-register skew (33.6 ps at SS). Release 1.3's
flow mirrors in a session of its own, and its clean builds R5 and R6
repeated R4 byte for byte (``runs/r6_clean_run.rst``). A partition tree
with leaf clusters of 20 um (runs R7 and R8) brought the flat skew to
20.8 ps, but left the routed partition under its 56% utilization, and was
not taken. The released views, which pass, are the ones to take.

Run F2 closed the flat shift item of run F1. In R1 every register is timed
in shift and capture apart from the clock switch's two PLL-branch flops,
which the test modes hold cleared with the PLL in reset. In R3 (with the
qualifier) and in R4 to R6 all 13,849 registers have a clock arrival in every
mode.
