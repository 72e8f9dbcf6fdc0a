Design review
=============

The plan was reviewed twice against the requirements before the RTL was
written. Each finding below gives the failing case, its severity, the fix
(or the reason for none) and the testbench run or flow run that covers it.
Run names are those of :doc:`verification`.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Bin 0's coefficient read was issued while bin 0 was still in the top's
       station, and the SRAM's read data lasts one cycle, so bins 0 and 1 of
       every symbol took X or stale coefficients.
     - high
     - The read address comes from the partition's input register, the
       bank output register follows at edge 3, and latency is 8 cycles.
     - every vector run checks bins 0 and 1 of every burst, including the
       first after reset
   * - O2
     - With the power filter starting from zero after the sweep, the step
       shift was three bits short and the first updates diverged.
     - medium
     - Fast attack on the reference level, and the per-bin exponent in the
       shift, so the effective step is below 2^-mu_shift.
     - converge; model convergence study
   * - O3
     - The norm readout met block 127's statistics write on the single port.
     - medium
     - ``norm_req`` rises only after block 127's write, the burst's own
       accesses win the port, and the selector counts valid beats.
     - late (four channels ending together, one alone)
   * - E1
     - A burst one idle cycle after the previous one shared the statistics
       port with the norm readout.
     - high
     - As O3. The readout skips the burst's cycles with ``norm_valid`` low.
     - short
   * - E2
     - A short burst followed at once by another gave stale reads and lost
       updates on word 0 and block 0.
     - medium
     - A short burst drops its own coefficient and statistics writes that
       would land after its end is seen.
     - short
   * - E3
     - In test modes the PLL, lock and soft reset still drove the core reset,
       so capture tested almost nothing.
     - high
     - With ``test_mode`` high the PLL reset is held, lock is taken as high,
       the soft reset is masked and both domains take ``rst_n`` through the
       synchronizers' bypass.
     - scan_mode, PLL model assertion in every run; scan shift and capture
       simulations on the netlist
   * - E4
     - A lone ring reset cleared one toggle of the configuration handshake
       and repeated the last write.
     - medium
     - Toggles, their synchronizers, held data and the configuration
       registers take ``rst_n`` only.
     - config_transfer (ring reset and soft reset at every cycle of a transfer)
   * - E5
     - A burst could start while its selection was still arriving and adapt
       on a partial mask.
     - medium
     - ``sel_last`` completes the next mask, and a burst start swaps only a
       complete one. A late selection is counted.
     - late (idle gap swept across the service time)
   * - B1
     - Static IR at the top could not meet its share with one feed point per
       50 um bump.
     - high
     - Feed points on the straps under each bump pad at about 30 um per
       rail, and the budget split 0.5% in a partition, 1.5% at the top.
     - sign-off ir at both levels
   * - B2
     - The partition's growth from scan, tree and repair was underestimated,
       so 56% utilization would be missed.
     - medium
     - Free area sized from synthesized area times 1.3, with utilization
       defined on the routed partition.
     - floorplan check in CI on the placed partition, and on the routed one
   * - B3
     - The limit key ``cells`` is twice the estimate, so the sign-off size
       bar does not hold the estimate itself.
     - medium
     - None. The key stays at twice the estimate because synthesis settings
       alone move the count by half. Our own count at the first synthesis
       holds the estimate.
     - cell count at the first synthesis, in the README

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A block's stored level lags a rise in reference power by one symbol,
       so a jump from ``|r| = 16`` to ``|r| = 1024`` made one symbol's step 512
       times the error and wrecked the coefficients.
     - high
     - The shift uses the larger of the block exponent and the bin's own
       exponent, so the step stays below one in the symbol of the rise.
     - converge (power step); model self-test
   * - R2
     - The stream ports had no clock at the boundary, so a neighbour could
       not launch or capture them at a defined phase.
     - high
     - Forwarded clocks ``core_clk_south`` and ``core_clk_north`` from the
       balanced tree, which the neighbours use.
     - sign-off timing of the forwarded clocks (after the clock tree)
   * - R3
     - A partition had no core-only reset, so soft reset or loss of lock
       either cleared its configuration and stopped its ring node, or left it
       running on an unlocked clock.
     - high
     - Partition input ``core_rst_n`` from the top, resetting only the
       datapath and starting the sweep.
     - reset_traffic, pll_lock and resets (soft reset and loss of lock with
       configuration read back)
   * - R4
     - The bound follows the uncanceled echo, so a block waiting for
       rotation could raise its own bound above its error and never adapt.
     - medium
     - Configured ``bound_ceiling``.
     - config (echo change in an unselected block)
   * - R5
     - At an idle gap of 12 cycles, block 127's statistics write met the
       next burst's block 0 read on the single port.
     - high
     - A one-word holding register on the statistics memory. The read takes
       the cycle and the write follows.
     - short (every gap from 1 to 32)
   * - R6
     - After a late selection, the next selection merged into the old next
       mask, and a burst could swap in a half-filled mix.
     - medium
     - The first beat of each selection clears the next mask and its
       complete flag. A complete selection is swapped in at a burst start
       or in any cycle without a beat, so none is cleared unused. The order
       against a burst start is specified.
     - late

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - With no bound ceiling at reset (0xFFFF), the error floor follows the
       uncanceled echo within a few symbols, so adaptation from cleared
       memories stalls after under 1 dB.
     - high
     - Reset values ``bound_ceiling = 256`` and ``mu_shift = 1``.
     - model convergence study (run M1); converge
   * - I2
     - The core clock stops while the PLL is in reset, so an output station
       keeps a stale valid bit and shows it on the first forwarded edge after
       the restart.
     - medium
     - ``out*_valid`` was gated until the PLL had restarted. The core clock
       no longer stops, and the gate is now the core reset (C2).
     - pll_lock
   * - I3
     - With the core clock stopped, a configuration write's handshake cannot
       finish, so a second write five ring cycles later overruns.
     - low
     - The core clock now runs on the reference while the PLL is in
       reset, so the handshake finishes at that rate. The interface
       document gives the write spacing, and ``status.write_overrun``
       reports a write that comes sooner.
     - pll_lock (write spacing at every reference phase)

Clock switch and core reset
---------------------------

Gate-level simulation from random start states showed core flops keeping
their power-up values, because the core was held in reset while the PLL
stopped its clock and its resets were gates of several registers. The core
clock now comes from a glitch-free switch that runs the core on the
reference until lock, and only ``rst_n`` asserts the core reset
asynchronously. That change was reviewed in two rounds before it landed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A PLL reset from the ring bit or from ``rst_n`` forced the PLL output
       low during a high phase, so the core and forwarded clocks carried a
       pulse of 0 to 450 ps, followed by two reference edges with the core
       out of reset.
     - high
     - A ring stop raises the PLL reset pin only once the switch has handed
       the core back to the reference. ``rst_n`` still resets the PLL at
       once, and the specification requires the neighbours to share it.
     - pll_lock (phase and period checks on the forwarded clock)
   * - C2
     - Without the out-valid gate, the neighbour captured a stale
       ``out*_valid`` at the first forwarded edge while ``rst_n`` was low.
     - medium
     - ``out*_valid`` is held low while the top's core reset is asserted.
     - pll_lock, resets (outputs checked at every edge in reset)
   * - C3
     - The four-state simulation's soft and lock fault copies no longer
       matched the RTL, so ``make xsim-fault`` stopped.
     - high
     - New edits on the run request.
     - ``make xsim-fault``
   * - C4
     - The soft reset, the PLL reset and the PLL branch's state entered one
       synchronizer stage, and an 80 ps skew between two bits of one
       ``pll_control`` write released the core at a reference edge.
     - low
     - The soft reset has its own synchronizer, and the run request is one
       register on the reference.
     - resets, reset_minimum
   * - C5
     - A lock drop of 10 ns or less left the core out of reset, and drops of
       3 to 20 ns opened both gates at once.
     - low
     - A state machine hands the clock over, and a lock loss must complete
       its return to the reference before the PLL branch can open again.
     - switch review bench; pll_lock
   * - C6
     - The crossing declarations still named the removed lock synchronizer
       and did not list the switch's own synchronizers.
     - medium
     - Declarations rewritten from the crossing check on the routed top.
     - sign-off crossings
   * - C7
     - The reason given for cutting the reference gate's clock arc in func
       was wrong, since the configuration registers run on the reference
       before lock.
     - low
     - Reason rewritten, with the bench's pulse and period checks as its
       proof.
     - pll_lock
   * - C8
     - The specification, plan and integration notes contradicted the
       change.
     - low
     - Documents updated.
     - none (documents)

Lock term of the PLL gate
-------------------------

Gate-level simulation from random start states then showed the PLL branch
passing pulses together with the reference gate when the PLL started after
``rst_n``, because the branch's flops power up at random and are cleared
only by an edge of the PLL reset pin, which is high from time zero. The
PLL branch's gate was given ``pll_lock`` as a second enable term. That
change was reviewed after it landed, with an Icarus bench of the switch,
the clock gate and the PLL model in three versions (before the change, the
change, and the fix proposed under F1), over 240 power-ups, 308 ``rst_n``
pulses, 308 ring stops and 560 lock drops. F1 to F3 are now fixed in the
RTL, the crossing declarations and the constraints' reasons. Run R1 was
made before the fix and still carries the lock term; run R2 is the first
build with the qualifier, and its sign-off ran the gate-level simulations
and the crossing check on it. That crossing check found F5. Run R3, release
1.1, is the first released build with the qualifier; its sign-off ran the
same checks at both levels, and they passed. Run R4, release 1.2, is a
clean rebuild with the same RTL, and its sign-off passed them too, as
did those of runs R5 and R6 (release 1.3), whose databases are R4's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Lock is launched on the reference and now reaches the PLL gate's
       latch at any phase of the PLL clock. With multiplier 3, lock fell
       93 ps before a PLL rising edge, inside the gate's enable setup at SS
       (57 to 99 ps), so the core and forwarded clocks can carry a short
       pulse before the core reset acts. This happened in 33 of 560 lock
       drops, and in none before the change.
     - medium
     - Lock is out of the enable. A flop on the reference's falling edge
       (``pll_allowed``) takes its place. It is cleared while the PLL reset
       pin is high and set where the reference gate closes for a hand-over,
       so it changes only while the branch's enable is low or the PLL
       output is held low. The review bench, run again with the RTL,
       passed 1,416 of 1,416 runs (no short phase, no window hit, both
       gates never open together, every run back on the PLL), and the
       unchanged switch had 33 window hits in its 560 lock drops.
     - pll_lock (lock drops at 25 phases of the PLL clock, 40 ps apart,
       with the window check, which fails 2 of 25 drops on the switch with
       the lock term); review bench
   * - F2
     - The crossing reason for ``u_pll.lock`` into the PLL gate said that
       lock rises only after the state machine has seen it. Lock rose
       again with the branch still enabled in 70 of 112 one-cycle drops.
     - low
     - The entry now runs from ``u_clock_switch.pll_allowed`` to the PLL
       gate, with the reason that the qualifier rises only while the
       branch's flops hold the enable low and falls only after the PLL
       reset pin has held the output low.
     - pll_lock (lock drops); sign-off crossings (R2)
   * - F3
     - In func, lock into the gate's enable falls under the reference to
       core bound of 1 ns with no hold check, whose written reason covers
       only the switch's synchronizers.
     - low
     - The path now starts at the qualifier. The exception's reason says
       that the qualifier changes only while the branch's enable is low or
       the PLL output is held low, so the gate's setup and hold do not
       apply. The bound itself is unchanged.
     - pll_lock (lock drops)
   * - F4
     - The specification still said that the PLL branch opens and closes
       only through its two flops on the PLL clock.
     - low
     - The clocks section now describes the lock term and F1.
     - none (documents)
   * - F5
     - Found by the crossings check of run R2, the first build with the
       qualifier: its clear is the PLL reset pin, ``!rst_n || test_mode ||
       pll_hold``, so the qualifier samples ``rst_n`` on the reference with
       no synchronizer, and a fall of ``rst_n`` at a reference edge can
       leave it metastable.
     - low
     - Accepted with a crossing entry and its reason, not changed in the
       RTL. While the pin is high the PLL output is held low, so the gate's
       latch has no clock edge to pass, and the branch's active term, the
       only other load, is forced low ahead of the selected synchronizer.
       ``rst_n`` stays low for at least three reference edges, each of
       which clears the qualifier again, and after its rise the qualifier
       stays low until the PLL has locked, at least 32 reference cycles
       later. A structural alternative, a clear from ``pll_hold`` and a
       reset synchronizer of ``rst_n`` and ``test_mode`` on the reference,
       was not built.
     - sign-off crossings (the entry's reason is listed there, not
       proven); the review bench's 308 ``rst_n`` pulses (RTL, which
       models no metastability)

Simulation of the partition at the top
--------------------------------------

The top's gate-level simulation first ran the partition from its RTL. Its
reset synchronizers are RTL flip-flops whose asynchronous reset is low from
time zero, which Verilator takes as no edge, so they kept their random start
value up to the first core edge, and the coefficient store's assertion
fired on that edge from three of four starts. A hardened block is simulated
at the top from its own final netlist, where the cells are cleared at power
on, and the top's sign-off configuration now gives that netlist as the
partition's model. The synthesized top then passed 12 of 12 runs from all
four starts, and R1's top 24 of 24 on both netlists. The partition's RTL
model at the top remains a known weakness of the RTL bench from random
start states.

Run R7 met the same fault in the partition's own final netlist, where the
cells are not always cleared either: from one of four starts
``ring_out_valid`` was high at the first ring check, as it is when the ring
reset synchronizer comes up released. The bench now starts both resets high and drops them
1 ps into each run, so every asynchronous clear acts at once, as a low
reset does in silicon (``runs/r8_clean_run.rst``). The partition's RTL
model at the top was not simulated again with that bench.

