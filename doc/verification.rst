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

The bench drives ``pll_ref_clk`` and ``ring_clk`` at 10 ns. A rising edge
of the reference comes 6.3 ns after each rising edge of the ring clock, so
the two never line up with each other or with the core clock. Only
``pll_lock`` moves the ring clock, by stretching one of its low phases, to
put the reference edge at other points of the ring cycle, and it puts it
back at 6.3 ns afterwards. ``pll_lock`` also delays single rising edges of
the reference. The PLL model drops lock at a reference period more than 1%
away from the one before and keeps its output frequency, so the bench can
drop lock at a chosen instant through the reference pin alone. ``test_clk`` runs only in the test-mode run and is
held low otherwise. The ``+period_ns`` argument that the sign-off tool
appends sets the ring clock period.

The core clock is made inside the cluster, from the reference until the
PLL locks and from the PLL after that, so the streams are timed on
``core_clk_south``, as a receive FFT would time them. Inputs change
0.1 ns after its rising edge. Outputs are sampled half a cycle after the
edge that launched them, which is the value the next block captures at the
following rising edge. Core cycle c is the cycle that begins with the c-th
rising edge. A bin at the receive pins in cycle c must be at the output pins
in cycle c + 8. Ring bytes change 1 ns after a ``ring_clk`` edge and are
sampled the same way, and a packet whose byte 0 is at ``ring_in`` in ring
cycle r must have byte 0 at ``ring_out`` in ring cycle r + 11.

Reset inputs change 2 ns after a ``ring_clk`` edge, except in
``reset_minimum`` and in the full-reset sweeps of ``config_transfer``. There
they change at a random point 0.3 ns to 9.6 ns after the edge, kept 0.15 ns
away from the reference edges. If a ring-domain reset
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
* ``core_clk_north`` changes at every edge of ``core_clk_south``, at the
  same instant, and at no other time, so the checks below hold for both
  forwarded clocks.
* Every high pulse of ``core_clk_south`` is a whole pulse of the PLL or of
  the reference (0.5 ns or 5 ns, and ``test_clk`` has the reference's), and
  no low pulse is shorter than 0.5 ns. Only a fall of ``rst_n`` may cut the
  last PLL pulse short, and the bench allows one short high pulse at each
  such fall, up to the next edge at the reference rate. A PLL stop from the
  ring gets no allowance. The clock may pause for at most 30 ns when the PLL
  takes over and for 60 ns to 80 ns when the reference takes over again.
  The bench runs these hand-overs at the multiplier of 10 only, where the
  specification gives about 12 ns and 63 to 64 ns.
  These checks start when the power-up reset is released.
* The PLL model's own assertion, that its configuration pins change only
  while its reset pin is asserted, is active in every run.

Runs
----

There are twelve runs, the most that sign-off takes. The first six play
the model's cases, and the other six are the bench's own.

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
converge          convergence from cleared memories, and a reference step     O1, O2, R1,
                  from ``|r| = 16`` to 1024 in two blocks and in a channel,   coefficient
                  then block 127 adapted ahead of an idle gap of 4            holding register
short             short bursts of 1 to 30 beats each followed by one idle     O1, E1, E2, R5
                  cycle, a long burst, and valid mismatches, then
                  back-to-back full bursts with one idle cycle and every
                  gap from 1 to 32 cycles, including 4 and 12
late              idle gap swept across the service time of the partition     O1, O3, E5, R6,
                  served last, then one channel alone. After a soft reset,    lost selections
                  runs of four full bursts at constant idle gaps where each
                  selection misses its burst: one channel alone at 152, 163
                  and 174 cycles, and all four ending together at 629, 651
                  and 716 (channel 3 served last). From the third burst of
                  each run on, every burst must run on a complete selection
                  that no burst used before (the case's ``selection``
                  expectation)
config            register reset values, writes between symbols, counters,    R4
                  and a block that only rotation selects
resets            a ring reset in mid-burst, a soft reset and a full reset    O1 after each
                  between bursts, each followed by traffic                    reset, O2, R3
reset_traffic     ring, soft and full reset alone in mid-traffic, with a      R3, resets at the
                  beat, a ring packet and a configuration write in the        ports
                  first cycle after each
reset_minimum     120 ns power-up, then ``rst_n`` at 120 ns and               resets at their
                  ``ring_rst_n`` at 30 ns alone, together and overlapping     minimum length
                  at a random phase from a random state, the shortest soft
                  reset alone and with the ring or full reset, register
                  reset values, burst and mismatch counters
config_transfer   ring, soft, full, and full with ring reset at every ring    E4, resets in a
                  cycle of a configuration write and of a status read, and    transfer between
                  reads of a counter while it counts                          clocks
pll_lock          the forwarded clock before and after lock, PLL reset in     E3 (pin rule), R3,
                  mid-traffic, configuration on the reference clock, ring     write spacing in
                  write spacing at 15 reference phases, across the            :doc:`interface`
                  hand-over and at a multiplier of 1, relock and sweep,
                  lock drops at 25 phases of the PLL clock
counter_clear     a counter cleared after a stable count and read 5 to 15     counter reads
                  ring cycles later, at a multiplier of 10 and of 1, hops 1   after a clear
                  to 4; two clears in a row, taken and overrun; a clear
                  before a soft reset and before a PLL stop
scan_mode         the core on ``test_clk`` with ``test_mode`` high, soft      E3
                  reset and PLL reset written without effect, random scan
                  shifting, then a reset and traffic again
================  ==========================================================  ==================

The bench's own runs in more detail:

* **reset_traffic** writes its own values to every partition register and
  runs random bursts on all channels. For the 30 ns ring reset, channels 1
  to 3 carry a burst across it and channel 0 a single-beat burst every
  second cycle. One packet enters during the reset and must be lost. The
  packet in the first cycle after it clears ``short_bursts`` of partition 0,
  so a lost clear reads too high afterwards and a repeated one too low, and
  a read in the next packet slot must return the held value. No beat may be
  lost and the other counters must count every burst. A soft reset is then
  held for a few hundred cycles while bursts keep arriving, with partition 3
  adapting unchecked before it. The beats must be dropped and ring reads
  must return the held configuration. Across the release, channels 0 and 1
  carry one long burst, which must be dropped whole, and channels 2 and 3 a
  train of 3-beat bursts, so that a burst starts every five cycles while
  the sweep runs. The packet right after the release turns adaptation off
  in partition 3, and a read follows it. Last, ``rst_n`` is pulsed for
  120 ns with the same pattern on the channels. The forwarded clock must run
  at 10 ns after it and at 1 ns after lock, a read of the top's id in the
  first ring cycle after the reset must pass, and every beat until the
  sweep can be over must be dropped.
* **reset_minimum** starts with both resets low for only 120 ns from time
  zero, which is the power-up state, and reads every register of every node,
  including an address that no node holds, a write to a read-only register
  and packets for hops 5 to 7. It then checks the counters against a burst
  of 2,148 beats (one full burst, one long burst and a short remainder),
  a 5-beat burst, a full burst, reference beats missing inside a burst and
  present outside one. From then on every reset edge falls at a random
  phase. Between random phases of traffic and configuration writes it
  applies ``rst_n`` alone, ``ring_rst_n`` alone with traffic running, both
  together, both overlapping by about 10 ns, the soft reset set and cleared
  at once, the same soft reset with a ring reset between its two writes,
  and ``rst_n`` while the soft reset is set. After each it checks the
  registers against their reset values or against the values written, and
  that the counters read 0 after a core reset. After ``rst_n`` alone, ``ring_rst_n``
  alone and both together, a configuration write goes in the first ring
  cycle after the reset. The one after ``rst_n`` turns adaptation off in
  partition 0, where the reset had turned it on, so three full bursts with
  random reference data afterwards show that the core took it.
* **config_transfer** clears ``short_bursts`` of partition 0 while that
  channel carries a single-beat burst every second cycle, and pulses
  ``ring_rst_n`` with its fall at each ring cycle from the packet's entry
  to 20 cycles later. A lost write leaves the count too high, and a repeated
  write makes it restart late and read too low. It then writes ``mu_shift``
  of partition 3 with the same sweep and reads it back, followed by a
  second write that must be accepted, so no handshake is left hanging. The
  soft reset is swept the same way, once set after the write and once
  released after it, at every ring cycle from 5 to 18 after the write. In
  every case ``write_overrun`` must stay clear. Then ``valid_mismatch`` of
  partition 0 is read 100 times while it climbs by one in every core cycle,
  with gaps between the reads that vary, and no read may be lower than the
  one before. The status transfer follows: ``short_bursts`` is read with a
  ring reset at each ring cycle from the read's entry to 20 cycles later,
  and with the soft reset set at each ring cycle from 12 before to 12 after
  the read. A read that returns must not go below the one before it (or,
  across a soft reset, must read 0), the status must stay 0x0001 across a
  ring reset, and a read 25 ring cycles later must be fresh again. Last,
  ``rst_n`` alone and ``rst_n`` with ``ring_rst_n`` are pulsed at every ring
  cycle from 2 before to 20 after a write of ``mu_shift``, and after a status
  read (``short_bursts`` for ``rst_n`` alone, ``status`` for both pins), at a
  random phase, while the PLL relocks behind them. A write that entered
  before the reset must be gone and one that entered after it must stand,
  a second write must be taken without ``write_overrun``, and ``status``
  must read 0x0000 or 0x0001. After each ``rst_n`` alone, ``short_bursts``
  read in the first ring cycle must be 0. The core clock pauses for 60 ns to
  80 ns after ``rst_n`` falls, so that read comes before the status copy has
  been refreshed and shows the copy's own reset value.
* **pll_lock** checks the forwarded clock at 10 ns from power-up until lock
  and at 1 ns after it. It then lets every partition adapt, unchecked, for
  nine symbols, so that the rotation reaches the upper blocks and both
  memories and the masks hold data. It writes ``pll_config`` while the PLL
  runs, which must be ignored, and turns adaptation off in partition 1.
  ``pll_reset`` is then set while random traffic runs. From the third core
  edge after that write returns, ``out*_valid`` must stay low until the PLL
  output is back, the forwarded clock must run at exactly 10 ns and lock
  must read 0. With the PLL in reset it measures the ring write spacing
  (next section), leaving one refused write and ``write_overrun`` standing,
  turns adaptation off in partition 0, writes and reads back ``pll_config``
  twice, and reads every counter as 0. Before the release the channels
  carry one long burst and a train of 3-beat bursts that run on through
  the sweep. The packet right after the release turns adaptation off in
  partition 2. The bench finds the first edge at the PLL rate, the clock
  must then run at 1 ns, lock must return, the partitions must come back
  ready, ``write_overrun`` must still be set and the configuration kept.
  Three full bursts with random reference data follow. Channels 0 to 2
  must leave all three unchanged, which shows that the writes before,
  during and right after the PLL reset all reached the core. Channel 3,
  still adapting, must leave the first two unchanged, since the first
  adapts nothing and the second reads only cleared coefficients, which
  shows that the sweep cleared the coefficients and the masks. A soft reset
  then clears channel 3's coefficients. The write spacing across the
  hand-over back to the reference is measured next, with a PLL stop and
  release in every trial, then writes five ring cycles apart must complete
  at all 15 phases with the PLL running. With the streams drained and the
  core held in reset, lock is then dropped 25 times, each time by delaying
  one rising edge of the reference, so that the lock fall lands 10 ps to
  970 ps after a PLL rising edge in steps of 40 ps. Every drop must take
  the core back to the reference and, once lock returns, on to the PLL,
  with the pauses above and ten periods of 1 ns after it. The bench cannot
  see the PLL gate's enable, so it judges the enable by the pulses. If the
  PLL pulses stop at the first rising edge after the lock fall, and that
  edge comes less than 100 ps later, the lock fall has reached the gate's
  enable inside its setup window (57 to 99 ps for ICGx1 at SS), and the
  run fails. On the switch as it stood before the qualifier, whose gate
  enable took lock directly, this run fails 2 of the 25 drops (lock falls
  70 ps and 30 ps before a PLL edge). The PLL is then restarted at a
  multiplier of 1, where writes six apart must complete at all 15 phases,
  and brought back to its reset configuration. Last, a ring reset must
  clear ``write_overrun``.
* **counter_clear** lets a partition count short bursts or cycles with
  ``ref_valid`` alone until the counter reads exactly what was sent, stops
  that traffic, clears the counter and reads it back with the read entering
  5 to 15 ring cycles after the clear, one spacing per clear, on hops 1 to 4
  in turn. Every read must return 0, a read 20 ring cycles later too, and
  ``status`` must show no overrun. The sweep runs at a multiplier of 10 and
  again at 1, the reference rate, since a PLL held in reset also holds the
  core in reset. It then clears two counters of one partition 5 ring cycles
  apart (at a multiplier of 1 also 6 apart, at 15 reference phases), where
  an overrun second clear must leave its counter's count, a clear followed
  5 to 8 ring cycles later by a soft reset, and one followed by a PLL stop.
  No read after a clear may show the count from before it.
* **scan_mode** runs with ``test_mode`` high from the start, so the core
  runs on ``test_clk`` at 10 ns. A soft reset and a PLL reset written
  through the ring must not drop a beat. Every scan input is then shifted
  with random data for 400 cycles, which moves the PLL control flops once
  scan is inserted. After a reset the partitions must sweep, come back
  ready, read their reset values and cancel again.

Ring write spacing
------------------

A configuration write is refused as an overrun while the previous write to
the same partition is still in its handshake. The handshake crosses into the
core domain and back, so its length depends on the core clock, on where the
core edges fall in the ring cycle and on the pauses at the clock switch's
hand-overs. ``pll_lock`` measures it. Each trial clears ``write_overrun``
with a ring reset, writes ``mu_shift`` and then ``bound_gain`` of one
partition some ring cycles later (start to start), and reads ``status`` and
``bound_gain`` back. A refused write must leave ``bound_gain`` unchanged and
set ``write_overrun``, and an accepted one must stand without it. The
reference edge is put at 15 positions after the ring edge (0, 0.05, 0.5, 1
to 9 in steps of 1, 6.3, 9.5 and 9.95 ns).

With the PLL held in reset, the writes go to partition 1 at 9 down to 5
ring cycles apart. They complete from five cycles apart at every position
except 0 ns, where both edges fall at one instant and the core samples the
request one reference cycle late. That is how a synchronizer that resolves
late behaves, on the request and again on the acknowledge, so in the steady
state six cycles is the worst case. The same holds with the PLL running at
a multiplier of 1, where the PLL edges line up with the reference edges.
At the default multiplier of 10, five cycles is enough at every position.

Across the hand-over back to the reference the clock pauses, and a
handshake that meets the pause waits for it. Each trial sends a PLL stop
from the ring, either five ring cycles after the first write (a stop
between the writes) or five or six cycles ahead of it, and releases the PLL
afterwards. The next trial starts once the PLL output has reached the core
again. Every partition and placement is tried at 6.3 ns and 0 ns. The two
placements that come nearest the start of the pause are tried at all 15
positions: a stop between two writes to partition 3, and a first write to
partition 0 five cycles after the stop. The spacing grows from the least
the ring allows (ten with a stop between the writes, five otherwise) until
the second write is taken.

=====================================  ====================  ===================
case                                   reference edge        writes complete
                                                             from (ring cycles)
=====================================  ====================  ===================
PLL in reset                           0 ns                  6
PLL in reset                           0.05 ns to 9.95 ns    5
PLL at a multiplier of 1               0 ns                  6
PLL at a multiplier of 1               0.05 ns to 9.95 ns    5
PLL at a multiplier of 10              all 15                5
stop between writes, every partition   all tried             10
write 5 after the stop, partition 0    0 ns to 5 ns          8
write 5 after the stop, partition 0    6 ns to 9.95 ns       7
write 6 after the stop, partition 0    0 ns                  7
write 5 or 6 after the stop, others    0 ns                  6
write 5 or 6 after the stop            6.3 ns                5 or 6
=====================================  ====================  ===================

The ports therefore show ten cycles at most, and only because a stop
between two writes keeps them ten apart. That is not the worst case of the
handshake. A write whose request toggles just after the last PLL edge is
taken by the core on the third reference edge after the pause. The gap
from the last PLL edge to the first reference edge is 63.5 ns in every
trial, so the acknowledge comes 83.5 ns after the request. It then passes
two ring flops, and the next write must start eleven ring cycles after the
first. The same count with a gap of one reference period gives the six
cycles measured on the reference. On this RTL the ring's fixed delays keep
every write that the ports can place out of that window. On the RTL before
aad7e25 the stop reached the switch one ring cycle earlier, and a stop
between two writes to partition 3 then needed eleven cycles at 0 ns to
3 ns (the runs of cea76e6). A change of one register in the stop path moves
the figure that the ports see, so :doc:`interface` gives the handshake's
own worst case of eleven ring cycles.

``pll_lock`` fails if a placement needs more than eleven cycles, if the
count from the longest gap that it measures is not eleven, or if eleven is
more than one cycle above what the ports reach. The stated figure can
therefore be neither short nor more than one cycle loose. The steady-state checks fail if a write six cycles
apart is refused, or if every write five apart is taken at every position.

The hand-over onto the PLL pauses the clock for about 12 ns at the
multiplier of 10 and was not swept. After that pause the core edges come every nanosecond, so a request
reaches its third core edge sooner than on the reference. Hand-overs at a
multiplier other than 10 were not swept either. A slower PLL closes its
branch later, which shortens the gap after the last PLL edge.

Reset tests
-----------

The reset tests that the requirements ask for, and where they are:

========================================  ===============  ==========================================
requirement                               run              what is checked
========================================  ===============  ==========================================
``ring_rst_n`` alone in mid-traffic       reset_traffic,   no beat lost, counters exact, configuration
                                          reset_minimum    and ready held
soft reset alone in mid-traffic           reset_traffic    beats dropped, held configuration read,
                                                           sweep, ready again
``rst_n`` alone in mid-traffic            reset_traffic    packet lost, reset values, clock at 10 ns
                                                           then 1 ns, beats dropped through the sweep
PLL reset via the ring in mid-traffic     pll_lock         outputs low, clock at 10 ns, lock 0,
                                                           counters 0, configuration and overrun kept
beat in the first cycle after each reset  reset_traffic,   continues after ``ring_rst_n``, dropped
                                          pll_lock         after core resets until the sweep is over
ring packet in the first cycle after      reset_traffic    lost during the reset, passes in the first
each reset                                                 cycle after ``ring_rst_n`` and ``rst_n``
                                                           and right after the soft reset
configuration write in the first cycle    reset_traffic,   counter clear after ``ring_rst_n``;
after each reset                          reset_minimum,   adaptation off after ``rst_n``, the soft
                                          pll_lock         reset and the PLL reset, shown in three
                                                           full bursts
``rst_n`` at 120 ns, ``ring_rst_n`` at    reset_minimum    power-up, each alone, together and
30 ns                                                      overlapping, at a random phase
soft reset of one write                   reset_minimum    alone, with ``ring_rst_n`` and with
                                                           ``rst_n``
random start state                        reset_minimum    random traffic and configuration before
                                                           each reset, and power-up state
reset in each ring cycle of a             config_transfer  ``ring_rst_n``, soft reset, ``rst_n`` and
configuration write                                        both pins, offsets -2 to 20
reset in each ring cycle of a status      config_transfer  ``ring_rst_n`` (-2 to 20), soft reset
read                                                       (-12 to 12), ``rst_n`` and both pins
                                                           (-2 to 20)
========================================  ===============  ==========================================

The bench cannot force internal state, so a random start state is
approached three ways: random reset phase, random traffic and
configuration before each reset, and the 120 ns power-up. Sign-off's
gate-level runs add random starting values in every flop. Both resets
start high and fall 1 ps into each run, because a simulator applies an
asynchronous reset only on its edge. Held low from time zero, they let
``ring_out_valid`` come up high at the first ring check from one of four
starts in run R7, as it does when the ring reset synchronizer starts
released.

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
2     ``rst_n`` pulsed low for 120 ns. The drive pauses until lock and ready.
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

On commit ``31fdf1a``, whose RTL is that of ``5ae4982``, ``signoff run
signoff/ec_cluster.toml --only lock,design,bench,coverage,mutants -j 3``
passes every check it runs (``lock`` is not applicable outside the
project's workspace). All twelve runs pass. Together they take 55 s in
Verilator, on a machine that was routing two partitions at the same time,
and the workload run prints ``FIGURE latency_cycles 8`` and ``FIGURE
burst_cycles 2048``, against limits of 10 and 2,048.

=====================  ========================  ==========
figure                 result                    needed
=====================  ========================  ==========
runs                   12 of 12 pass
lines                  99.7 % (762 of 764)       90 %
branches               98.8 % (341 of 345)       90 %
mutants, all           30 of 30                  85 %
mutants, control       19 of 20                  70 %
=====================  ========================  ==========

The lines not reached are ``rtl/ec_block_stats.sv`` 283 and 284. The
branches not taken besides those are the ``else`` of line 72 of
``rtl/ec_clock_switch.sv`` (the lowering count is done but the PLL branch
is still seen open), and the reads of ``long_bursts`` and
``late_selections`` while their copies wait after a clear
(``rtl/ec_ring_node.sv`` lines 138 and 140), since ``counter_clear``
clears only ``short_bursts`` and ``valid_mismatch``. The one survivor is
mutant 90, ``norm_read_p2`` stuck at 1 as the load condition of
``norm_data`` (``rtl/ec_block_stats.sv`` line 314, in ``u_part3``), which
is the first entry under Known weaknesses.

The torn counter read that failed ``config_transfer`` on cea76e6 is gone
with fd743d8. The checks that it tripped are errors, as they were there:
the 100 reads of a counting ``valid_mismatch``, and the ``short_bursts``
reads of the ring-reset and soft-reset sweeps of the status transfer, none
of which may go back.

In ``pll_lock`` the hand-over trials see a gap of 63.5 ns from the last PLL
edge to the first reference edge, the count from it is eleven ring cycles,
and the ports reach ten (eight with the stop ahead of both writes). At a
multiplier of 1, a write five cycles after another is refused at 0 ns only.

The rst_n falls cut a PLL pulse 38 times in ``config_transfer``, twice in
``reset_minimum`` and once each in ``reset_traffic`` and ``resets``, and no
other pulse was short.

The spacing checks were seen to fail on copies of the bench with one
constant changed, which were not committed:

==================================  ==========  ==============================================
change to the bench                 RTL of      first errors in ``pll_lock``
==================================  ==========  ==============================================
``SPACING_HANDOVER`` 12             aad7e25     a write at the start of the 63.500 ns
                                                hand-over gap needs 11 ring cycles, the
                                                stated spacing is 12; writes complete from
                                                10, more than one below the stated 12
``SPACING_HANDOVER`` 10             fd743d8     hop 4, stop between the writes, at 0 ns to
                                                3 ns: writes complete from 11 ring cycles
                                                apart, the stated spacing is 10; the gap
                                                count gives 11
``SPACING_REFERENCE`` 5, and one    aad7e25     write 5 ring cycles after another refused with
ring flop less in the handshake                 the PLL in reset (0 ns); the handshake count
count                                           gives 5 on the reference, the runs 6; a write
                                                at the start of the gap needs 10, the stated
                                                spacing is 11; write 5 apart refused at a
                                                multiplier of 1 (0 ns)
==================================  ==========  ==============================================

The bench of commit 8641e71 was also run against copies of the RTL of
8613ef6 with one fault each. Every fault below made a run fail through the
bench's own checks:

===============================================  ===============  ===============================
fault                                            run              first error
===============================================  ===============  ===============================
bank 1 holding register clocked in every cycle,  converge         out beat 32763 (burst 16, bin
every partition                                                   2043) wrong on all channels
reference gate left open when the PLL takes      pll_lock         high for 5.500 ns, pause of
over                                                              0.5 ns before the reference
PLL request dropped one reference cycle late     pll_lock         pause of 53 ns before the
                                                                  reference
status copies reset to 1 instead of 0            config_transfer  short_bursts read as 0001 in
                                                                  ring cycle 2 after a full reset
===============================================  ===============  ===============================

The faults below were run on the RTL before the clock switch, with the
bench of that time, and have not been repeated since:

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
120 ns. In the other runs we want the reset under test to be the only thing
that can clear its domain, so the last stage of that domain's reset
synchronizers (top and all four partitions) is forced inactive through the
power-on ``rst_n`` pulse. The domain keeps its X while everything else is
reset normally. The force is released once the synchronizers have let go,
so the release itself resets nothing, and then the reset under test is
applied alone.

=====  ====================  ============================================  ===========================
run    unknown before it     reset under test                              checking starts
=====  ====================  ============================================  ===========================
full   everything            ``rst_n`` low for 120 ns                      at the release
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
written through the ring is not one of the four-state runs. It is covered
in two-state simulation by ``pll_lock``.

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
* The resets of ``config_transfer`` move in whole ring cycles (10 core
  cycles at 1 GHz), so not every core cycle of the core side of a transfer
  is hit. The full-reset sweeps take a random phase inside the ring cycle,
  which reaches other core cycles from trial to trial but not all of them. A repeated write is seen only when the ring reset falls at least
  about 10 ring cycles after the write enters the ring, since an earlier
  repeat cannot be told from the write itself.
* The selector ports between the partitions and the top are not visible at
  the cluster's ports, and are checked only through the bit-exact outputs
  of the vector runs.
* The pause on the way to the PLL is held only to an upper bound of 30 ns,
  and the pause on the way back only to 60 to 80 ns, looser than the
  specification's figures for the multiplier of 10.
* A core-domain write right after a soft or PLL reset is shown to reach the
  core only through ``control.adapt_enable``. The other configuration
  registers are read back from the ring node's copy.
* The ring write spacing is measured at 15 fixed phases with equal ring and
  reference periods, and in zero-delay simulation, where coincident edges
  stand for a synchronizer that resolves late. The eleven cycles across
  the hand-over back to the reference cannot be reached from the ports on
  this RTL. That figure rests on the handshake count from the gap that the
  bench measures.

Known weaknesses
----------------

Mutation runs have left four kinds of fault that no run can catch, because
their effect never reaches a port of either level in a way that the
specification fixes. The run of bbca3c7 drew only the first of them, and
the others come from the draws of earlier runs.

=============================================  ==========================================
fault                                          why the ports cannot show it
=============================================  ==========================================
``norm_data`` of a partition loads in every    ``norm_data`` then changes while
cycle (``norm_read_p2`` stuck at 1 in          ``norm_valid`` is low. It runs only from
``ec_block_stats``)                            the partition to the selector, which takes
                                               it only in cycles with ``norm_valid``.
``rst_n`` left out of the PLL stop request     The PLL is still reset at once by
(``'!rst_n' stuck at 0`` in                    ``rst_n`` itself, and lock loss hands the
``pll_stop_request`` of ``ec_cluster``)        core back to the reference. Only the time
                                               for which the PLL stays in reset after
                                               ``rst_n`` rises changes, by a few
                                               reference cycles, and with it the lock
                                               time, which the specification leaves to
                                               the PLL.
the status copies of partition 3 reset to the  The copy is refreshed within about 10
wrong value (``mirror_counter <= 16'd0``       ring cycles after ``rst_n`` rises, before
stuck at 1 in ``ec_ring_node``)                a packet sent in the first ring cycle
                                               reaches hop 4 (about 12). At hop 1 the same
                                               fault is caught by the first-cycle read
                                               in ``config_transfer``.
a tie bit of the sorter stuck in slots 0 to    Two tied blocks change places inside the
K - 3 (for example bit 1 of ``~slot_block``    kept slots, and the next norm displaced
in slot 13)                                    past them puts them back in order. The set
                                               of blocks sent never changes.
=============================================  ==========================================

In the last two slots a wrongly decided tie moves a block across the cut,
and the workload run catches it. Its channel 0 ties blocks 16 to 18 at
ranks 14 to 16, and its channel 1 ties blocks 17 and 18 at ranks 15 and 16.
These ranks hold for K = 16 and must be placed again if K changes.

A coefficient bank's holding register clocked in every cycle
(``enable_latched`` stuck at 1 in the bank's hold gate) used to survive as
well. It reloads while a blocked write waits and so corrupts that write,
but a write waits only at an idle gap of 4 cycles and only for words 1,020
to 1,023 (block 127, one word in each bank). The ``converge`` case now
adapts block 127 in burst 15, when the rotation first reaches it, and
follows that burst after an idle gap of 4. With the hold gate of bank 1
forced open in all four partitions, burst 16 leaves bin 2,043 wrong on
every channel (``out beat 32763 (burst 16, bin 2043) is 0408f9c5, expected
03ddf9b3`` on channel 3).

The ``counter_clear`` run has two thin spots. At a multiplier of 1 only
the phase with both edges at one instant makes a second clear five ring
cycles behind the first an overrun, so the overrun case rests on one of
the 15 phases. Its sweep reads each spacing once, and on the RTL before
the clear fix it failed at spacings 5 to 7 only, while the two-clear and
PLL-stop cases caught the older reads (10 to 11 ring cycles after the
first clear). The bench checks that reads after a clear return 0, not when
the first count after the clear appears, so the bound for those counts in
the specification (17 ring cycles at the reference rate) is not measured.
