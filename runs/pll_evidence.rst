PLL integration evidence and hand-off package (release databases of run R4)
===========================================================================

The specification asks us to show three things about the PLL at the top:
nothing but its own wiring lies in its 10 um keep-out, its supply pair
reaches only its own pins, straps and bumps, and its clock output has at
most 30 ps of transition at its first load. ``make pll-evidence`` measures
all three on the routed top and writes ``build/pll_evidence/*.rpt``. It was
run on the final database of run R4 (``build/ec_cluster/final.odb``, the
16_final stage after the top's ECO and post-route fix) with the top views
written from it (``build/ec_cluster/views/ec_cluster.v`` and its SPEF per
corner). Every check passed. The keep-out and supply tables below are R4's;
they are the same as R3's, which release 1.1 carried.

Keep-out
--------

The keep-out is the PLL outline (109.296, 9.990 to 139.296, 39.990 um)
grown by 10 um and cut at the die edge, which gives 99.296, 0.000 to
149.296, 49.990 um. A shape counts when it overlaps the box by more than its
edge. Signal shapes are routed wires, vias and port pins, and vias are
listed by their cut layer. From ``keepout.rpt``::

    layer    PLL signal   other signal   PLL supply   core supply
    M1                0              0            0             0
    M2                0              0            0             0
    M3                0              0            0             0
    M4                3              0            0             0
    M5               15              0            0             0
    M6                0              0            0             0
    M7                0              0           54             0
    V1                0              0            0             0
    V2                0              0            0             0
    V3                0              0            0             0
    V4                6              0            0             0
    V5                0              0            0             0
    V6                0              0           72             0
    total            24              0          126             0

    other signal nets in the keep-out: 0
    cells in the keep-out, the PLL aside: 0
    rows in the keep-out: 0

The 24 signal shapes belong to the PLL's 12 signal nets (its reference
clock's leaf net among them), which run north from its pins on M5 (15
shapes, with three M4 segments and six V4 vias). The
126 supply shapes are the M7 straps of each PLL rail at a 3.0 um pitch,
their port pins and the M6 to M7 vias onto the PLL's own M6 pins.

PLL supply
----------

``VDD_PLL`` and ``VSS_PLL`` were checked for their pins, for every shape
that touches a shape of the core supply (same layer, or a via landing on
it, edges included), for shapes outside the keep-out's placement blockage
(99.252, 0.000 to 149.310, 50.220 um) and against the feed points that
sign-off reads from ``signoff/ec_cluster.toml`` and its includes. From
``supply.rpt`` and ``results.rpt``::

    core supply: VDD, VSS, 61051 shapes, 5938 within 10.0 um of the keep-out

    net      pins              shapes   vias  outside contacts  own feed
    VDD_PLL  u_pll/VDD_PLL         67     36        0        0  4, 0 off
      feed point M7 122.296 24.99
      feed point M7 119.296 24.99
      feed point M7 116.296 24.99
      feed point M7 113.296 24.99
    VSS_PLL  u_pll/VSS_PLL         67     36        0        0  3, 0 off
      feed point M7 132.32 24.99
      feed point M7 129.32 24.99
      feed point M7 126.32 24.99

    PLL pins on a core supply: 0

Each rail has one pin, the PLL's own, and its feed points (four for
``VDD_PLL``, three for ``VSS_PLL``) lie on its own M7 straps. No core feed point lies on a PLL strap, and no PLL pin is on VDD or
VSS. The M7 straps end at 50.22 um, 0.23 um past the 10 um keep-out, on the
edge of its blockage, and touch no core shape there.

Clock transition at the first load
----------------------------------

The PLL clock (``pll_clk``) has two loads since the clock switch: the
PLL branch's clock gate (``u_clock_switch.u_pll_gate.u_icg``, ICGx1) and an
inverter that clocks the branch's falling-edge flops (``_13181_`` in R4). The top
netlist and SPEF of each corner were read with the kit's first-release
libraries of that corner, the partition's Liberty view and the PLL's own,
as the late stages read them. From ``transition_<corner>.rpt``:

======  ===========================  ================  ==========  ==========
corner  pin                          wire capacitance  rise (ps)   fall (ps)
======  ===========================  ================  ==========  ==========
SS      ``u_pll_gate.u_icg/CLK``     1.99 fF           13.90       13.24
SS      ``_13181_/A``                1.99 fF           13.90       13.24
TT      ``u_pll_gate.u_icg/CLK``     1.99 fF           10.54       10.06
FF      ``u_pll_gate.u_icg/CLK``     1.99 fF           9.19        8.92
======  ===========================  ================  ==========  ==========

The limit is 30 ps. The flat run of R4 reads 13.9 ps at SS and 9.2 ps at
FF (R3: 14.0 and 9.2 ps; R1: 14.6 and 9.5 ps). The three SPEF files are extracted with the same RC rules, so the wire
is the same at every corner and only the cells change.

Bad inputs
----------

``make pll-evidence-fault`` writes a scratch copy of the database in
``build/pll_evidence/fault/`` with the clock's inverter moved 5 um into the keep-out and
a core VDD shape on M7 laid across a VDD_PLL strap, and a copy of the SS
SPEF with the capacitance of ``pll_clk`` scaled by 40. Both runs exit
non-zero, each on its own checks::

    keep-out cells               1 cells _13181_                                   FAIL
    keep-out core supply         1 shapes                                          FAIL
    VDD_PLL core contact         2 contacts {VDD M7 at 133.024 44.990} {...}       FAIL
    SS transition at u_clock_switch.u_pll_gate.u_icg/CLK 133.40 ps, limit 30 ps    FAIL

The VDD shape counts twice because it touches both the strap and the port
pin drawn on it.

Hand-off package
----------------

``make handoff HANDOFF_RUN=R4`` collected 45 files (233 MB) into
``build/handoff/`` from a clean checkout at ``742f0c0``: GDS, LEF, Liberty
and SPEF at SS, TT and FF, the netlist and the constraint set of both
levels, the PLL's LEF, Liberty and model, the budget sections of the plan
(with the flat port-slack tables), the flat timing record and summaries of
R4, and the integration notes. (Release 1.1's package, from run R3, was
made the same way from a clean checkout at ``76fc420``.)
``MANIFEST.tsv`` lists each file with its source, run, commit and sha256;
no entry is marked ``-dirty`` or ``-modified``. (Release 1.0's package,
from run R1, was made from a checkout with uncommitted changes of other
work, so its build files carried ``904d3ab...-dirty``.)

Before the manifest, the top GDS is checked. From
``ec_cluster/gds_check.txt``::

    top cell                     ec_cluster                                            PASS
    ec_partition placements      4, expected 4                                         PASS
    ec_partition layout          246948 shapes, 173 child cells, bbox (0,0;351648,449280) PASS
    ec_pll abstract              0 shapes, 0 child cells                               PASS
    empty cells                  ec_pll, fakeram7_128x64, fakeram_256x64; 0 outside fakeram.*|ec_pll PASS

``make handoff-fault`` first gives the GDS check the partition's own
stream in place of the top's, which fails as it should::

    top cell                     ec_partition                                          FAIL
    ec_partition placements      0, expected 4                                         FAIL

It then points the PLL views at a folder that holds only an empty LEF, and
the package stops before copying anything::

    manifest: ec_pll/ec_pll.lef: build/handoff/fault/views/ec_pll.lef is empty
    manifest: ec_pll/ec_pll_ss.lib: build/handoff/fault/views/ec_pll_ss.lib is missing
    manifest: ec_pll/ec_pll_tt.lib: build/handoff/fault/views/ec_pll_tt.lib is missing
    manifest: ec_pll/ec_pll_ff.lib: build/handoff/fault/views/ec_pll_ff.lib is missing
    manifest: ec_pll/ec_pll_model.sv: build/handoff/fault/views/ec_pll_model.sv is missing
    manifest: 5 of 45 files not handed off

Not checked
-----------

The keep-out and supply checks read the database, not the GDS. The GDS is
streamed from that database's DEF, and its check above covers only which
cells it holds. The partitions' own layout is not in the top database, so
each partition counts by its outline, which lies outside the keep-out.
The package takes the flat timing record of the run that it names
(``runs/r4_clean_run.rst`` and ``runs/r4_worst_paths.rst`` for R4) and the
summaries then in ``build/flat``. A hand-off made while a flat run rewrites
``build/flat`` stops only where a file is still empty, so it should wait
for the run to end; R4's was made after its flat runs had ended.
