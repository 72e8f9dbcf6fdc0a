I1: static IR drop of ec_cluster
================================

Run T4 left the top at 3.93% on VDD (27.5 mV) and 3.62% on VSS (25.3 mV)
against its 1.5% share. Bumps every 20 um had only brought that to 2.15% and
2.37%. Both worst points were partition instances (u_part2 on VDD, u_part0
on VSS), while the top's own cells sat at up to 17.6 mV.

Cause
-----

The solver does not spread a hardened block's current over its area. It
connects each partition at one node on every M6 supply pin, on the
partition's vertical centre line (x = 45.036 um in the west, 203.148 um in
the east), and draws the whole 38 mA of a rail there, about 1.8 mA a pin.
The T4 current map of u_part2 shows this on the VDD pin at y = 181.257 um::

    M6,187.7040,181.2570,M6,198.5040,181.2570,8.786e-04
    M6,198.5040,181.2570,M6,203.1480,181.2570,8.969e-04
    M6,198.5040,181.2570,M7,198.5040,181.2310,1.837e-05
    M6,203.1480,181.2570,M6,209.3040,181.2570,8.988e-04
    M6,209.3040,181.2570,M7,209.3040,181.2310,1.411e-05
    M6,220.1040,181.2570,M7,220.1040,181.2310,6.872e-04

The M7 straps at 198.5 and 209.3 um, next to the centre line, pass almost
nothing, because no bump fed them. With one feed point per bump, only every
third VDD strap was fed (x = 187.7 and 220.1 um here), so the current ran
15 to 17 um along a 0.288 um M6 pin (1.32 ohm/um). That is about 18 mV of the
27.5 mV. The V6 arrays and the M7 straps took the rest. The spine's lower
layers were not the limit.

The final database of T4 has no M7 signal wire over the partitions. All
3,494 um of the top's M7 routing (41 nets) lies in the spine, between
x = 91.2 and 159.0 um, so M7 over the partition columns is free for supply.

Fix
---

The M7 straps over each partition column are now 0.544 um pairs every
2.16 um (``PDN_PARTITION_M7_PITCH``), 40 pairs a column, full height through
the channels. Every crossing with a partition's M6 pin carries the same V6
array as before (2 x 3 cuts, cut pitch 0.34 x 0.08 um). The spine keeps its
pairs every 10.8 um for the top's routing, and its straps stay out of the
PLL keep-out. The PLL's own pairs are every 3.0 um instead of 6.0 um
(``PDN_PLL_M7_PITCH``). The partition is unchanged.

The feed points changed in two ways, and the bump pitch stays 30 um per
rail. Each bump pad is taken as 10 um wide and feeds every strap of its net
under it. The bumps now stand in columns that carry both rails, VDD and VSS
pads alternating every 15 um along a column, and the columns of each half
run from its partitions' centre lines, mirrored about the spine's axis. The
two halves leave 38 um between their innermost columns, so one more column
stands on the axis (x = 15.0, 45.0, 75.0, 105.0, 124.1, 143.1, 173.1, 203.1
and 233.1 um). The PLL keeps one bump per rail, 6 um either side of its
centre.

Note that the figures below rest on the solver's lumped model. With the
same grid and the columns shifted 7.5 um off the centre lines (run I1g), the
drop goes back to 1.71% and 1.81%. If the package cannot place the columns
on the partitions' centre lines, the partition's M6 pins must be widened,
which reruns the partition. We did not measure that case.

Candidates
----------

Each candidate grid was built by the grid script on the top's 5_tapcell
database, as the flow's 6_pdn stage does. Its supply wires and pins then
replaced those of the T4 final database, so the netlist, placement and power
(111 mW on each core rail) are those of T4. The feed points came from the
candidate's grid, and ``signoff run <copy of ec_cluster.toml> --only ir -j 4``
judged it, each run in a folder of its own. Run I1a repeats T4 through this
path and gives its figures exactly.

=====  ==================================  ======================================  =============  =============  =============  =============
run    grid                                feed points                             VDD            VSS            VDD_PLL        VSS_PLL
=====  ==================================  ======================================  =============  =============  =============  =============
I1a    T4                                  T4 (one a bump, nearest strap)          3.93% 27.5 mV  3.62% 25.3 mV  1.02% 7.12 mV  0.98% 6.89 mV
I1b    M7 pairs 2.16 um over partitions    T4 map, nearest strap                   3.45% 24.1 mV  3.04% 21.3 mV  1.02% 7.12 mV  0.98% 6.89 mV
I1c    as I1b                              T4 map, every strap under a 10 um pad   2.28% 16.0 mV  1.77% 12.4 mV  1.02% 7.12 mV  0.98% 6.89 mV
I1d    as I1b                              mirrored map, centre line between a     1.70% 11.9 mV  1.81% 12.7 mV  1.02% 7.12 mV  0.98% 6.89 mV
                                           VDD and a VSS column, 10 um pads
I1e    as I1b                              shared columns on the centre lines      0.78% 5.48 mV  0.62% 4.33 mV  1.02% 7.12 mV  0.98% 6.89 mV
I1f    I1b, PLL pairs every 3.0 um         as I1e, PLL pads over every strap       0.78% 5.48 mV  0.62% 4.33 mV  0.35% 2.46 mV  0.45% 3.12 mV
I1g    as I1f                              as I1f, columns 7.5 um off the lines    1.71% 11.9 mV  1.81% 12.7 mV  0.35% 2.46 mV  0.45% 3.12 mV
final  committed scripts                   committed ``ec_cluster.bumps.toml``     0.78% 5.48 mV  0.62% 4.33 mV  0.35% 2.46 mV  0.45% 3.12 mV
=====  ==================================  ======================================  =============  =============  =============  =============

The last row is the committed grid script run by ``make -f flow/level.mk
LEVEL=ec_cluster`` up to 6_pdn (4 threads), with the feed points written
from that database by ``flow/scripts/bumps.tcl``. It equals I1f shape for
shape. The worst points are u_part1 on VDD and u_part0 on VSS, and the top's
own cells are at most 3.7 mV (VDD) and 3.3 mV (VSS) off the supply.

Checks on the new grid
----------------------

The 6_pdn stage passes ``check_power_grid`` on VDD, VSS, VDD_PLL and
VSS_PLL, and pdngen gives no warning. The V6 arrays use the same three via
definitions as the T4 grid, so the cut pitch that DRC passed in T4 holds.
The flow then ran on to detailed placement (11_detail, 4 threads). Global
placement ended at a weighted congestion of 1.169 (1.173 on the T4 grid)
with the same warnings, and repair left 82.1 ps of worst slack at SS (62.4 ps
in T4's build). ``make check-targets-ec_cluster`` on that database, with
``CHECK_DATABASE.ec_cluster`` pointed at it, passes every target: no cell,
row or core supply shape in the keep-out, the PLL supply only on its own
straps, and its 4 VDD_PLL and 3 VSS_PLL feed points on them. The same check
on T4's 8_global with the new feed points fails the PLL feed points (4
points on no wire), as it should, since the PLL straps moved.

Not run
-------

Routing, DRC, LVS, timing and a full sign-off on the new grid were not run.
The IR figures above come from the T4 netlist and placement with the new
supply wires, which may overlap T4's own M7 routing in the spine, so they
stand until the top is rebuilt through routing and its sign-off repeats the
ir check. Until then, a sign-off of the T4 database with the committed feed
points will not match its grid. The partition's own share (0.316% in P3)
was not rerun, since the partition did not change.
