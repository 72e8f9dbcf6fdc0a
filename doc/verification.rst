Verification
============

The cluster is checked at its ports by one self-checking testbench,
``tb/ec_cluster_tb.sv`` (module ``ec_cluster_tb``). It was written from
:doc:`specification` and :doc:`interface`, not from the RTL. It instantiates
``ec_cluster`` once as ``dut`` with its default parameters and drives it only
through its ports. Bit-exact expected outputs come from the reference model
in ``model/``, which turns each case file in ``tests/cases/`` into vectors
under ``build/vectors/<case>/``. The runs that need no vectors check the
resets, the ring and the PLL control against rules that follow from the
specification alone.

A run is chosen with ``+test=NAME``. It passes when its last line is
``BENCH PASS``. Any mismatch prints a line starting with ``error:`` and the
run ends with ``BENCH FAIL``. Lines starting with ``note:`` mark the phases
of the longer runs. Every run has a watchdog of 400 us of
simulated time, and every wait for lock or ready has its own limit.

How the testbench drives the cluster
------------------------------------

The bench drives ``pll_ref_clk`` and ``ring_clk`` at 10 ns. The ring clock
starts 3.7 ns after the reference, so its edges never line up with the
reference or with the core clock. ``test_clk`` runs only in the test-mode
run and is held low otherwise. The ``+period_ns`` argument that the sign-off
tool appends sets the ring clock period.

The core clock is made by the PLL inside the cluster, so the streams are
timed on ``core_clk_south``, as a receive FFT would time them. Inputs change
0.1 ns after its rising edge. Outputs are sampled half a cycle after the
edge that launched them, which is the value the next block captures at the
following rising edge. Core cycle c is the cycle that begins with the c-th
rising edge. A bin at the receive pins in cycle c must be at the output pins
in cycle c + 8. Ring bytes change 1 ns after a ``ring_clk`` edge and are
sampled the same way, and a packet whose byte 0 is at ``ring_in`` in ring
cycle r must have byte 0 at ``ring_out`` in ring cycle r + 11.

Reset inputs change 2 ns after a ``ring_clk`` edge. If a ring-domain reset
rises in ring cycle R, the first ring cycle after it ends is R + 2, because
the synchronizer releases two edges after its input rises. A core reset
that ends is followed by at least the 256-cycle sweep. The bench polls
``status.ready`` of hops 1 to 4 only 40 ring cycles after it releases a core
reset, so that a ready bit copied before the reset cannot be taken for the
new one.

Checks in every run
-------------------

Every beat that the bench drives is recorded with its cycle, its burst and
its bin, and is classed from what the bench knows about the resets:

===================  ======================================================
class                when
===================  ======================================================
must leave           the partitions were seen ready and no reset is under way
may be dropped       a reset is starting, or a core reset has ended and ready
                     has not been read back yet
must be dropped      the core domain is known to be in reset, or the sweep
                     cannot be over yet
===================  ======================================================

A burst keeps the worst class of any of its beats, so a burst that started
before ready stays dropped to its end. The rules below then hold in every
run.

* Every out beat has a receive beat exactly 8 cycles before it, and that
  beat is not one that must be dropped.
* In the vector runs every out beat equals the next word of its channel's
  ``expectN.hex``, and the count of out beats equals the header's count.
* In the other runs the coefficient memories are cleared and adaptation is
  off (or the reference data is zero), so every canceled bin must equal its
  receive bin.
* A burst leaves from bin 0 on, without holes.
* No beat that must leave is missing. ``out*_valid`` is low while the core
  domain is in reset and during the sweep.
* Every ring packet comes back with the hop counted down by five, the done
  bit set for hops 0 to 4, the address unchanged and, for a write, the data
  unchanged. No packet appears that was not sent, none is cut short except
  by a ring-domain reset, and ``ring_out_valid`` stays low while the ring
  domain is in reset.
* ``core_clk_north`` is high with every rising edge of ``core_clk_south``.
* The PLL model's own assertion, that its configuration pins change only
  while its reset pin is asserted, is active in every run.

Runs
----

There are twelve runs. The first seven play the model's cases, and the
other five are the bench's own.

The vector runs start with a full reset, wait for every partition to be
ready and then 16 more core cycles, and play ``drive.hex`` from cycle 0.
Ring operations start at their drive cycle or later, one at a time. A full
or soft reset event pauses the drive until the partitions are ready again,
and the drive resumes at the cycle of the following resume event.

================  ==========================================================  ==================
run               what it does                                                covers
================  ==========================================================  ==================
workload          sustained staggered full bursts on all four channels,       O1, throughput and
                  prints ``FIGURE latency_cycles`` and                        latency figures,
                  ``FIGURE burst_cycles``                                     power activity
converge          convergence from cleared memories, and a reference step     O1, O2, R1
                  from ``|r| = 16`` to 1024 in two blocks and in a channel
gaps              back-to-back full bursts with one idle cycle, then every    O1, E1, R5
                  gap from 1 to 32 cycles, including 4 and 12
short             short bursts of 1 to 30 beats each followed by one idle     O1, E2
                  cycle, a long burst, and valid mismatches
late              idle gap swept across the service time of the partition     O1, O3, E5, R6
                  served last, then one channel alone
config            register reset values, writes between symbols, counters,    R4
                  and a block that only rotation selects
resets            a ring reset in mid-burst, a soft reset and a full reset    O1 after each
                  between bursts, each followed by traffic                    reset, O2, R3
reset_traffic     each reset alone in mid-traffic, with a beat and a ring     R3, resets at the
                  packet in the first cycle after it ends                     ports
reset_minimum     30 ns resets alone, together and overlapping from a random  resets at their
                  state, the shortest soft reset, register reset values,      minimum length
                  burst and mismatch counters
config_transfer   a ring reset at every ring cycle of a configuration         E4
                  transfer, and a soft reset set or released at every ring
                  cycle of one
pll_lock          PLL configuration written with ``pll_reset`` 0 and 1, loss  E3 (pin rule), R3
                  of lock in mid-traffic, relock and sweep, a write refused
                  during a stalled handshake
scan_mode         the core on ``test_clk`` with ``test_mode`` high, soft      E3
                  reset and PLL reset written without effect, random scan
                  shifting, then a reset and traffic again
================  ==========================================================  ==================

The bench's own runs in more detail:

* **reset_traffic** writes its own values to every partition register and
  runs random bursts on all channels. A 30 ns ring reset is applied with one
  packet entering during it, which must be lost, and one in the first cycle
  after it, which must read back the held value. The streams must not lose
  a beat and the burst counters must count every burst. A soft reset is
  then held for a few hundred cycles while bursts keep arriving. They must
  be dropped and ring reads must return the held configuration. Across the
  release, channels 0 and 1 carry one long burst, which must be dropped
  whole, and channels 2 and 3 a train of 3-beat bursts, so that a burst
  starts every five cycles while the sweep runs and none of them may be
  accepted before it can be over. Last, ``rst_n`` is pulsed for 30 ns with
  the same pattern on the channels. The core clock stops, a read of the
  top's id in the first ring cycle after the reset must pass, and the beats
  that arrive when the clock restarts must be dropped.
* **reset_minimum** reads every register of every node after power-on,
  including an address that no node holds, a write to a read-only register
  and packets for hops 5 to 7. It then checks the counters against a burst
  of 2,148 beats (one full burst, one long burst and a short remainder),
  a 5-beat burst, a full burst, reference beats missing inside a burst and
  present outside one. Between random phases of traffic and configuration
  writes it applies ``rst_n`` alone, ``ring_rst_n`` alone with traffic
  running, both together, both overlapping by 20 ns, and a soft reset set
  and cleared at once. After each it checks the registers against their
  reset values or against the values written, and that the counters read 0
  after the soft reset.
* **config_transfer** clears ``short_bursts`` of partition 0 while that
  channel carries a single-beat burst every second cycle, and pulses
  ``ring_rst_n`` with its fall at each ring cycle from the packet's entry
  to 20 cycles later. A lost write leaves the count too high, and a repeated
  write makes it restart late and read too low. It then writes ``mu_shift``
  of partition 3 with the same sweep and reads it back, followed by a
  second write that must be accepted, so no handshake is left hanging. The
  soft reset is swept the same way, once set after the write and once
  released after it, at every ring cycle from 5 to 18 after the write. In
  every case ``write_overrun`` must stay clear.
* **pll_lock** first lets every partition adapt, unchecked, for nine
  symbols, so that the rotation reaches the upper blocks and both memories
  and the masks hold data. It writes ``pll_config`` while the PLL runs,
  which must be ignored, then sets ``pll_reset`` while traffic runs. The
  core clock must stop and lock must read 0. With the clock stopped, a first configuration
  write to a partition is accepted and hangs in its handshake, so a second
  one must be refused and set ``write_overrun``. ``pll_config`` is then
  written and read back twice. After ``pll_reset`` is cleared, lock must
  return, the partitions must sweep and come back ready, and the pending
  write must have been kept. With adaptation on, the first two full bursts
  after relock must leave unchanged, since the first adapts nothing and the
  second reads only cleared coefficients. This shows that the sweep cleared
  every coefficient and that the masks were cleared. A soft reset then
  clears the coefficients adapted by the second burst, checked the same way
  with adaptation off, and a ring reset must clear ``write_overrun``.
* **scan_mode** runs with ``test_mode`` high from the start, so the core
  runs on ``test_clk`` at 10 ns. A soft reset and a PLL reset written
  through the ring must not drop a beat. Every scan input is then shifted
  with random data for 400 cycles, which moves the PLL control flops once
  scan is inserted. After a reset the partitions must sweep, come back
  ready, read their reset values and cancel again.

Vector format
-------------

``make vectors`` runs ``python3 model/vectors.py``, which reads every case
file ``tests/cases/<case>.toml`` and writes ``build/vectors/<case>/``. Each
file is read with ``$readmemh``, starts with the line
``// generated by model/vectors.py from tests/cases/<case>.toml`` and holds
one hex word per line.

``header.hex`` holds 16 words of 32 bits:

=======  ====================================================================
word     contents
=======  ====================================================================
0        number of drive cycles N
1 to 4   number of expected out beats of channels 0 to 3
5        number of ring operations
6        number of events
7        latency in cycles that the model assumes (8)
8 to 15  zero
=======  ====================================================================

``drive.hex`` holds N words of 256 bits. Word c is put on the stream inputs
during core cycle c of the case. Channel ch occupies bits
``[64*ch+63 : 64*ch]``:

=====================  ===================
bits of the channel    signal
=====================  ===================
63:58                  zero
57                     ``ref_valid``
56                     ``rx_valid``
55:24                  ``rx_data[31:0]``
23:0                   ``ref_data[23:0]``
=====================  ===================

``expect0.hex`` to ``expect3.hex`` hold the expected ``out_data[31:0]`` of
each channel, one word per out beat, in order.

``ring.hex`` holds one 128-bit word per ring operation:

=======  ====================================================================
bits     contents
=======  ====================================================================
127:96   drive cycle at or after which the packet is sent. The bench sends
         one packet at a time and waits for the previous one to return.
95:64    the four packet bytes, byte 0 in bits 95:88
63:32    the expected returned bytes, in the same order
31:4     reserved, zero
3:0      compare mask, bit 3 for byte 0 down to bit 0 for byte 3
=======  ====================================================================

``events.hex`` holds one 64-bit word per event, the drive cycle in bits
63:32 and the kind in bits 31:0:

====  =======================================================================
kind  event
====  =======================================================================
1     ``ring_rst_n`` pulsed low for 30 ns
2     ``rst_n`` pulsed low for 30 ns. The drive pauses until lock and ready.
3     core soft reset through the ring (``pll_control.soft_reset`` written
      1 and then 0). The drive pauses until ready.
16    resume point. After kind 2 or 3 the drive continues from this cycle.
====  =======================================================================

Cycle 0 of a case is the first rising edge of ``core_clk_south`` after the
bench has seen every partition ready and then waited 16 more core cycles.
The model assumes that every partition is idle and ready at cycle 0, with
cleared memories or with the state left by earlier parts of the same case.
It treats a core reset as clearing the coefficient and statistics
memories, the masks, the counters and the selector's rotation pointers, but
keeping the configuration registers. A full reset also restores the
configuration to its reset values. A ring reset has no effect on the
datapath.

Results
-------

All twelve runs pass on the current RTL with the model's current vectors.
Together they take about 15 s of CPU time in Verilator, between 0.2 s
(scan_mode) and 2.5 s (reset_minimum) each, and the build takes about
1.5 minutes. The workload run prints ``FIGURE latency_cycles 8`` and
``FIGURE burst_cycles 2048``, against limits of 10 and 2,048.

The bench was also run against copies of the RTL with one fault each, built
without the RTL's own assertions. Every fault below made at least one run
fail through the bench's own checks:

==================================================  ===========================
fault                                               runs that fail
==================================================  ===========================
ring reset clears the request toggle (E4)           config_transfer
``pll_config`` written with ``pll_reset`` clear     pll_lock
prediction rounded with 2,047 instead of 2,048      all seven vector runs
a burst accepted before ready                       reset_traffic, pll_lock
sweep ends after 128 words                          reset_traffic, pll_lock
ring reset clears the configuration copies          resets, reset_traffic,
                                                    reset_minimum,
                                                    config_transfer, pll_lock
==================================================  ===========================

Four-state reset simulation
---------------------------

Verilator cannot show an unknown value, so the RTL of the cluster is also
run in Icarus, which is four-state, by ``make xsim``. The bench,
``tests/reset_x/ec_reset_x_tb.sv``, drives the cluster at its ports with
``test_mode`` low and the PLL model in place of its black box. Every flop
starts as X. One reset is under test in each run, chosen with
``+reset=NAME``.

In the ``full`` run the whole design is X until ``rst_n`` is pulsed for
30 ns. In the other runs we want the reset under test to be the only thing
that can clear its domain, so the last stage of that domain's reset
synchronizers (top and all four partitions) is forced inactive through the
power-on ``rst_n`` pulse. The domain keeps its X while everything else is
reset normally. The force is released once the synchronizers have let go,
so the release itself resets nothing, and then the reset under test is
applied alone.

=====  ====================  ============================================  ===========================
run    unknown before it     reset under test                              checking starts
=====  ====================  ============================================  ===========================
full   everything            ``rst_n`` low for 30 ns                       at the release
ring   ring domain           ``ring_rst_n`` low for 30 ns                  2 ring cycles after the
                                                                           release (ring cycle R + 2)
soft   core domain           ``pll_control.soft_reset`` written 1, then 0  20 core cycles after the
                             through the ring                              write of 1
lock   core domain           PLL lock forced low for 200 ns while the      20 core cycles after lock
                             PLL clock keeps running                       falls
=====  ====================  ============================================  ===========================

From the point in the last column to the end of the run, the bench samples
``out0..3_valid`` on every core cycle, and ``ring_out_valid``,
``ring_out_data`` (when valid), both forwarded clocks and ``scan_out`` on
every ring cycle. Any X there fails the run. After the reset it reads the
top's id and lock status, reads every partition's status once the sweep is
over, sends one full burst and one short burst on all channels, and reads
the symbol counters. Every ring packet sent while checking must come back,
so that the ring data check has seen real replies. In the ring, soft and
lock runs a state register of the domain must still be X just before the
reset (partition 0's ``write_overrun`` for the ring domain, the selector's
state and partition 0's ``sweep_active`` for the core domain), or the run
fails because it would show nothing.

Note that the valid pipelines flush themselves from their known inputs, so
the outputs are already known before the reset in those three runs. What
the runs check is that state which holds itself (state machines, flags and
counters) is cleared by the reset under test before traffic reaches it.
The selector's unique-case warnings while its state is X are expected and
appear only before the reset.

Each run also has a copy of the RTL in which that reset misses its domain,
run by ``make xsim-fault``.

==========================================================  =====  =======================
fault copy                                                  run    result
==========================================================  =====  =======================
``sweep_active`` of the framer without reset                full   ``out0..3_valid`` and
                                                                   ``ring_out`` X, FAIL
partition ring synchronizer on ``rst_n`` alone              ring   ``ring_out`` X (status
                                                                   reads), FAIL
top core reset without ``soft_reset``                       soft   ``out0..3_valid`` and
                                                                   ``ring_out`` X, FAIL
top core reset without the synchronized lock                lock   ``out0..3_valid`` and
                                                                   ``ring_out`` X, FAIL
==========================================================  =====  =======================

On the current RTL all four runs pass and all four fault copies fail as
listed. The runs and the fault copies take about 35 s together.

Scan simulations of the netlists
--------------------------------

The chains are inserted and stitched after placement, so they are checked
on netlists written from the placed databases. The make variables
``SCANSIM_PARTITION_DB`` and ``SCANSIM_CLUSTER_DB`` name the databases
(``build/<level>/11_detail.odb`` by default, ``final.odb`` once it
exists). Fill, tap and decap cells are left out of the netlists. The cells
are simulated with the kit's own Verilog models, the SRAMs are empty
stubs, since they hold no scan flops, and the PLL is its behavioural
model, held in reset by ``test_mode``. Simulation is zero-delay, apart
from 20 ps on flop outputs to keep gated-clock flops from racing.

Chain trace
~~~~~~~~~~~

``tests/scan_shift/chains.py`` follows every chain from its ``scan_in``
bit through buffers and inverters to a scan flop's ``SI`` pin, from that
flop's ``QN`` to the next, and so on to ``scan_out``. At the top it enters
an ``ec_partition`` instance at ``scan_in[j]``, follows chain j in the
partition's own netlist and comes out at the instance's ``scan_out[j]``.
The traced length must equal the stitch report of each level, and chain
3k + j must pass through chain j of ``u_part<k>``. Each chain's length and
parity go to the testbench, and at a broken chain the flops traced back
from ``scan_out`` are added, so that the simulation still runs at full
length and shows the break. On the placed databases:

==========  ======  ========================  =====  ======
chain       domain  through                   flops  parity
==========  ======  ========================  =====  ======
3k          core    ``u_part<k>`` chain 0     1,442  0
3k + 1      core    ``u_part<k>`` chain 1     1,442  0
3k + 2      ring    ``u_part<k>`` chain 2     189    1
12          core    top                       1,371  1
13          ring    top                       50     0
==========  ======  ========================  =====  ======

Shift
~~~~~

With ``test_mode`` and ``scan_en`` high, the test clock and ``ring_clk``
run in phase at 10 ns, so the core chains shift on ``test_clk`` through the
bypass mux and the ring chains on ``ring_clk``. The pattern is made of runs
of 1 to 16 equal bits. It toggles each flop about a quarter as often as
random bits would, which halves the run time, and still takes both
transitions through every flop. The pattern is shifted for the longest
chain's length plus 128 bits, and every chain must return it delayed by
exactly its traced length and inverted by its parity. When it does not,
the bench reports the length and parity that the output does follow.

``make scan-sim-ec_partition`` shifts the partition's three chains at its
own ports. ``make scan-sim-ec_cluster`` shifts the 14 chains at the top's
ports through the top netlist with the four partition netlists inside. The
whole cluster takes about three minutes in one run, so the top is run
four times side by side. Run k puts the pattern on partition k's chains
and on the top's chains 12 and 13, and holds the others at 0. Every chain
must pass in some run.

The fault runs cut one chain in a copy of the database with OpenDB, at the
``SI`` pin of its hundredth flop: chain 0 of the partition
(``make scan-sim-fault``) and chain 12 of the top
(``make scan-sim-fault-top``). The cut chain must fail and every other
chain must pass.

Capture
~~~~~~~

Finding E3 of :doc:`design_review` is that capture tested almost nothing
while the PLL, lock and soft reset still held the core domain in reset in
test modes. The capture runs show on the netlists that the core flops leave
reset at once in test mode. We load the chains through ``scan_in``, then
with ``scan_en`` low pulse ``rst_n`` low and high between clock edges, give
one capture edge on the core clock only and unload the chains through
``scan_out``. The pulse clears the reset synchronizers, so at that edge the
flops can see the released reset only through the synchronizers' test-mode
bypass (and at the top also through the test-mode terms of the core reset,
since the PLL stays in reset). ``tests/scan_capture/capture.svh`` finds each
register by name in the flop list of the chain trace, with its position
and its load and unload parity.

Every flop is loaded with the value that a scan input held at 0 leaves in
it, which keeps the shifts quiet. The framer is then loaded with
``valid_p1`` 0, ``ref_valid_p1`` 1, ``keep_p1`` 0, ``ready`` 1,
``sweep_active`` 1 and ``sweep_address`` 0x5A, and the capture edge sees a
beat and a selection at the partition's inputs. The checks, each against
the register's reset value:

======================  ========  ===========  =========================================
register                expected  reset value  why
======================  ========  ===========  =========================================
``x_p1``, ``r_p1``      the beat  none         input register, shows that the edge came
``sel_index_p1``        0x4D      none         selection input register
``index_p1``            0         none         ``valid_p1`` was 0, so a new burst starts
``valid_p1``            1         0            ``rx_valid``
``ref_valid_p1``        1         0            ``ref_valid``
``sel_valid_p1``        1         0            ``sel_valid``
``keep_p1``             1         0            ``rx_valid`` and ``ready``
``coef_read_p1``        0001      0            bin 0 reads bank 0
``stats_read_p1``       1         0            bin 0 reads its block
``count_mismatch``      1         0            ``valid_p1`` differs from ``ref_valid_p1``
``sweep_address``       0x5B      0            counts while ``sweep_active``
``sweep_active``        1         1            address is not 0xFF
======================  ========  ===========  =========================================

The ring chains get no capture edge, so they must unload exactly what was
loaded, which also proves the load and unload parities. At the top
(``scan_capture_top_tb``) the receive and reference stations are loaded
with a beat, the stream pins carry another, and the same checks are made in
all four partitions together with the stations' own valid and data.

The bad input is a copy of the database with ``test_mode`` tied low behind
the partition's port (``make scan-capture-fault``), or at the four
partitions' pins in the top database (``make scan-capture-fault-top``).
Every check against a reset value of 0 must then fail while the registers
without reset still capture, which is exactly the picture of a core held in
reset.

Results of the netlist runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All runs below were made on the placed databases (``11_detail.odb``) of
both levels. No run has been made on ``final.odb`` yet.

=============================  ===============================================  =======
target                         result                                           time
=============================  ===============================================  =======
``scan-sim-ec_partition``      3 of 3 chains PASS                               20 s
``scan-sim-fault``             chain 0 FAIL (follows no chain length), chains   40 s
                               1 and 2 PASS
``scan-sim-ec_cluster``        14 of 14 chains PASS over the four runs          1.6 min
``scan-sim-fault-top``         chain 12 FAIL in all four runs, the other 13     2.9 min
                               PASS
``scan-capture-ec_partition``  16 of 16 checks PASS, 1,226 of 2,884 core        50 s
                               flops changed in the capture
``scan-capture-fault``         the 8 checks against reset value 0 FAIL, the 6   1.7 min
                               without reset and the ring chain PASS
``scan-capture-ec_cluster``    69 of 69 checks PASS                             5.7 min
``scan-capture-fault-top``     the 28 partition checks against reset value 0    6.0 min
                               FAIL, the stations and the rest PASS
=============================  ===============================================  =======

The times are wall clock on this machine, and each fault target includes
its clean run where it depends on one. The top's capture run takes about
six minutes, nearly all in the unload of the captured state, so it is kept
out of the short checks.

The simulations are zero-delay, so they check connectivity and function of
the chains and of the capture, not shift or capture timing, which sign-off
times in the shift and capture modes. Only the core domain's capture is
checked, and only through the framer and the top's stations. The
four-state simulation runs on the RTL only, where an X in an ``if``
condition takes the else branch and can hide an unknown. A PLL reset
written through the ring, which stops the clock, is not one of the
four-state runs. It is covered in two-state simulation by ``pll_lock``.

Readings of the specification
-----------------------------

A few points were settled by the bench where the specification leaves room.

* A burst that is dropped because it started before ready may or may not
  count in ``symbols`` or ``short_bursts``. The bench compares counter
  changes only over stretches in which every burst was surely accepted.
* A burst of 2,048 beats followed at once by beat 2,049 is counted as one
  full burst and one long burst, and the remainder as a new burst.
* ``rtl/ec_pll.sv`` is the synthesis black box of the PLL. Simulation uses
  ``views/ec_pll_model.sv`` in its place.

What is not covered
-------------------

* ``late_selections`` is checked only where a case of the model reads it.
* Verilator is two-state, so no run can see an X. The bench tests the
  outputs for unknown values, which only a four-state simulator can trip,
  and otherwise checks that they take their specified values after each
  reset. The four-state check of control outputs is left to the Icarus
  simulation.
* Scan chains are inserted after placement, so at RTL the scan inputs do
  nothing, and ``scan_mode`` checks only the mode's clocking and reset. The
  chains themselves are checked by the scan shift simulation.
* The ring and soft resets of ``config_transfer`` move in whole ring cycles
  (10 core cycles), so not every core cycle of the core side of a transfer
  is hit. A repeated write is seen only when the ring reset falls at least
  about 10 ring cycles after the write enters the ring, since an earlier
  repeat cannot be told from the write itself.
* The selector ports between the partitions and the top are not visible at
  the cluster's ports, and are checked only through the bit-exact outputs
  of the vector runs.

Known weaknesses
----------------

The mutation run leaves three kinds of fault that no run can catch,
because their effect never reaches a port of the cluster.

=============================================  ==========================================
fault                                          why the ports cannot show it
=============================================  ==========================================
``norm_data`` of a partition loads in every    ``norm_data`` then changes while
cycle (``norm_read_p2`` stuck at 1 in          ``norm_valid`` is low. It runs only from
``ec_block_stats``)                            the partition to the selector, which takes
                                               it only in cycles with ``norm_valid``.
the holding register of a coefficient bank     The register then also reloads while a
is clocked in every cycle (``enable_latched``  blocked write waits, which can corrupt that
stuck at 1 in the bank's hold gate)            write. A write waits only at an idle gap of
                                               4 cycles and only for words 1,020 to 1,023
                                               (block 127). No run adapts block 127
                                               ahead of such a gap, since the rotation
                                               needs about 15 symbols to reach it, so
                                               only power changes.
a tie bit of the sorter stuck in slots 0 to    Two tied blocks change places inside the
K - 3 (for example bit 1 of ``~slot_block``    kept slots, and the next norm displaced
in slot 13)                                    past them puts them back in order. The set
                                               of blocks sent never changes.
=============================================  ==========================================

In the last two slots a wrongly decided tie moves a block across the cut,
and the workload run catches it. Its channel 0 ties blocks 16 to 18 at
ranks 14 to 16, and its channel 1 ties blocks 17 and 18 at ranks 15 and 16.
These ranks hold for K = 16 and must be placed again if K changes.
