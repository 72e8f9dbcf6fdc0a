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

The floorplan figures below are derived from the first synthesis and are
filled in by the flow (see "Partition floorplan" and "Top floorplan").

Utilization is the area of all standard cells but fill and decap (taps,
clock tree and repair buffers included) over the core area less the macro
area, measured on the routed partition. The target is 56%, and the outline
is chosen to give 56 to 57%. Scan adds 11 to 13% to the synthesized area on
ASAP7, and the clock tree, repair and the SRAM hold buffers another 8 to 24%,
so the free area is sized from the synthesized area times 1.3.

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
