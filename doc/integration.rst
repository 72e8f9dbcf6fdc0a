Crocodileclip-EC integration notes
==================================

These notes are for the chip team that places two clusters in the node PHY.
They list what the cluster needs from its surroundings. The ports are in
:doc:`interface` and the floorplan in :doc:`plan`.

Clocks
------

The stream interfaces run on the cluster's own core clock, made by its PLL
from ``pll_ref_clk``. The neighbours must use the forwarded clocks:

* The receive FFT launches ``rx*`` from ``core_clk_south`` and the next block
  captures ``out*`` with it.
* The downstream reference path launches ``ref*`` from ``core_clk_north``.

The port budgets count from the mean clock arrival at the cluster's
registers, and the forwarded clock leaves its pin within the port skew of
that arrival. A neighbour that times its ports against the forwarded clock
therefore sees these budgets:

=========  =========================  ====================
ports      budget (outside the die)   clock
=========  =========================  ====================
rx*        input delay 400 ps         core_clk_south
ref*       input delay 500 ps         core_clk_north
out*       output delay 450 ps        core_clk_south
ring_in*   input delay 4 ns           ring_clk
ring_out*  output delay 4 ns          ring_clk
=========  =========================  ====================

``ring_clk``, ``pll_ref_clk`` and ``test_clk`` are 100 MHz and asynchronous
to each other. ``test_clk`` is used only with ``test_mode`` high.

Power
-----

Core supply comes from VDD and VSS bumps on the M7 straps. The grid is
designed for feed points under each bump pad at the bump pitch given in the
power section of :doc:`plan`, which the package must provide.

The PLL needs its own ``VDD_PLL`` and ``VSS_PLL`` from one dedicated bump
each, inside its keep-out at the south end of the spine. These must not be
joined to the core supply on the die.

Resets and start-up
-------------------

After ``rst_n`` rises the PLL starts with its default configuration
(100 MHz times 10), and the core domain leaves reset once lock has been
seen. Each partition then clears its memories in 256 core cycles and sets
its ready bit. Bursts that start before ready are dropped. The
configuration registers keep their values through a ring reset and through
the core soft reset.

To change the PLL configuration, set ``pll_control.pll_reset``, write
``pll_config``, then clear ``pll_reset``. Writes to ``pll_config`` with the PLL
running are ignored.

Flat timing
-----------

The sign-off times each level on its own, with the partition seen from the
top through its timing view. We also time the whole cluster flat, so that
paths across the partition boundary are timed on both levels' own cells and
wires at once. The run uses OpenSTA (``sta``) and takes one mode and one
corner per session.

Each session reads the following:

* the ASAP7 RVT, LVT and SLVT cell libraries of the corner, the two SRAM
  views (typical only) and the PLL view of the corner
* the final netlists of the partition and of the top, linked flat as
  ``ec_cluster`` with ``u_part0`` to ``u_part3`` as instances of the
  partition netlist
* the top's SPEF, and the partition's SPEF once for each instance under
  that instance's path
* the top's constraints for the mode (``SIGNOFF_MODE``), then
  ``constraints/ec_cluster_flat.sdc``

The top's constraints are read with the clock tree marked as built, so the
port budgets count from the mean clock arrival, and every clock is then
propagated. The second file carries what the partition's own constraints
apply inside a partition and the top's do not. It repeats, for each
instance, the bounded delay and the unchecked hold of the reset pins
(``rst_n``, ``ring_rst_n``, ``core_rst_n``) and of the crossings between
``ring_clk`` and the core domain's clock, both ways, to that partition's
registers, memories and clock gates. It also applies the 10% derate on
the SRAMs. The scan chain ends need nothing extra, because the
partition's scan pins are wired straight to the top's ports, whose
exceptions already cover them.

A session fails when it crashes, when a report is missing or when any
driver lacks parasitics. Timing misses are reported, and fail the session
only with ``FLAT_STRICT=1``.

===============================  ===========================================
check                            limit
===============================  ===========================================
parasitic annotation             every driver, with every load of its net
setup and hold                   worst slack, total negative slack and the
                                 count of violating endpoints, all at least 0
recovery and removal             worst slack at the asynchronous pins, at
                                 least 0 (the reset paths under
                                 ``set_max_delay`` are included)
worst path of each kind          slack at least 0, for setup and hold
port register skew, per clock    every port register within 5% of the
                                 period or 30 ps of the mean arrival,
                                 whichever is tighter
clock arrival, per clock         every register that the clock reaches has
                                 an arrival, so none is left untimed
PLL transition                   at most 30 ps at each load of the
                                 ``u_pll/clk_out`` net
===============================  ===========================================

The kinds of path are inside each partition, top only, partition to top,
top to partition, partition to partition, port to register and register
to port. Each kind must have at least one timed path. For example, the
ring runs from ``u_part0`` to ``u_part1`` directly, so partition to
partition is never empty.

A port register launches or captures a timed path of a top port, or holds
the partition side of a stream pin (``rx_*``, ``ref_*``, ``out_*``) of a
partition. Its arrival is taken midway between its early and late clock
arrival. The mean is taken over every register of the clock in the flat
design, SRAMs and the PLL left out. This is the sign-off's rule for one
level, applied here across both, so a top station and the partition
register that it feeds are held to the same mean.

Running it
~~~~~~~~~~

``make -f flow/flat.mk flat`` runs the modes ``func``, ``shift`` and
``capture`` at SS and FF (``FLAT_MODES`` and ``FLAT_CORNERS`` change that,
and TT can be added). Reports go to ``build/flat/<mode>_<corner>/`` and one
line per session to ``build/flat/summary.txt``. A session takes four to seven
minutes with four threads and about 2.3 GB of memory. The inputs default to the
final views in ``build/<level>/views/`` and are set by
``FLAT_PARTITION_NETLIST``, ``FLAT_TOP_NETLIST``,
``FLAT_PARTITION_SPEF_<CORNER>`` and ``FLAT_TOP_SPEF_<CORNER>``.

``make -f flow/flat.mk flat-fault`` shows that the run fails. With the SPEF
of ``u_part3`` left out, the session must fail on annotation. With the
core clock cut from 1000 to 900 ps in a copy of the constraints, the worst
setup slack in ``func`` at SS must drop by at least 90 ps against a
reference session on the same inputs.

Limits
~~~~~~

The figures of a run stay in its reports and are not copied here,
because the views change with every ECO. The script was first developed
on netlists written from the placed databases of both levels, with
parasitics estimated from placement and ideal clocks. Before the clock
tree the skew and insertion figures mean nothing, so ``FLAT_CLOCKS=ideal``
reports the port register skew as not measured and fails the session.

ASAP7 has one set of RC rules, so the SPEF differs between corners only if
extraction is run per corner. The SRAMs have a typical view only, so every
path through an SRAM is an estimate under the 10% derate. The mean arrival
that the top's constraints measure for the port budgets takes in the SRAM
and PLL clock pins in ``sta``, which the sign-off leaves out in OpenROAD,
so the reference register can differ slightly from the sign-off's. The run
has no signal integrity or crosstalk analysis.
