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
straps (five M7 pairs at a 6 um pitch over the PLL's M6 pins) stay in. Core
straps on M5 and M6 that pdngen still runs through its margin are cut back
to its edge. Signal routing is blocked over the keep-out on M1 to M6,
except above the PLL's pin edge on M2 to M5 where its own nets reach it,
and on M7 everywhere but on the PLL's straps. The only core shape left on
the box is the rail on its north edge, which belongs to the row above and
overlaps it by 9 nm.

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

The top grid has the partition's rails and M5 and M6 straps in the spine
and channels, and 0.544 um M7 straps at a 10.8 um pitch over the whole die,
which join the partitions' M6 pins. The bump feed points are described
under Power.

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

The core clock leaves the PLL northward through a glitch-free switch
(``ec_clock_switch``) into the bypass mux (``ec_clock_mux``). Both are
placed just outside the keep-out, so that the PLL drives only a few
microns of wire to its first load, the switch's PLL-side clock gate, and
its transition stays under 30 ps. From the mux a trunk runs up the spine
axis. It taps off to the four partitions' ``core_clk`` pins and to the
top's own flops, which are balanced to the partitions' insertion delay as
the partition timing views give it. The SRAM clock pins are taken off the
macro tree and hung on the register tree, so the SRAMs are clocked with
their registers.

The switch passes ``pll_ref_clk`` until the PLL reports lock and the PLL
output after it, and it goes back to the reference when lock drops or the
PLL reset rises, so the core domain always has a clock while it is held in
reset. In the functional mode the reference gate's clock arc is disabled,
because the reference reaches the core only while the core is in reset.
The switch came after runs P3, T4 and F1, so their figures are of the
design without it, where the mux was the PLL output's first load (8.7 ps
of transition at SS in F1).

The forwarded clocks ``core_clk_south`` and ``core_clk_north`` are taken from
the trunk at the same depth as the station flops beside them, so they
leave the die close to the stations' clock. The stream budgets of the top
are stated at these pins, so whatever skew remains between a forwarded
pin and the stations is closed inside the cluster.

``ring_clk`` and ``pll_ref_clk`` are small trees. ``pll_ref_clk`` reaches the PLL
reference pin and the clock switch. In test modes ``test_clk`` replaces the
core clock at the mux, so the same trunk serves scan.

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
the 60 ps allowed. The common mean of both levels is still missed (48.3 ps
against 30 ps), which is an open item.

Flat slack on the partition ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat run times the port paths of each partition instance across both
levels, on both levels' own cells and wires. The tables give the worst
slack of each instance's port paths in ps, setup at SS and hold at FF, in
the functional mode for the core and ring ports and in capture for the
scan ports, where every scan input is timed. The figures come from
``build/flat/<mode>_<corner>/paths_*.rpt`` of run F1, which list the three
worst endpoints of each kind of path for each clock. A port group of an
instance that has no path among them is given as a bound (≥), the slack
of the third path of its kind and clock. These tables are from run F1, on
the views of runs P3 and T4, and are to be refreshed from the release
databases.

Setup at SS:

=============================  =======  ==========  ==========  ==========  ==========
ports                          budget   u_part0     u_part1     u_part2     u_part3
=============================  =======  ==========  ==========  ==========  ==========
``rx_*``                       400 ps   ≥ 144.7     ≥ 144.7     141.6       ≥ 144.7
``ref_*``                      400 ps   ≥ 144.7     ≥ 144.7     ≥ 144.7     ≥ 144.7
``sel_*``, ``norm_grant``      350 ps   ≥ 144.7     ≥ 144.7     ≥ 144.7     ≥ 144.7
``out_*``                      350 ps   ≥ 421.2     381.8       421.2       ≥ 421.2
``norm_*``                     300 ps   ≥ 421.2     ≥ 421.2     ≥ 421.2     419.0
``ring_in_*``                  4 ns     9,585.4     9,406.0     9,522.9     9,380.2
``ring_out_*``                 4 ns     9,406.0     9,522.9     9,380.2     9,636.8
``scan_in``                    4 ns     ≥ 5,508.9   5,382.5     5,508.9     ≥ 5,508.9
``scan_out``                   4 ns     ≥ 5,518.8   5,518.8     5,455.4     ≥ 5,518.8
=============================  =======  ==========  ==========  ==========  ==========

The ring runs from the top to ``u_part0``, through the partitions in
order and from ``u_part3`` back to the top, so a partition's
``ring_out_*`` path is its successor's ``ring_in_*`` path.

Hold at FF:

=============================  ========  ========  ========  ========
ports                          u_part0   u_part1   u_part2   u_part3
=============================  ========  ========  ========  ========
``rx_*``, ``ref_*``            ≥ 28.9    ≥ 28.9    ≥ 28.9    ≥ 28.9
``sel_*``                      ≥ 28.9    ≥ 28.9    ≥ 28.9    21.1
``norm_grant``                 ≥ 28.9    ≥ 28.9    ≥ 28.9    18.5
``out_*``                      ≥ 64.8    59.6      ≥ 64.8    ≥ 64.8
``norm_*``                     ≥ 64.8    64.2      ≥ 64.8    ≥ 64.8
``ring_in_*``                  59.9      175.8     127.3     160.4
``ring_out_*``                 175.8     127.3     160.4     33.4
``scan_in``                    ≥ 26.7    ≥ 26.7    ≥ 26.7    ≥ 26.7
``scan_out``                   ≥ 61.3    ≥ 61.3    ≥ 61.3    ≥ 61.3
=============================  ========  ========  ========  ========

The worst setup paths also show how much of each budget the top takes,
counted as the sign-off counts it: for an input, from the mean clock
arrival (425.1 ps at func SS) to the data leaving the last top cell before
the pin, and for an output, from the data leaving the partition to the
capture register's required time, taken back to the mean arrival. The
receive valid of ``u_part2``, which feeds the bank hold gates, uses 315.5 ps
of its 400 ps. The canceled bit ``out_data[14]`` of ``u_part1`` uses
236.2 ps of 350 ps, although its unrepeated wire to the south station
arrives with 452 ps of slew, which is the open slew item of the top. The
norm bit of ``u_part3`` uses 297.1 ps of 300 ps, as above.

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
What they ask of the chip is given in :doc:`integration`. Runs T4 and F1
still timed the streams from the mean arrival, where the top had at least
55.9 ps of setup slack at SS (``ref3_data[11]``) and 29.7 ps of hold at FF
(``ref1_data[16]``) on its port paths in the functional mode. No run has
timed them against the forwarded pins yet.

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

The routed levels measured 26.8 mW per partition (run P3) and 112.9 mW for
the cluster (run T4), 2 mW of it in the PLL, in the bench's workload at TT.
That is 2.7 W/mm2 over a partition and 1.85 W/mm2 over the die.

Core bumps are modelled as VDD and VSS feed points on the M7 straps under
each bump pad. At this density a 50 um pitch per rail drops well over 1.5%,
so the feed points stand 30 um apart per rail, on two square grids with
the VSS grid offset by 15 um both ways and none within 5 um of the PLL
keep-out (``make bumps`` writes them into
``signoff/ec_cluster.bumps.toml``). The bump pitch is an integration
requirement and is stated in :doc:`integration`.

====================================  ==========  ==========  ======
static drop                           VDD         VSS         run
====================================  ==========  ==========  ======
partition, limit 0.5%                 0.32%       0.23%       P3
top, limit 1.5%                       3.93%       3.62%       T4
top with bumps at 20 um               2.15%       2.37%       T3
PLL pair (``VDD_PLL``, ``VSS_PLL``)   1.02%       0.98%       T4
====================================  ==========  ==========  ======

The partition meets its share, but the top does not, even with bumps
20 um apart. Its worst points lie over the partitions, where each
partition's current enters its M6 pins from the top's M7 straps, 0.544 um
wide and 10.8 um apart. The next step is an M8 and M9 mesh over the
partitions, which has not been tried. This is open.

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
derate on the SRAMs. Every clock is propagated.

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
signal integrity or crosstalk analysis. Its results stand in the run
records (run F1 and later).
