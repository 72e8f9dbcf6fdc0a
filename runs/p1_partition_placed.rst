P1: ec_partition placed
=======================

``make place-ec_partition`` (8 threads, about 4.4 minutes, 0.87 GB) on the
K = 16 RTL, commit ``08148eb``. A clean checkout at 4 threads in the CI
recipe gave the same report. From ``build/ec_partition/reports/placed_summary.rpt``::

    worst slack        15.2 ps
    total neg. slack   0.0 ps
    cells (no taps)    24076
    cell area          3357.4 um2
    core               1.08 1.08 94.878 111.24
    macro area         3170.1 um2
    utilisation        46.87%
    Vt mix             RVT 20179 LVT 1386 SLVT 2517 (SLVT 10.5%)

The worst path runs from the tap's reference register to the update's
first partial products (24 stages, 914.9 ps of arrival). The tap's stage 4
to 5 and the update multiply have the least room, so they are the first
to watch once the clock tree and parasitics come in.

The target check measured 46.87% utilization. It had first been given a
placed window of 50 to 57%, which it failed. That window had no derivation:
the plan expects 8 to 24% of growth from placement to routing, so a placed
partition must lie between 56/1.24 and 57/1.08, 45 to 53%, to reach the
routed target. The window was corrected, and 46.87% passes it. The routed
figure, which the target is about, is still to be measured. Every other
floorplan and scan target passed (three chains of 1,442, 1,442 and 189
flops, banks MY and R0 across an 8.012 um channel, pins in their thirds).

``signoff --early`` on the same database: lock, placement (taps),
constrained, exceptions and sdc pass, SIGNOFF PARTIAL.

The scan shift simulation of this netlist then found that the stitch stage
left each scan output's old buffer and tie on a net still named after the
port, which a written netlist shows as a second driver on ``scan_out``. The
stitch stage now removes that dead cone (six cells), and the figures above
are from the rerun: slack unchanged, 24,076 cells. All three chains shift
a pattern end to end (1,442, 1,442 and 189 flops), and a chain cut in a bad
copy fails.
