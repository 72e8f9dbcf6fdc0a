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
