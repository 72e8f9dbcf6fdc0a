Crocodileclip-EC implementation plan
====================================

The cluster is built in two levels. ``ec_partition`` is hardened once and
placed four times, and ``ec_cluster`` places the four copies around a spine
that holds the shared logic and the PLL. This page gives the floorplan,
clocking and power of both levels and derives their main sizes and margins.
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

At the top, the partitions stand 8 um off the south and north edges, so
that the south-edge pins (264 stream pins and about 40 others) and the
north-edge reference pins can spread along those channels. The PLL and its
keep-out take the south end of the spine. The receive and output stations
sit just north of the south channel, the reference stations just south of
the north channel, and the selector and top ring node at mid-spine between
the partitions' middle pin groups.

The north pair's receive and canceled streams (132 bits per channel) cross
from the south edge past the PLL keep-out. They run in the channel between
the keep-out and the partitions on M3, M5 and M7, and each stream has one
station at each end, which the latency budget below allows.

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

=================================  ===============  ===========  ===============
instance                           macro            orientation  position
=================================  ===============  ===========  ===============
u_coef_store.g_bank[0].u_bank      fakeram_256x64   MY           53.406, 2.160
u_coef_store.g_bank[1].u_bank      fakeram_256x64   R0           78.138, 2.160
u_coef_store.g_bank[2].u_bank      fakeram_256x64   MY           53.406, 69.120
u_coef_store.g_bank[3].u_bank      fakeram_256x64   R0           78.138, 69.120
u_block_stats.u_stats              fakeram7_128x64  R0           78.138, 45.360
=================================  ===============  ===========  ===============

The 8 um channel of each pair lies between x = 70.126 and 78.138 um. Rows
stop 1.08 um short of a macro on every side, which leaves about 5.8 um of
rows in the channel for the bank registers and clears the short rows
between the statistics memory and the banks.
Soft blockages 6 um deep cover the two channel mouths where they open into
the middle band.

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

The top is sized from the partition abstract. Across, two partitions of
95.958 um, the 70.2 um spine and two core margins of 1.08 um give
264.276 um. Up, two partitions of 112.32 um, two edge channels of 8.64 um
and 4.32 um between the north and south partitions give 246.24 um. The edge
channel and the gap are whole multiples of 2.16 um, so the partitions' M4
pins land on the top's M4 tracks.

========  ===========  ===============================
instance  orientation  lower left corner (um)
========  ===========  ===============================
u_part0   MY           1.080, 8.640
u_part1   MY           1.080, 125.280
u_part2   R0           167.238, 125.280
u_part3   R0           167.238, 8.640
u_pll     R0           117.072, 9.990
========  ===========  ===============================

The PLL keep-out is the box from (107.028, 0) to (157.086, 50.22), at
least 10 um from the PLL on every side and widened onto the site and row
grid. It holds a hard placement blockage and no rows, and it is a voltage
area of its own, so that the core grid stays out and the PLL's
``VDD_PLL`` and ``VSS_PLL`` straps (five M7 pairs at a 6 um pitch over the
PLL's M6 pins) stay in. Core straps on M5 and M6 that pdngen still runs
through its margin are cut back to its edge. Signal routing is blocked
over the keep-out on M1 to M6, except above the PLL's pin edge on M2 to
M5 where its own nets reach it, and on M7 everywhere but on the PLL's
straps. The only core shape left on the box is the rail on its north edge,
which belongs to the row above and overlaps it by 9 nm.

The top pins sit on M5, spread evenly within their stretch of edge:

================================================  ====  ====================
group                                             pins  edge, x (um)
================================================  ====  ====================
channels 0 and 1 streams                          132   south, 2.4 to 98.8
clocks, resets, PLL reference, test               8     south, 99.5 to 104.7
ring and scan                                     46    south, 159.4 to 185.5
channels 2 and 3 streams                          132   south, 186.1 to 262.0
channels 0 and 1 reference, ``core_clk_north``    51    north, 3.3 to 132.2
channels 2 and 3 reference                        50    north, 135.4 to 261.0
================================================  ====  ====================

The top grid has the partition's rails and M5 and M6 straps in the spine
and channels, and 0.544 um M7 straps at a 10.8 um pitch over the whole die,
which join the partitions' M6 pins. The M7 pitch is a first value, to be
set with the bump pitch from the first IR analysis.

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

The core clock leaves the PLL northward into the bypass mux
(``ec_clock_mux``), which is placed just outside the keep-out as the PLL
output's first load, so that the PLL drives only a few microns of wire and
its transition stays under 30 ps. From the mux a trunk runs up the spine
axis. It taps off to the four partitions' ``core_clk`` pins and to the
top's own flops, which are balanced to the partitions' insertion delay as
the partition timing views give it. The SRAM clock pins are taken off the
macro tree and hung on the register tree, so the SRAMs are clocked with
their registers.

The forwarded clocks ``core_clk_south`` and ``core_clk_north`` are taken from
the trunk at the same depth as the station flops beside them, so they leave
the die within the port skew of the stations' clock.

``ring_clk`` and ``pll_ref_clk`` are small trees. ``pll_ref_clk`` reaches the PLL
reference pin only. In test modes ``test_clk`` replaces the core clock at the
mux, so the same trunk serves scan.

The trees are built by ``flow/scripts/cts.tcl`` from LVT buffers
(BUFx12f at the root, BUFx4f to BUFx12f below), with clock wires estimated
on M5 and routed on M4 to M6 (M7 at the top). Two details of the build are
worth knowing. The SRAMs and the forwarded clock ports are taken off the
builder before it runs and joined to the finished tree afterwards, the
SRAMs on the nearest register leaf and each forwarded port on a buffer of
its own fed from the net above the nearest leaf. At the top the tree is
built with the shift-mode constraints, where the core clock enters at
``test_clk``, because the builder's latency balancer fails on a clock whose
root is the PLL's output pin. Both modes share every net below the mux, so
the tree is the same. The routed partition has 250.7 ps of insertion and
41.3 ps of skew at SS, and the top's flops were balanced to the partitions'
views at about 627 ps (runs P3 and T2).

A routed level is finished by an ECO stage (``flow/scripts/eco.tcl``) on
extracted parasitics. In the partition it gives each SRAM a clock buffer of
its own above its leaf, because a leaf with an SRAM pin and its long wire
slowed the clock edge at every flop on it. It then repairs setup, and hold
with the scan inputs timed, and routes the level again.

Partition port budgets
----------------------

A partition is hardened once, so its port budgets must hold wherever it is
placed. The stations at the top are fixed: the receive and output stations
stand beside the keep-out just north of the south channel, the reference
stations just south of the north channel, and the selector and top ring
node at mid-spine. The partition pins face the spine, and since the west
pair is the east pair mirrored about the vertical axis, all four copies see
the same pin order from south to north. A budget therefore only has to
cover the longest wire between a station and the pin group it serves, over
the four copies.

The longest wires are these. The north pair's stream pins lie in the lower
third of a partition that starts 122 um up the die, so a receive or output
bit runs about 150 um along the spine from the south stations. The south
pair's reference pins are just as far from the north stations. The
selector ports sit in the middle third, at most 35 um across and 75 um
along the spine from mid-spine, about 110 um. The ring runs from partition
to partition along the spine, again at most about 150 um.

We count the wire at 0.85 ps/um (850 ps/mm). That is the delay of a line
repeated with BUFx6f every 80 to 100 um at SS, 0.63 V, 100 C, with the platform's
average signal RC (32 ohm/um, 0.17 fF/um), measured with OpenSTA on a
repeater chain. M5 and M7 are faster (0.62 and 0.50 ps/um), so the figure
is safe for the layers the streams use. A station is a scan flop (SDFHx2),
112 ps from clock to output and 29 ps of setup at SS. Both levels may place
a port register 30 ps from their mean clock arrival, so 60 ps of skew is
allowed between them, and 5% of on-chip variation is added to the outside
path.

For an input the station's clock-to-output lies outside the partition, and
for an output the station's setup does. For example, a receive bit of the
north pair needs 112 + 128 + 60 + 12 = 312 ps outside, and is given 400 ps.
The partition keeps the rest of the cycle less the 30 ps setup
uncertainty, here 570 ps, from the mean clock arrival to its input
register.

================================  ======  ======  ===========  =========  =========
port group                        wire    wire    outside      outside    partition
                                  um      ps      needs (ps)   budget     share (ps)
================================  ======  ======  ===========  =========  =========
rx_*, ref_* (in)                  150     128     312          400 ps     570
out_* (out)                       150     128     223          350 ps     620
sel_*, norm_grant (in)            110     94      276          350 ps     620
norm_req, norm_valid, norm_data   110     94      188          300 ps     670
ring_in_*, ring_out_* (ring_clk)  150     128     under 400    4 ns       5.97 ns
scan_in, scan_out (test modes)    250     213     under 500    4 ns       5.97 ns
================================  ======  ======  ===========  =========  =========

Every minimum delay is 0, so each level checks hold against a neighbour
with no delay at all. The test modes keep the functional budgets of the
stream and selector ports, timed on the 10 ns test clock. In the
functional mode the scan ports are not timed, because with ``scan_en`` low
no scan input reaches a flop.

The budgets stand in the partition's sign-off configuration as its port
limits, and in its constraints.

Power
-----

Each partition has M1 and M2 rails, M5 and M6 straps, and its supply pins
are its M6 straps. The M5 straps cross the SRAMs' M4 supply pins. The top
adds M7 straps over the whole die, which join the partitions' M6 pins and
feed the spine's own grid.

The estimate is about 30 mW per partition (6.5 mW of it in the memories at
1.5 mW per 256x64 and 0.5 mW per 128x64) and 10 mW at the top with the PLL's
2 mW, about 130 mW in all. That is about 2.2 W/mm2 over the die and 3 W/mm2
over a partition. The 2% static-drop budget per rail is shared, because the
drops of the two levels add: 0.5% inside a partition and 1.5% at the top.

Core bumps are modelled as VDD and VSS feed points on the M7 straps under
each bump pad. At this density a 50 um pitch per rail drops well over 1.5%,
so the plan is about 30 um per rail, set from the first grid analysis. The
bump pitch is an integration requirement and is stated in
:doc:`integration`.

The PLL has its own ``VDD_PLL`` and ``VSS_PLL`` from one dedicated bump each,
on its own M7 straps inside the keep-out. No core strap, rail or row enters
the keep-out.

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
