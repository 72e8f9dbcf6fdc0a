Crocodileclip-EC implementation plan
====================================

The cluster is built in two levels. ``ec_partition`` is hardened once and
placed four times, and ``ec_cluster`` places the four copies around a spine
that holds the shared logic and the PLL. This page gives the floorplan,
clocking, port budgets and power of both levels and derives their main
sizes and margins.
The function is in :doc:`specification`.

Levels and instances
--------------------

============  ============  ===========  ==================================
instance      level         orientation  position
============  ============  ===========  ==================================
u_part0       ec_partition  MY           south-west, channel 0
u_part1       ec_partition  MY           north-west, channel 1
u_part2       ec_partition  R0           north-east, channel 2
u_part3       ec_partition  R0           south-east, channel 3
u_pll         ec_pll        R0           spine axis, 10 um above the south edge
u_selector    (top logic)   .            mid-spine
============  ============  ===========  ==================================

A partition has every pin on its west edge in its own R0 view, so the east
pair faces the spine as placed and the west pair, mirrored about the
vertical axis, faces it too. The four placements see the same pin order
from south to north, so one set of port budgets serves all of them.

Floorplan
---------

The floorplan figures are derived from the synthesized netlist in
"Partition floorplan" and "Top floorplan" below.

Utilization is the area of all standard cells but fill and decap (taps,
clock tree and repair buffers included) over the core area less the macro
area, measured on the routed partition. The target is 56%, and the outline
is chosen to give 56 to 57%. The free area is sized from the synthesized
area times the growth that scan, the clock tree, repair and the SRAM hold
buffers were measured to add (1.14).

Inside a partition the four coefficient banks stand in two facing pairs at
the outer (east) corners. In a pair the west bank is mirrored so that the
pin edges of the two banks face each other across an 8 um channel, which
holds the bank output registers and the write holding registers. The
statistics memory stands between the pairs at the east edge. The datapath
fills the band beside the pins and the middle band between the pairs. The
macros block M1 to M4, so M5 and M6 carry the traffic over them, and soft
blockages keep the placer out of the channel mouths.

At the top, the partitions stand 8.64 um off the south and north edges,
so that the south-edge pins (264 stream pins and 54 others) and the
north-edge reference pins can spread along those channels. The PLL and its
keep-out take the south end of the spine. The stream stations are placed
in the edge channels beside their pins, and those of the north pair spread
part of the way up the spine towards their partitions. The selector and
the top ring node fill the spine north of the keep-out, between the
partitions' middle pin groups.

The north pair's receive and canceled streams (66 bits a channel, 132 for
the pair) cross from the south edge past the PLL keep-out. They run in the
lanes of about 10 um between the keep-out and the partitions on M3, M5 and
M7. They pass one station each way at the south edge, the receive
station before the partition and the output station after it, which the
latency budget below allows.

These nets run 140 to 200 um without a register. After the first routed
top their slew came out about half as high again as global routing had
estimated, up to 443.5 ps against the 320 ps limit (run T4). Repair after
global routing therefore keeps a 20% margin on slew and capacitance and
splits every wire longer than 70 um, which brought the worst stream pin to
253.4 ps in the flow's ECO (run T5). The worst pin of R1's top is at
259.8 ps at SS in its sign-off.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition's height is set by its east column of macros: two 42.0 um
banks and the 21.6 um statistics memory. A macro must sit on the row grid
(0.27 um) and have its M4 pins on the M4 tracks (0.048 um pitch), and both
hold only every 2.16 um. With the row halos between the macros this gives
a die 112.32 um high, with a core margin of 1.08 um on every side.

The width then follows from the synthesized cell area. For the RTL as
synthesized for the first placement:

====================================  ================
figure                                value
====================================  ================
cells at synthesis (estimate 24,000)  24,906
cell area at synthesis                3,110.5 um2
area sized for routing (x 1.14)       3,545.97 um2
free area needed at 56.5%             6,276.1 um2
macro area (4 x 702.2 + 361.2)        3,170.1 um2
core width (core 110.16 um high)      85.75 um
die                                   87.912 x 112.32 um
free core area                        6,276.3 um2
utilisation predicted when routed     56.5%
utilisation at detailed placement     53.4%
utilisation routed                    56.1% (run P3)
====================================  ================

For example, 3,110.5 um2 times 1.14 over 0.565 is 6,276 um2 of free area.
With the macros that is 9,446 um2 of core, or 85.75 um across a core of
110.16 um, which rounds up to whole sites as a die of 87.912 um. The
floorplan stage does this sum from the netlist itself, so the outline
follows the RTL until it is frozen, and the top follows the partition.

The growth factor is the one measured from synthesis to global route in
run P2 (1.135), where the first outline had assumed 1.3 and came out at
49.3%. The placed figure is lower than the routed one because the clock
tree and the hold buffers are not yet in.

The macros stand as follows (R0 view, lower left corner, um):

=====================================  ===============  ===========  ===============
instance                               macro            orientation  position
=====================================  ===============  ===========  ===============
u_coef_store.g_bank[0].u_bank.u_ram    fakeram_256x64   MY           45.360, 2.160
u_coef_store.g_bank[1].u_bank.u_ram    fakeram_256x64   R0           70.092, 2.160
u_coef_store.g_bank[2].u_bank.u_ram    fakeram_256x64   MY           45.360, 69.120
u_coef_store.g_bank[3].u_bank.u_ram    fakeram_256x64   R0           70.092, 69.120
u_block_stats.u_stats.u_ram            fakeram7_128x64  R0           70.092, 45.360
=====================================  ===============  ===========  ===============

The channel of each pair lies between x = 62.080 and 70.092 um, 8.012 um
wide. Rows stop 1.08 um short of a macro on every side, which leaves about
5.85 um of rows in the channel for the bank registers and clears the short
rows between the statistics memory and the banks. Soft blockages 6 um
deep cover the two channel mouths where they open into the middle band.

The pins sit on M4 along the west edge, spread evenly within their third
and in bus order from south to north:

===========  ====  ===========================================
group        pins  ports
===========  ====  ===========================================
lower third  66    ``out_*``, ``rx_*``
middle       59    clocks, resets, ring, selector, test and scan
upper third  25    ``ref_*``
===========  ====  ===========================================

The grid has M1 and M2 rails at the row pitch, M5 straps (0.12 um) at a
2.7 um pitch and M6 straps (0.288 um) at a 5.4 um pitch, and the M6 straps
are the supply pins. The memories' M4 supply stripes are joined to the M5
straps that cross them. The M5 pitch comes from a first static analysis of
the placed partition, fed from every M6 strap at an input activity of 0.2
and without the memories' own power, so it only ranks pitches:

=============================================  ==========  ==========
grid                                           VDD drop    VSS drop
=============================================  ==========  ==========
M5 at 5.4 um, short rows beside the memories   0.58%       0.55%
M5 at 2.7 um, short rows beside the memories   0.90%       0.38%
M5 at 2.7 um, those rows cleared               0.27%       0.27%
=============================================  ==========  ==========

The worst point in the middle case was a group of cells in the four rows
between the statistics memory and the north bank. The figure for the
0.5% budget is the sign-off one, with the memories' power and the real
feed from the top's M7 straps.

Top floorplan
~~~~~~~~~~~~~

The top is sized from the partition's abstract by
``flow/scripts/floorplan.tcl`` with the ``FLOORPLAN_*`` settings of
``flow/ec_cluster/config.mk``:

======  ===============================================  ============
extent  sum                                              um
======  ===============================================  ============
across  two partitions, the spine and two core margins,  248.184
        2 x 87.912 + 70.2 + 2 x 1.08
up      two partitions, two edge channels and the gap,   246.24
        2 x 112.32 + 2 x 8.64 + 4.32
======  ===============================================  ============

The partition's outline is 87.912 x 112.32 um (9,874.3 um2) at the
specified 56% utilization, and the cluster's 248.184 x 246.24 um
(61,112.8 um2), within 1% of square. The die-area goals of the two levels'
limits (9,875 and 61,113 um2) hold both outlines from RTL freeze on.

Each of the four settings has its own reason:

* The spine (70.2 um) must clear the PLL keep-out, which is 50.058 um wide
  on the site grid, and leave a lane of about 10 um on either side for the
  north pair's streams and the station rows beside it. The top's own logic
  needs little room (1,232 um2 of cells routed, run T4), so the keep-out
  and the lanes set the width.
* The edge channels (8.64 um) hold the stations beside the stream pins
  and the wires that fan out to them. They are whole multiples of
  2.16 um, so the partitions' M4 pins land on the top's M4 tracks.
* The gap between the north and south pairs (4.32 um) is two steps of
  2.16 um, well inside the specification's 8 um limit on channels between
  partitions.
* The core margin (1.08 um, four rows) is the same as inside the partition.

The first top was sized on the first partition outline, which was
95.958 um wide because it assumed a growth of 1.3, and so the die was
264.276 um across. The partition was narrowed once the growth was measured
(run P2), and the top followed it.

========  ===========  ===============================
instance  orientation  lower left corner (um)
========  ===========  ===============================
u_part0   MY           1.080, 8.640
u_part1   MY           1.080, 125.280
u_part2   R0           159.192, 125.280
u_part3   R0           159.192, 8.640
u_pll     R0           109.296, 9.990
========  ===========  ===============================

The PLL's centre stands 0.204 um east of the spine axis (124.092 um), at
the nearest position on both the placement grid and the pin tracks. The PLL
keep-out is the box from (99.252, 0) to (149.310, 50.22), at least 10 um
from the PLL on every side and widened onto the site and row grid. It holds
a hard placement blockage and no rows, and it is a voltage area of its own,
so that the core grid stays out and the PLL's ``VDD_PLL`` and ``VSS_PLL``
straps (M7 pairs every 3.0 um over the PLL's M6 pins) stay in. Core
straps on M5 and M6 that pdngen still runs through its margin are cut back
to its edge. Signal routing is blocked over the keep-out on M1 to M6,
except in a band above the PLL's pin edge where M4 and M5 stay open for
its own nets, and on M7 everywhere but on the PLL's straps. M4 stays
blocked in a 1 um strip along the keep-out's edge, so no other net can run
along it. The only core shape left on the box is the rail on its north
edge, which belongs to the row above and overlaps it by 9 nm.

The top pins sit on M5, spread evenly within their stretch of edge
(``reports/pins.rpt`` of the top):

================================================  ====  =========================
group                                             pins  edge, x (um)
================================================  ====  =========================
channels 0 and 1 streams                          132   south, 2.364 to 91.452
clocks, resets, PLL reference, test,              8     south, 92.172 to 96.924
``core_clk_south``
ring and scan                                     46    south, 151.596 to 175.548
channels 2 and 3 streams                          132   south, 176.076 to 245.916
channels 0 and 1 reference                        50    north, 3.180 to 120.876
``core_clk_north``                                1     north, 124.092
channels 2 and 3 reference                        50    north, 127.308 to 245.004
================================================  ====  =========================

The top's supply grid and bumps are given under Power.

Latency budget
--------------

=====================================  ======
item                                   cycles
=====================================  ======
receive station at the south pins      1
partition input to output register     6
output station at the south pins       1
total, pins to pins                    8
limit                                  10
=====================================  ======

The two spare cycles are kept for closure: a second station on the north
pair's long stream wires is the first use planned for them.

Clocking
--------

==================  ======  ==============================================
clock               period  source and loads
==================  ======  ==============================================
``core_clk``        1 ns    ``u_pll/clk_out`` through the clock switch and
                            the bypass mux, to every core register, SRAM,
                            partition clock pin and forwarded port
``pll_ref_clk``     10 ns   port, to the PLL reference pin, the switch and,
                            before lock, the core tree
``ring_clk``        10 ns   port, to the ring nodes and the PLL control
``core_clk_south``  1 ns    generated from the core clock at its port
``core_clk_north``  1 ns    generated from the core clock at its port
==================  ======  ==============================================

In the test modes ``test_clk`` (10 ns) takes the place of ``core_clk`` at
the mux, and the forwarded clocks are generated from it.

The PLL's output leaves its north side into the glitch-free switch
(``ec_clock_switch``) and then the bypass mux (``ec_clock_mux``). Both stand
just outside the keep-out, so the PLL drives a few microns of wire to its
only load, the switch's PLL-side clock gate, which keeps its transition
under the 30 ps limit at that load.

The switch runs the core on ``pll_ref_clk`` until the PLL reports lock and
on the PLL output after it. It goes back to the reference when lock drops,
when the ring sets ``pll_control.pll_reset``, or when ``rst_n`` or
``test_mode`` is asserted, so the core domain is clocked whenever it is
held in reset. The forwarded clocks are the core clock at the pins, so they
run at 100 MHz before lock as well. Towards the PLL the clock stays low
for 10 ns plus one and a half to two and a half PLL periods, and back to
the reference for 65 ns less one to two PLL periods (about 12 ns and 63 ns
at the default multiplier of 10, up to 35 ns and down to 45 ns at 1). A stop from the ring reaches the PLL's reset
pin only once the switch is back on the reference, at most about 110 ns
after the bit is set, so the last PLL pulse is whole. ``rst_n`` and
``test_mode`` reset the PLL at once, and a falling ``rst_n`` can cut one
PLL pulse short. The sequence is specified in :doc:`specification`
(Clocks).

For timing, the reference gate's clock arc is cut in func. Before lock,
and while the PLL is held in reset, the reference drives the whole core
tree at a tenth of the rate over the same nets below the switch, so the
1 GHz analysis covers its setup and its hold is the same. The testbench
backs this cut at every hand-over: no phase of a forwarded clock may be
under 500 ps, apart from the one PLL pulse that a falling ``rst_n`` may
cut. In the test modes both gates' arcs are cut and the PLL output is held
at 0, since ``test_clk`` enters at the mux. The switch's own crossings
(lock, the stop request and the PLL branch's state) keep a one-cycle bound
with hold unchecked, as ``constraints/ec_cluster.sdc`` gives with its
reasons.

The trees are built by ``flow/scripts/cts.tcl`` from LVT buffers (BUFx4f
to BUFx12f), with clock wires estimated on M5 and routed on M4 to M6 (M7 at
the top). The builder clocks the registers only. SRAM clock pins,
partition clock pins and forwarded ports are taken off it first and hung
on the finished tree:

* Each SRAM goes on the nearest leaf of its registers' tree, so the SRAMs
  are clocked with their registers.
* Each partition clock pin gets a BUFx12f of its own beside it, tapped from
  the tree net at which its arrival plus the partition's insertion delay
  best meets the mean arrival of the top's registers. The insertion is
  taken from the partition's Liberty view, midway between its shortest and
  longest clock path (197.2 ps for ``core_clk`` at SS).
* Each forwarded port gets a BUFx6f tapped the same way with no insertion,
  so it leaves the die with the stations beside it.

The partition's insertion exceeds the depth of the top's own tree, so the
top's root gets a BUFx12f beside the bypass mux and its register tree a
chain of BUFx12f ahead of it (seven in run T5), which lets every partition
pin be tapped between the root and the tree. ``ring_clk`` is built the same
way. A leaf buffer that the builder leaves more than 20 um from the middle
of its sinks is moved there, because the ring node's leaf stood 60 um from
its flops and gave 97.5 ps of clock slew at TT (run T4).

At the top the tree is built with the shift-mode constraints, where the
core clock enters at ``test_clk``, because the builder's latency balancer
fails on a clock whose root is an instance pin. Every net below the mux is
shared, so the func tree is the same. Before the tree stage reads the func
constraints it lifts the test modes' cut gate arcs and the constant on the
PLL output. ``flow/scripts/clock_check.tcl`` then reads the database at
TT, SS and FF, reports the balance of the partition pins, forwarded ports
and port registers, and fails the stage when a clock pin is over 60 ps at
TT.

A routed level is finished by an ECO stage (``flow/scripts/eco.tcl``) on
extracted parasitics. In the partition it gives each SRAM a clock buffer of
its own above its leaf, because a leaf with an SRAM pin and its long wire
slowed the clock edge at every flop on it. It then repairs setup, and hold
with the scan inputs timed, and routes the level again. The routed
partition has 250.7 ps of insertion and 41.3 ps of skew at SS (run P3).

The top has one stage more after its ECO, the post-route fix
(``flow/scripts/fix_ec_cluster.tcl``), which works on the extracted level
at SS:

- It balances the four partitions' ``core_clk`` pins. The tree stage
  balances them on placement estimates, and routing moved them 13.2 ps
  apart in run R2 (204.5 to 217.7 ps at SS), which put ``u_part0``'s port
  registers 32.8 ps after the flat mean. Each pin more than 2 ps before the
  latest gets its sink buffer resized, or a buffer after it, whichever comes
  nearest the latest pin on estimates.
- After routing and extracting that, it balances the pins a second time,
  toward their mean, since a routed pin can land well off its prediction
  (8.3 ps for ``u_part3`` in run R4b). This round came after release 1.2
  and was tried where it acts on R4b's database only (run R4c2: pins within
  1.2 ps, flat skew 27.9 ps at SS; ``runs/r4_clean_run.rst``). In runs R5
  and R6 (release 1.3) the first round left the pins within 2.0 ps, and
  the second changed nothing.
- It moves each top port register more than 15 ps before the top's mean
  onto a delay of its own, and removes a tree buffer that a move leaves
  without a load.
- It gives a delay cell to each moved register within 10 ps of a hold miss
  at SS, and to each endpoint within 5 ps of one at FF, which sessions of
  their own, one a mode, read at FF alone (synchronizer stages are left
  as they are), then routes the level again.

The top's tree figures are at SS in func, on extracted parasitics after
the ECO, with slew at TT. Run T5 was built before the clock switch was
merged, so its tree starts at the mux. The release run R1 is the first
with the switch.

===========================================  ===================  ===  ===================
figure                                       measured             run  R1
===========================================  ===================  ===  ===================
top port registers, mean arrival             363.0 ps             T5   414.0 ps
partition pin arrival plus insertion         362.4 to 373.6 ps    T5   426.3 to 429.2 ps
forwarded ports, south / north               335.1 ps / 348.9 ps  T5   399.3 ps / 398.2 ps
worst clock-pin slew at TT, core / ring      34.4 ps / 21.7 ps    T5   28.4 ps / 19.3 ps
PLL output transition at its first load      8.75 ps              T4   14.6 ps
===========================================  ===================  ===  ===================

In T4 the south pair's pins plus insertion came to 433 ps and the north
pair's to 388 ps, against 425.9 ps at the top's registers. In T5 all four
came within 11 ps of the registers. The forwarded ports still leave 28 ps
(south) and 14 ps (north) before the registers beside them, because each
hangs on a higher tree level than those registers. The stream budgets are
stated at these pins, so that offset is timed inside the cluster and
reaches no neighbour. The T4 transition was measured at the bypass mux,
which was then the PLL's first load. In R1 it is the clock-gate pin of the
switch's PLL gate.

The R1 column comes from ``flow/scripts/clock_check.tcl`` run on R1's final
top with the SPEF of its views at SS and TT. The insertion there includes
the 14 ps that the flow adds to the Liberty midpoint (198.9 ps at SS in
R1's view), because the partition's port registers sit later in its tree.
The partition pins then land 12 to 15 ps after the mean of the top's port
registers, and the forwarded ports leave 14.7 ps (south) and 15.8 ps
(north) before it. Flat timing holds every port register within 29.6 ps of the mean in
R1 (see Checks).

Port budgets
------------

Partition budgets
~~~~~~~~~~~~~~~~~

A partition is hardened once and placed four times, so one set of port
budgets must hold in all four placements. A budget is the delay outside
the partition, counted from the mean clock arrival at its registers. The
partition closes the rest of the cycle, less the 30 ps setup uncertainty,
as its share. Every minimum is 0 ps, so each level checks hold against a
neighbour with no delay at all.

=================================  ==========  =========  =======  ==========
ports                              clock       direction  budget   partition
                                                                   share
=================================  ==========  =========  =======  ==========
``rx_*``, ``ref_*``                core        in         400 ps   570 ps
``out_*``                          core        out        350 ps   620 ps
``sel_*``, ``norm_grant``          core        in         350 ps   620 ps
``norm_req``, ``norm_valid``,      core        out        350 ps   620 ps
``norm_data``
``ring_in_*``, ``ring_out_*``      ring_clk    in, out    4.0 ns   5.97 ns
``scan_in``, ``scan_out``          test modes  in, out    4.5 ns   5.47 ns
=================================  ==========  =========  =======  ==========

The budgets stand as the ``[[timing.port]]`` entries of
``signoff/ec_partition.toml`` and in the partition's constraints. The core
clock is ``core_clk`` in the functional mode and ``test_clk`` in the test
modes, where the stream and selector ports keep the same budgets on the
10 ns clock. In the functional mode the scan ports are not timed, because
with ``scan_en`` low no scan input reaches a flop.

The outside part of a port path has four terms:

* the top's register, a station or selector flop (SDFHx2), with 112 ps from
  clock to output for an input and 29 ps of setup for an output at SS.
  The norm outputs also pass the selector's choice of the partition being
  served, three gates ahead of its capture register, taken here at 80 ps.
* the top's wire and buffers, counted at 0.85 ps/um. That is the delay of
  a line repeated with BUFx6f every 80 to 100 um at SS, 0.63 V, 100 C,
  with the platform's average signal RC (32 ohm/um, 0.17 fF/um), measured
  with OpenSTA on a repeater chain. M5 and M7 are faster (0.62 and
  0.50 ps/um), so the figure is safe for the layers the streams use.
* clock skew across the levels, 60 ps, because each level may place a
  port register 30 ps from its own mean clock arrival.
* 5% of on-chip variation on the register and wire delay.

The route is what differs between the placements. The pins face the spine
in every placement, and the west pair is the east pair mirrored about the
vertical axis, so all four see the same pin order from south to north. The
streams (``rx_*``, ``out_*``) take the lower third of the edge (0.78 to
36.68 um up the partition), the selector, clock, ring and scan pins the
middle third (38.27 to 74.08 um) and ``ref_*`` the upper third (76.09 to
111.08 um). The stream stations stand at the south edge and the reference
stations at the north edge. The north pair therefore sets the receive and
canceled budgets, with its stream pins 126 to 162 um up the die, and the
south pair sets the reference budget, with its reference pins 85 to 120 um
up against stations about 242 um up.

The longest route of each group below is the Manhattan distance from a top
register to the partition pin that it serves, taken over all four
placements in the final placement of run T4. For the ring it is the
route from one partition's pins to the next one's, and for scan the route
from the top's scan ports on the south edge to the pins of the farthest
partition. The scan row's register term is the top's own 4 ns input
budget, because the partitions' scan pins are wired from the top's ports
through buffers alone.

================================  =========  =====  =====  =====  ====  ===  =======  ======
ports                             set by     route  wire   reg.   skew  OCV  outside  budget
                                             um     ps     ps     ps    ps   needs
================================  =========  =====  =====  =====  ====  ===  =======  ======
``rx_*``                          u_part2    168    143    112    60    13   328      400
``ref_*``                         u_part3    175    149    112    60    13   334      400
``out_*``                         u_part1    191    162    29     60    10   261      350
``sel_*``                         u_part3    11     10     112    60    6    188      350
``norm_grant``                    u_part0    80     68     112    60    9    249      350
``norm_req``, ``norm_valid``,     u_part3    144    122    109    60    12   303      350
``norm_data``
``ring_in_*``, ``ring_out_*``     u_part2    122    104    112    60    11   287      4000
``scan_in``, ``scan_out``         u_part1    275    234    4000   60    12   4306     4500
================================  =========  =====  =====  =====  ====  ===  =======  ======

For example, a receive bit of the north-east partition runs 168 um from
its station, so it needs 112 + 143 + 60 + 13 = 328 ps outside and is given
400 ps. The partition keeps 570 ps from its mean clock arrival to its
input register.

Two groups set their budgets above the first estimate. The norm outputs
need about 303 ps, because the selector's shared capture registers stand up
to 144 um from the farthest partition and its choice of partition adds
about 80 ps. In the flat run the wire and those three gates took 235 ps on
the worst norm path (``u_part3``), which used 297 ps outside, while the
partition used 254 ps of its share. Their budget is therefore 350 ps.

The partition's scan pins take the top's own 4 ns input budget plus the
top's wire, so their budget is 4.5 ns. The scan paths closed across both
levels with at least 5,382 ps to spare (F1, capture at SS).

The skew term was checked in F1 as well. At func SS the top's stations sat
at a mean clock arrival of 428.3 ps, the north partitions' port registers
at about 408 ps and the south ones at about 464 ps, so a station and the
partition register that it feeds were at most about 36 ps apart, within
the 60 ps allowed. The common mean of both levels was missed (48.3 ps
against 30 ps, F1 and F2), because the south partitions were clocked about
56 ps after the north ones. The top's tree now balances each partition pin
against its insertion delay (see Clocking), and on that tree run R1 held
every port register of both levels within 29.6 ps of the common mean.

Flat slack on the partition ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat run times the port paths of each partition instance across both
levels, on both levels' own cells and wires. The tables give the worst
slack of each instance's port paths in ps, setup at SS and hold at FF, in
the functional mode for the core and ring ports and in capture for the
scan ports, where every scan input is timed. They are copied from
``runs/r4_port_slack.rst``, which ``make port-slack`` generates from
the views of run R4, the databases of release 1.2 (run R6, release 1.3,
wrote the same table from the same views; four sta sessions that
read the design as ``make flat`` reads it, ``flow/scripts/flat_port_slack.tcl``).
Every group of every instance has a constrained path, and every slack is
positive, so the paths that the one set of budgets divides close in all
four placements. In the hold table the budget column gives the groups'
maximum delay for reference; every minimum is 0 ps.

Setup at SS:

==============================================  ========  ==========  ==========  ==========  ==========
ports                                           budget    u_part0     u_part1     u_part2     u_part3
==============================================  ========  ==========  ==========  ==========  ==========
``rx_*``                                        400 ps    316.2       295.8       113.8       273.9
``ref_*``                                       400 ps    343.5       437.1       413.0       317.3
``sel_*``, ``norm_grant``                       350 ps    480.9       465.6       452.8       474.3
``out_*``                                       350 ps    537.2       440.2       438.4       558.0
``norm_req``, ``norm_valid``, ``norm_data``     350 ps    483.4       568.8       461.3       433.6
``ring_in_*``                                   4.0 ns    9,590.1     9,431.7     9,514.5     9,447.1
``ring_out_*``                                  4.0 ns    9,431.7     9,514.5     9,447.1     9,627.5
``scan_in``                                     4.5 ns    5,526.0     5,329.5     5,475.5     5,542.0
``scan_out``                                    4.5 ns    5,553.5     5,430.4     5,408.7     5,587.6
==============================================  ========  ==========  ==========  ==========  ==========

The worst, 113.8 ps, is ``u_part2``'s receive valid into the bank hold
gates' enable. The ring runs from the top to ``u_part0``, through the
partitions in order and from ``u_part3`` back to the top, so a partition's
``ring_out_*`` path is its successor's ``ring_in_*`` path.

Hold at FF:

==============================================  ========  ==========  ==========  ==========  ==========
ports                                           budget    u_part0     u_part1     u_part2     u_part3
==============================================  ========  ==========  ==========  ==========  ==========
``rx_*``                                        400 ps    56.0        75.5        166.4       74.7
``ref_*``                                       400 ps    90.8        77.8        95.5        119.3
``sel_*``, ``norm_grant``                       350 ps    63.6        88.3        77.8        71.1
``out_*``                                       350 ps    60.0        108.2       118.5       65.0
``norm_req``, ``norm_valid``, ``norm_data``     350 ps    118.6       80.6        109.2       122.5
``ring_in_*``                                   4.0 ns    72.2        141.8       98.4        139.5
``ring_out_*``                                  4.0 ns    141.8       98.4        139.5       48.6
``scan_in``                                     4.5 ns    90.7        187.4       126.7       66.9
``scan_out``                                    4.5 ns    155.1       223.4       202.6       145.1
==============================================  ========  ==========  ==========  ==========  ==========

The worst, 48.6 ps, is ``u_part3``'s ring output into the top's ring node.
An earlier version of these tables, from run F1 on the views of runs P3
and T4, gave only the three worst endpoints of each kind of path and
bounds elsewhere.

The worst setup paths of run F1 also showed how much of each budget the top
takes, counted as the sign-off counts it: for an input, from the mean clock
arrival (425.1 ps at func SS) to the data leaving the last top cell before
the pin, and for an output, from the data leaving the partition to the
capture register's required time, taken back to the mean arrival. The
receive valid of ``u_part2``, which feeds the bank hold gates, uses 315.5 ps
of its 400 ps. The canceled bit ``out_data[14]`` of ``u_part1`` uses
236.2 ps of 350 ps, although its unrepeated wire to the south station
arrived with 452 ps of slew in T4, before the stream repair given under
Floorplan. The norm bit of ``u_part3`` uses 297.1 ps of its 350 ps.

Top budgets
~~~~~~~~~~~

The top's budgets are the specification's. In the functional mode the
stream ports are timed against the forwarded clocks at the cluster's own
pins, because the neighbours launch and capture with those clocks.
Everything else counts from the mean clock arrival at the registers.

============================  ========================  ==========  ==============================
ports                         functional mode           budget      test modes
============================  ========================  ==========  ==============================
``rx*``                       ``core_clk_south`` pin    in 400 ps   ``test_clk``, mean arrival
``ref*``                      ``core_clk_north`` pin    in 500 ps   ``test_clk``, mean arrival
``out*``                      ``core_clk_south`` pin    out 450 ps  ``test_clk``, mean arrival
``ring_in*``, ``ring_out*``   ``ring_clk``, mean        4 ns        ``ring_clk``, mean arrival
                              arrival
``scan_in``, ``scan_out``     not timed                 4 ns        the chain's clock, mean arrival
============================  ========================  ==========  ==============================

Every minimum is 0 ps. The budgets stand in the top's limits (the stream
entries with ``against = "pin"``) and in ``constraints/ec_cluster.sdc``.
What they ask of the chip is given in :doc:`integration`.

Sign-off and the flat sessions time the streams on the generated clocks
``core_clk_south`` and ``core_clk_north``. The flow's own stages load SS
and FF in one session, where a generated clock's latency mixes the two
corners, so there the same ports are timed from ``core_clk``'s arrival at
the forwarded ports' drivers (``-reference_pin``). The flow also adds a
0 ps minimum from the mean arrival, so its hold repair covers the reference
that the test modes use.

Runs T4 and F1 timed the streams from the mean arrival, with at least
55.9 ps of setup slack at SS (``ref3_data[11]``) and 29.7 ps of hold at FF
(``ref1_data[16]``) on the top's port paths in func. R1's sign-off of the
top is the first to time them against the forwarded pins. The table gives
the worst slack of each group in its func sessions, with the port that sets
it.

================================  ===============================  ==============================
stream ports at the pins, R1      setup, SS                        hold, FF
================================  ===============================  ==============================
``rx*`` (``core_clk_south``)      +268.1 ps (``rx3_data[0]``)      +34.1 ps (``rx0_valid``)
``ref*`` (``core_clk_north``)     +76.2 ps (``ref0_data[6]``)      +37.0 ps (``ref2_data[1]``)
``out*`` (``core_clk_south``)     +51.0 ps (``out3_valid``)        +53.8 ps (``out2_data[9]``)
================================  ===============================  ==============================

Power
-----

Each partition has M1 and M2 rails and M5 and M6 straps, and its supply
pins are its M6 straps. The M5 straps cross the SRAMs' M4 supply pins. The
top has the same rails and M5 and M6 straps in the spine and channels, and
M7 straps (0.544 um, VDD and VSS in pairs) in two pitches:

==============================  ===========  ===========================================
area                            pair pitch   reason
==============================  ===========  ===========================================
over each partition column      2.16 um      feeds the thin M6 pins near their middle
spine                           10.8 um      leaves M7 tracks for the top's own nets and
                                             the north pair's streams
PLL (``VDD_PLL``, ``VSS_PLL``)  3.0 um       inside the keep-out only
==============================  ===========  ===========================================

The partition straps run the full height of the core, through the edge
channels, and every crossing with a partition's M6 pin carries a V6 array
(2 x 3 cuts). No M7 signal wire of the top lies over the partitions (3,494 um of
M7 routing, all in the spine, in run T4), so those tracks are free for
supply.

The dense pitch follows from how the drop is computed. The IR solver
joins a hardened partition at one node on each M6 pin, on the partition's
vertical centre line, and draws the partition's whole current there
(about 38 mA a rail, 1.8 mA a pin). With straps every 10.8 um and one feed
point under each bump, that current ran up to 17 um along a 0.288 um M6
pin, which gave about 18 mV of the 27.5 mV worst drop of run T4 (run I1).

The estimate is about 30 mW per partition (6.5 mW of it in the memories at
1.5 mW per 256x64 and 0.5 mW per 128x64) and 10 mW at the top with the PLL's
2 mW, about 130 mW in all. The routed levels measured 26.8 mW per partition
(run P3) and 112.9 mW for the cluster (run T4), 2 mW of it in the PLL, in
the bench's workload at TT. That is 2.7 W/mm2 over a partition and
1.85 W/mm2 over the die. Run R1 measured 26.6 mW and 112.3 mW in the same
workload, run R3 (release 1.1) 26.6 mW and 112.2 mW, and the release run
R4 (release 1.2) and run R6 (release 1.3) the same 26.6 mW and 112.2 mW. The 2% static-drop budget per rail is shared, because the drops
of the two levels add: 0.5% inside a partition and 1.5% at the top.

The bumps stand 30 um apart per rail, in columns that carry both rails,
with VDD and VSS pads alternating every 15 um along a column. A column
stands on each partition's vertical centre line (x = 45.036 and
203.148 um), and further columns follow every 30 um out to the die's
edges. The innermost columns of the two halves are 38 um apart, so one more
column stands on the spine axis (x = 124.092 um). A pad is taken as 10 um
wide and feeds every strap of its net under it, and no core pad lies within
5 um of the PLL keep-out. That gives 66 VDD and 66 VSS bumps. The PLL has
one bump per rail, 6 um west (``VDD_PLL``) and 6 um east (``VSS_PLL``) of
its centre. ``make bumps`` writes the feed points into
``signoff/ec_cluster.bumps.toml`` from the top's grid. The bump map is an
integration requirement and is stated in :doc:`integration`.

==========================================  =====  ======  ======  ======
static drop                                 limit  VDD     VSS     run
==========================================  =====  ======  ======  ======
partition, routed                           0.5%   0.32%   0.23%   P3
partition, routed                           0.5%   0.28%   0.22%   R1
top, first grid and bumps, routed           1.5%   3.93%   3.62%   T4
top, present grid on T4's netlist           1.5%   0.78%   0.62%   I1
as above, columns 7.5 um off the lines      1.5%   1.71%   1.81%   I1
top, routed                                 1.5%   0.78%   0.64%   R1
top, routed                                 1.5%   0.78%   0.62%   R3
top, routed                                 1.5%   0.78%   0.62%   R4
PLL pair, present grid on T4's netlist      1.5%   0.35%   0.45%   I1
PLL pair, routed                            1.5%   0.35%   0.45%   R1
PLL pair, routed                            1.5%   0.35%   0.45%   R3
PLL pair, routed                            1.5%   0.35%   0.45%   R4
==========================================  =====  ======  ======  ======

The I1 figures come from IR-only runs. The grid was rebuilt on T4's tapcell
database and its supply wires put into T4's final database, so the netlist,
placement and power are T4's, and routing, DRC and timing were not run on
it. The routed figures of run R1 replace them. The partition and the top
together come to 1.06% on VDD and 0.86% on VSS in R1 (1.10% and 0.85% on
the P3 and I1 figures), within the 2%. Note that the columns must stand on
the partitions' centre lines. Moved 7.5 um off them, the top exceeds its share. A package that cannot
place them there needs wider M6 pins in the partition, which reruns the
partition and has not been measured.

The PLL's ``VDD_PLL`` and ``VSS_PLL`` reach only its own M7 straps inside
the keep-out and its own two bumps. No core strap, rail or row enters the
keep-out.

Checks
------

A short script (``flow/scripts/check_targets.tcl``) holds a placed or
routed database and the flow's settings to the floorplan and scan targets
above, and to the targets of the specification that the sign-off does not
measure. It prints one line per target with its figure and PASS or FAIL,
and it exits non-zero when any target fails or cannot be measured. A
missing database, macro, instance, port, pin, net or feed point is a
failure. CI runs it on both placed levels, and
``make check-targets-ec_partition`` and ``make check-targets-ec_cluster``
run it on any stage (``CHECK_STAGE`` picks the stage, ``11_detail`` by
default and ``final`` for the routed levels).

Utilization is held to a window rather than to 56%, because the clock tree,
the hold buffers and the repair after it still add to the placed cell area.
Run P3 measured 4.9% (3,353.4 um2 placed, 3,519.1 um2 routed). Allowing 3
to 10%, a placed partition must lie between 56/1.10 and 57/1.03, that is
51 to 55%, to reach 56 to 57% once routed. A database with
any signal wire is taken as routed and held to 56 to 57%, and one without
as placed.

The SLVT share is taken over the standard cells of the level itself, that
is every cell but taps, fill, decap and macros, and the threshold voltage
is read from the ASAP7 name suffix (``_R``, ``_L``, ``_SL``). The top
therefore counts its own cells only, and each partition is judged on its
own database.

=========================  ==================================================
target                     partition
=========================  ==================================================
utilization                51 to 55% placed, 56 to 57% routed
pins                       every signal pin on the west edge, ``rx_*`` and
                           ``out_*`` in the lower third, ``ref_*`` in the
                           upper third, the rest in the middle third
coefficient banks          one pair in each east corner, west bank MY and
                           east bank R0, channel 7.5 to 8.5 um
statistics memory          R0 at the east edge, between the pairs
SLVT share                 at most 28% of the standard cells
layers                     no pin or supply shape above M6, and every
                           ``*_TOP_LAYER`` setting of the flow M6
scan                       three chains, two on ``core_clk`` and one on
                           ``ring_clk``, every SDFH in a chain
=========================  ==================================================

=========================  ==================================================
target                     top
=========================  ==================================================
partitions                 ``u_part0`` and ``u_part1`` MY on the west,
                           ``u_part2`` and ``u_part3`` R0 on the east
channels                   the north-south gap on each side at most 8 um
PLL                        centre within 0.216 um of the spine axis, lower
                           edge 10 um above the south edge within two rows
keep-out                   no standard cell, row or core supply shape
                           within 10 um of the PLL, and exactly one hard
                           placement blockage, which covers that box
keep-out routing           no signal wire or via inside the blockage but
                           those of the nets on the PLL's own pins
PLL supply                 ``VDD_PLL`` and ``VSS_PLL`` on the PLL's pins
                           alone, and all their special wires inside the
                           blockage
PLL feed points            at least one feed point each for ``VDD_PLL`` and
                           ``VSS_PLL``, each on a wire of its own net
                           inside the blockage, and no ``VDD`` or ``VSS``
                           feed point inside it
SLVT share                 at most 28% of the standard cells
pins                       streams, PLL reference, ring, scan, resets, test
                           pins and ``core_clk_south`` on the south edge,
                           channels 0 and 1 west of the keep-out and 2 and
                           3 east of it, ``ref*`` and ``core_clk_north`` on
                           the north edge
layers                     M1 to M7
scan                       14 chains, 12 through the partitions and one
                           each on the top's core and ring domains
=========================  ==================================================

At both levels every macro must be placed inside the core on the row grid.
A corner or an edge is met within two rows (2.16 um), which leaves the flow
room to step a macro onto the pin tracks. A chain is walked from its
``scan_in`` bit through buffers to the ``scan_out`` bit of the same index,
and its flops take their domain from the clock port that their clock pin
traces back to. No chain may hold a ``first_stage`` or ``second_stage``
register, which are the synchronizer and reset synchronizer stages. Chains
are stitched after global placement, so a database before that stage fails
the scan targets.

The routing and supply targets use the blockage itself, which is the 10 um
box widened onto the site and row grid, as given under Top floorplan. The
core supply target uses the 10 um box, so the rail on the blockage's north
edge, which belongs to the row above, is allowed. The feed points are read
from ``[power]`` ``sources`` of the top's sign-off configuration and of the
files that it includes. On a placed database the routing target has no
wires to judge, so there it only shows that the PLL's nets are found.

The script does not check the layers of signal wires, which the routed
sign-off does, or the transition of the PLL clock at its first load.

``make check-targets-fault`` shows that the script fails on the partition,
and ``make check-targets-fault-top`` on the top. Each writes bad copies of
its level under ``build/check/``, and each copy must turn its own target
from PASS to FAIL and make the script exit non-zero. The top's runs read
feed points written from the database's own M7 straps, so they do not
depend on the sign-off configuration.

=========  ================================================  =====================
level      bad copy                                          target
=========  ================================================  =====================
partition  south-west bank turned to R0                      bank pair south
partition  ``rx_valid`` moved to the east edge               pins on west edge
partition  chain 0 cut at its hundredth flop                 scan chain 0
partition  every cell with an SLVT twin swapped to it        SLVT share
partition  one signal wire added to a placed copy, or        utilization
           every signal wire removed from a routed one
top        every cell with an SLVT twin swapped to it        SLVT share
top        ``u_part1`` moved 4.32 um north                   channels
top        blockage cut back 2 um on its east side           keep-out
top        an M4 segment of ``rst_n`` in the keep-out        keep-out routing
top        one core cell's ``VDD`` pin on ``VDD_PLL``        PLL supply
top        one ``VDD_PLL`` M7 strap moved east, out of the   PLL supply
           keep-out
top        ``VDD_PLL`` feed point on a core strap            PLL feed points
top        ``VDD`` feed point on a PLL strap                 PLL feed points
=========  ================================================  =====================

Flat timing
~~~~~~~~~~~

The sign-off times each level on its own, with the partition seen from the
top through its timing view. We also time the whole cluster flat in
OpenSTA, so that paths across the partition boundary are timed on both
levels' own cells and wires at once. ``make -f flow/flat.mk flat`` runs one
session for each mode (``func``, ``shift``, ``capture``) at SS and FF, and
writes its reports to ``build/flat/<mode>_<corner>/`` with one summary line
per session.

A session reads the ASAP7 RVT, LVT and SLVT libraries of the corner, the
two SRAM views (typical only) and the PLL view, then the final netlists of
both levels linked flat as ``ec_cluster`` with ``u_part0`` to ``u_part3``
as instances of the partition netlist. It reads the top's SPEF, and the
partition's SPEF once for each instance under that instance's path. The
top's constraints for the mode come next, read with the clock tree marked
as built, and then ``constraints/ec_cluster_flat.sdc``. That file applies
to each instance what the partition's own constraints do inside a
partition and the top's do not: the bounded delay and the unchecked hold
of the reset pins (``rst_n``, ``ring_rst_n``, ``core_rst_n``) and of the
crossings between ``ring_clk`` and the core domain, both ways, and the 10%
derate on the SRAMs. In shift it also moves the case analysis of
``scan_en`` off the clock gates' SE pins onto the scan flops. With SE held
at 1, OpenSTA disables the gate's only rising CLK to GCLK arc, which left the
7,344 registers behind the 24 gates without a ``test_clk`` arrival in run
F1. Every clock is propagated, and the streams are timed on the forwarded
clocks as at sign-off.

===============================  ===========================================
check                            limit
===============================  ===========================================
parasitic annotation             every driver, with every load of its net
setup and hold                   worst slack, total negative slack and the
                                 count of violating endpoints, all at least 0
recovery and removal             worst slack at the asynchronous pins, at
                                 least 0
worst path of each kind          slack at least 0, for setup and hold
port register skew, per clock    every port register within 5% of the
                                 period or 30 ps of the mean arrival,
                                 whichever is tighter
clock arrival, per clock         every register that the clock reaches has
                                 an arrival
PLL transition                   at most 30 ps at each load of the
                                 ``u_pll/clk_out`` net
===============================  ===========================================

The kinds of path are inside each partition, top only, partition to top,
top to partition, partition to partition, port to register and register
to port, and each must have a timed path. A port register launches or
captures a timed path of a top port, or holds the partition side of a
stream pin. Its arrival is taken midway between its early and late clock
arrival, and the mean is taken over every register of the clock in the
flat design, SRAMs and the PLL left out. This is the sign-off's rule for
one level, applied across both, so a top station and the partition
register that it feeds are held to the same mean.

A session fails when it crashes, when a report is missing or when a driver
lacks parasitics. Timing misses are reported, and fail the session only
with ``FLAT_STRICT=1``. ``make -f flow/flat.mk flat-fault`` shows the run
failing on bad inputs, each in its own check. With the SPEF of ``u_part3``
left out, for example, the session must fail on annotation.

ASAP7 has one set of RC rules, so the SPEF differs between corners only if
extraction is run per corner. The SRAMs have a typical view only, so every
path through an SRAM is an estimate under the 10% derate. The run has no
signal integrity or crosstalk analysis.

Run F2 timed every register in all three modes, with no negative setup or
hold slack at either corner (func setup +14.2 ps at SS, hold +1.6 ps at FF).
The port register skew was still 48.3 ps against 30 ps. F1 and F2 read the
views of runs P3 and T4, which predate the clock switch, the balanced
partition pins and the stream timing at the forwarded pins. The flat
figures of release 1.0 come from run R1, those of release 1.1 from run
R3, those of release 1.2 from run R4, and those of release 1.3 from run
R6, whose views are R4's byte for byte.

====  =============  ============  =============  ==================
run   setup WNS, SS  hold WNS, FF  port skew, SS  PLL transition, SS
====  =============  ============  =============  ==================
F2    +14.2 ps       +1.6 ps       48.3 ps        8.7 ps
R1    +17.5 ps       +6.5 ps       29.6 ps        14.6 ps
R2    +17.5 ps       +2.5 ps       32.8 ps        13.9 ps
R3    +17.5 ps       +2.0 ps       28.5 ps        14.0 ps
R4    +17.5 ps       +2.6 ps       29.4 ps        13.9 ps
R6    +17.5 ps       +2.6 ps       29.4 ps        13.9 ps
====  =============  ============  =============  ==================

Every session of R1 passed at both corners. The only registers without an
arrival were the clock switch's two PLL-branch flops in shift and capture,
where the PLL is held in reset and the flops are held cleared. R1's port
skew is 23.7 ps at FF, and the 29.6 ps at SS is set by the port registers
inside ``u_part0``. R2 missed the skew (``u_part0`` late, its pin 13.2 ps
after ``u_part2``'s) and left one driver unannotated; R3, with the fix
stage's pin balance, passed every session at both corners with 28.5 ps at
SS and 24.5 ps at FF, every register timed (``runs/r3_worst_paths.rst``).
Its worst hold at FF, +2.0 ps in capture, runs from ``ref3_data[18]`` into
its station register (the fix stage's FF sessions, which read the top
alone, had it over their 5 ps margin), and its worst setup at SS, +17.5 ps
in func, lies inside a partition.
R4, the clean build of release 1.2, passed every session at both corners
too, every register timed (``runs/r4_worst_paths.rst``), with 29.4 ps at
SS (shift and capture; 29.3 ps in func) and 26.0 ps at FF. Its worst hold
at FF, +2.6 ps in every mode, is the core reset synchronizer's first stage
into its second, which the fix stage leaves without a delay cell, and its
worst setup at SS is again +17.5 ps inside a partition. The skew is
thinner than R3's because the top's database differs from run to run
after its tree stage (``runs/r4_clean_run.rst``); most of it is the
partition's own, as above.
A partition tree with leaf clusters of 20 um instead of 40 um (runs R7 and
R8, ``runs/r8_clean_run.rst``) brought the partition's port registers
within 17.3 ps of its mean at sign-off and the flat skew to 20.8 ps at SS
and 20.5 ps at FF. It needed fewer hold buffers, and the routed partition
came to 55.92% utilization, under the 56% target, so it was not taken.
