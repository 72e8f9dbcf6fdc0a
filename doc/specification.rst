Crocodileclip-EC specification
==============================

Crocodileclip-EC removes the downstream echo from the upstream receive bins
of four 96 MHz OFDMA channels of a full-duplex DOCSIS node PHY. A node
carries two such clusters. The cluster is built in ASAP7 as four copies of
one hardened partition, ``ec_partition``, placed around a top level,
``ec_cluster``. The spine of the top holds the shared block selector, the
stream stations, the root node of the register ring, the PLL and its
control. The datapath runs on one 1.0 GHz core clock from the PLL, and the
register ring runs on its own 100 MHz clock.

Each partition serves one channel. The receive FFT delivers the 2,048 bins
of a symbol as a burst, one bin per cycle, and each bin arrives beside the
matching downstream reference bin. The partition predicts the echo in each
bin with one complex tap per bin, subtracts it, and sends the canceled bin
out. A set-membership NLMS update adapts the taps of the blocks that the
selector has chosen, and only where the error leaves the bound of its block.

This document is the specification that the RTL, the reference model
(``model/``) and the testbench are written from. The physical plan is in
:doc:`plan`, the port and register tables are in :doc:`interface`, and the
review findings with their tests are in :doc:`design_review`.

Data formats
------------

Every complex value carries I in the upper half and Q in the lower half of
its word. All values are two's complement.

=====================  =======  ===========================================
value                  bits     format
=====================  =======  ===========================================
receive bin x          16 + 16  integer, ``rx_data[31:16]`` is I
reference bin r        12 + 12  integer, ``ref_data[23:12]`` is I
canceled bin e         16 + 16  integer, ``out_data[31:16]`` is I
coefficient w          16 + 16  Q3.12 (12 fraction bits, range -8 to 8)
=====================  =======  ===========================================

The magnitude estimate used everywhere is

.. code-block:: text

   mag(a, b) = max(|a|, |b|) + (min(|a|, |b|) >> 1)

with ``|-32768| = 32768``, so ``mag`` of a 16-bit pair fits 16 unsigned bits
(at most 49,152) and ``mag`` of a 12-bit pair fits 12 bits (at most 3,072).
``bitlen(v)`` is the number of bits needed to hold the unsigned value v
(``bitlen(0) = 0``, ``bitlen(1) = 1``, ``bitlen(3072) = 12``). ``>>`` on a
signed value is an arithmetic shift, which rounds towards minus infinity.
``sat16`` clamps to -32,768 .. 32,767.

Bin arithmetic
--------------

Tap
~~~

For every accepted bin the partition computes

.. code-block:: text

   acc_i = w_i * r_i - w_q * r_q                 (29-bit signed)
   acc_q = w_i * r_q + w_q * r_i
   e_i   = sat16(x_i - ((acc_i + 2048) >> 12))
   e_q   = sat16(x_q - ((acc_q + 2048) >> 12))

so the prediction is rounded half up before the subtraction. The
subtraction is done at 18 bits before saturation.

Update
~~~~~~

Bin n lies in block ``b = n >> 4``. Its coefficient is updated when all of
these hold:

* adaptation is enabled (``control.adapt_enable``),
* block b is in the selection mask that the burst uses,
* ``mag(e_i, e_q) > bound[b]``, where ``bound[b]`` is the value read from
  the statistics memory at the start of block b.

The step is normalized by a right shift, so no divider is needed. The
shift uses the larger of the block's stored reference level and the bin's
own reference magnitude, so that a sudden rise in downstream power cannot
make one symbol's step too large.

.. code-block:: text

   k_block = bitlen(level[b] >> 4)           (stored level, 4 fraction bits)
   k_bin   = bitlen(mag(r_i, r_q))
   k       = max(k_block, k_bin)
   shift   = max(0, 2*k + mu_shift - 12)
   g_i     = e_i * r_i + e_q * r_q           (e times conj(r), 29-bit signed)
   g_q     = e_q * r_i - e_i * r_q
   w_i'    = sat16(w_i + (g_i >> shift))
   w_q'    = sat16(w_q + (g_q >> shift))

A bin that is not updated keeps ``w' = w``.

Why the step stays below one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change of ``d`` in w (in Q3.12 units) changes the prediction by
``d * r / 4096``. An update moves w by ``e * conj(r) >> shift``, so the
prediction moves by ``e * |r|^2 / 2^(shift + 12)``, which is the NLMS step
with ``mu_eff = |r|^2 / 2^(shift + 12)``. The estimate ``max + min/2`` is
never below the true magnitude but for the rounding of ``min >> 1``, and
is up to 11.8% above it, so ``|r| < mag(r) + 1 <= 2^k_bin`` and ``|r|^2 <
2^(2 * k_bin)``. With ``shift = 2k + mu_shift - 12`` this gives ``mu_eff <
2^-mu_shift``, and where the shift is clamped at zero ``2k <= 12 -
mu_shift`` gives the same bound. With the default ``mu_shift = 1`` the step
is below half the error (0.4995 at most over the whole 12-bit reference
range), for the largest bin of a block as much as for the smallest,
whatever the stored level says. A ``mu_shift`` of 0 is allowed but gives up
this guarantee.

The example of a block whose reference rises from ``|r| = 16`` to
``|r| = 1024`` in one symbol: the stored level still gives ``k_block = 5``,
but ``k_bin = 11``, so the shift is 11 and ``mu_eff`` stays below 0.5 in that
symbol too.

Block statistics
~~~~~~~~~~~~~~~~

Each of the 128 blocks of 16 bins has one 64-bit word in the statistics
memory.

======  ========  ==================================================
bits    field     meaning
======  ========  ==================================================
63:48   norm      mean coefficient magnitude of the block
47:32   floor     smoothed mean error magnitude
31:16   bound     error bound used by the next symbol
15:0    level     smoothed mean reference magnitude, 4 fraction bits
======  ========  ==================================================

At the end of block b, after the update of its last bin, the word is
rewritten from the 16 bins of this symbol:

.. code-block:: text

   a      = (sum of mag(r) over the block) >> 4            (12 bits)
   level' = a << 4                       if (a << 4) > level
            level + (((a << 4) - level) >> 3)   otherwise
   f      = (sum of mag(e) over the block) >> 4            (16 bits)
   floor' = floor + ((f - floor) >> 3)
   raw    = (floor' * bound_gain) >> 2
   bound' = max(min(raw, bound_ceiling), bound_floor)
   norm'  = (sum of mag(w') over the block) >> 4           (16 bits)

The level takes a larger value at once (fast attack) and decays with a
time constant of eight symbols. The floor follows the error with the same
constant. ``bound_gain`` is in quarters, so the default of 6 puts the bound
at 1.5 times the floor. ``bound_ceiling`` stops a block whose echo was never
canceled from raising its own bound above the residual it should remove,
so such a block still adapts when rotation selects it. It should be set
from the expected upstream level. Its reset value of 256 suits a mean
upstream magnitude of about 100. With no ceiling at all (0xFFFF) the floor
follows the uncanceled echo within a few symbols and adaptation from
cleared memories stalls, which the model's convergence study shows.

Every block of every accepted burst is rewritten this way, selected or not.
The floor and level arithmetic is done at 18 bits and the results fit 16.

Partition timing
----------------

Bursts
~~~~~~

A beat is a cycle with ``rx_valid`` high at the partition's input register.
``ref_valid`` is expected to equal ``rx_valid``. A beat with ``rx_valid`` high
and ``ref_valid`` low still uses ``ref_data`` as it stands, and each cycle in
which the two differ increments ``valid_mismatch``.

A burst starts at a beat whose previous cycle had no beat, or at the beat
after the 2,048th beat of a burst (which also increments ``long_bursts``
when the burst that ran past 2,048 beats was accepted). The bin index of a
beat is its count since the burst start. A burst ends at the first cycle
without a beat. The first 2,048 beats of a longer stream are a full burst. A burst that ends after fewer than 2,048
beats increments ``short_bursts``. A burst of exactly 2,048 beats is full and
increments ``symbols``.

Bursts are accepted only once the partition is ready (see Resets). A burst
that started before the partition was ready is dropped to its end, so no
canceled bin leaves for any of its beats.

Every beat of an accepted burst produces a canceled bin, full or short.

Pipeline
~~~~~~~~

Edges are counted from the top's receive station (edge 0). Cycle s is the
cycle in which bin 0 of a burst is held in the partition's input register.

=====  =========  ====================================================
edge   place      work
=====  =========  ====================================================
0      top        receive and reference stations
1      partition  input register, bin index, burst start and end
2      partition  bank macro captures the read address of an even bin
3      partition  bank output register, 4:1 bank select, odd half held
4      partition  tap stage 1 (partial products and compression)
5      partition  tap stage 2 (complex combine, subtract from x)
6      partition  round, saturate, output register
7      top        output station
=====  =========  ====================================================

A bin at the receive pins in cycle c leaves at the output pins in cycle
c + 8. The limit is 10 cycles.

Coefficient memory
~~~~~~~~~~~~~~~~~~

The 2,048 coefficients lie in four ``fakeram_256x64`` banks, two bins to a
word. For bin n the word is ``n[10:1]``, the bank ``n[2:1]`` and the address
``n[10:3]``. The even bin is in bits 31:0 (I in 31:16, Q in 15:0), the odd
bin in 63:32 (I in 63:48, Q in 47:32).

The read of word j is presented to its bank in cycle s + 2j (the even bin
is in the input register). Its write, with both updated halves, is
presented in cycle s + 2j + 12. Within one burst a bank is read every eight
cycles and written at offset 12, so the two never meet. A read and a write
can meet on one bank only across two bursts. The read then takes the bank
and the write waits one cycle in the bank's holding register. They are
always to different words in that case.

Statistics memory
~~~~~~~~~~~~~~~~~

The 128 words lie in one ``fakeram7_128x64``. The read of block b is
presented in cycle s + 16b and its write in cycle s + 16b + 28. A read and
a write meet only across bursts, when the idle gap is exactly 12 cycles
(block 127's write against the next burst's block 0). The read then takes
the port and the write waits one cycle in a holding register. The norm
readout (below) never takes a cycle that a burst read, a burst write or
the holding register needs.

Short bursts
~~~~~~~~~~~~

A short burst is found in cycle s + L, where L is its beat count and the
input register holds no beat. Every coefficient write and statistics write
of that burst that would be presented in cycle s + L or later is dropped.
So word j is written only if ``2j + 12 < L`` and block b only if
``16b + 28 < L``. Writes of an earlier full burst are never dropped. This
keeps a following burst from reading a word or block before the write that
it depends on, and keeps such a late write from overwriting that burst's
own update. Outputs of a short burst are not affected.

Selection
~~~~~~~~~

A partition holds two 128-bit masks. The current mask decides which blocks
adapt. The next mask is filled from the selector.

* The first ``sel_valid`` beat of a selection clears the next mask and its
  complete flag, then sets its own bit. A beat is first when no selection
  is in progress, that is, at the first beat after reset or after a beat
  with ``sel_last``.
* A ``sel_valid`` beat with ``sel_last`` sets the complete flag.
* At a burst start, and in any cycle without a beat in the input register,
  if the complete flag is set, the next mask is copied to the current mask,
  and the next mask and its flag are cleared (the swap).
* At a burst start without a swap the current mask is kept, and if a
  selection was requested for an earlier burst and has not completed,
  ``late_selections`` increments.
* The swap (or the lack of one) is decided on the state before the cycle.

A selection that completes after its burst has started is therefore
swapped in at the first cycle after that burst, and the next burst runs on
it unless a newer selection completes first. A request rises 14 cycles
after the last beat of a full burst and is served within about 720 cycles,
so a complete selection is always swapped in before the first beat of the
next one, and a partial selection is never used.

The mask bit of a bin is taken in its input-register cycle and carried
with the bin, so a swap never changes the updates of a burst whose bins
are still in the pipeline. After a core reset both
masks are clear, so the first accepted burst adapts nothing.

Norm readout
~~~~~~~~~~~~

In the cycle after block 127's write of a full burst is done, the partition
raises ``norm_req``, unless a request or readout is already in progress, in
which case the request is raised in the cycle after that readout ends.
When ``norm_grant`` is seen in the partition's input register in cycle t,
``norm_req`` falls in cycle t + 1, and the readout reads blocks 0 to 127 in
order, one read in each cycle from t + 1 on in which the statistics port is
free. The norm of a block read in cycle u appears on ``norm_valid`` and
``norm_data`` in cycle u + 2. A readout reads the memory as it is at that
cycle, so a following burst may already have rewritten some blocks.

Selector
~~~~~~~~

The selector serves one partition at a time. Its inputs from each
partition are registered, and its outputs are registered.

1. Idle. When a registered request is seen, the selector grants the first
   requesting partition after the one served last, in the order 0, 1, 2, 3.
   ``norm_grant`` is high for one cycle.
2. Collect. It takes 128 valid norm beats, one per valid cycle, into a
   sorter of ``SELECT_LARGEST`` (K) slots, keeping the K largest norms.
   Ties go to the lower block number, so a new beat goes behind slots of
   equal norm.
3. Mask. One cycle builds a 128-bit mask of the K chosen blocks.
4. Largest. K beats, one per cycle, from the largest norm down.
5. Rotation. Starting at the partition's rotation pointer, the selector
   looks at one block per cycle and sends each block that is not in the
   mask, until it has sent ``SELECT_ROTATING`` (8). The last beat carries
   ``sel_last``. The pointer then moves to the block after the last one
   sent, modulo 128.
6. Back to idle in the next cycle.

Grants to partitions that finish together leave 159 cycles apart, plus one
cycle for each block that the rotation skips. The partition served last
gets its ``sel_last`` in time for a burst when the idle gap is at least 652
cycles with no skips, and 716 in the worst case. K is 16, the value that brings the whole cluster nearest its
estimate of 106,000 cells at the first synthesis (see the size record in the
README). The rotation pointers reset to 0.

Configuration and status
------------------------

Register ring
~~~~~~~~~~~~~

The ring is a byte-wide link on ``ring_clk``. A packet is four bytes on four
consecutive cycles with ``ring_in_valid`` high, and packets are separated by
at least one idle cycle.

======  =========================================================
byte    contents
======  =========================================================
0       header: bit 7 write, bit 6 done, bits 5:3 zero, bits 2:0 hop
1       register address
2       data bits 15:8
3       data bits 7:0
======  =========================================================

The nodes are the top (hop 0) and partitions 0 to 3 (hops 1 to 4) in ring
order. A node whose incoming hop is 0 is the target. It performs the write,
or replaces bytes 2 and 3 with the register's value for a read, and sets
the done bit. Every node passes the packet on with the hop decremented
modulo 8, so no later node sees hop 0 again. An address that a node does
not hold reads as 0, ignores writes, and is still marked done. Each node
delays the ring by two cycles, and the top adds one output register, so a
packet leaves ``ring_out`` 11 ring cycles after it entered ``ring_in``.

Registers
~~~~~~~~~

The register map of each node is in :doc:`interface`. A partition's
configuration registers live in the core domain and are written from the
ring by a toggle handshake, while the ring node keeps its own copy for
reads. The core domain copies its status and counters into a held register
set and hands them to the ring domain by a second toggle handshake, which
repeats as long as both domains run. A count reaches the ring's copy at
most five core cycles and six ring cycles after the counted beat is in the
partition's input register, that is 11 ring cycles at the reference rate.
After a counter write, a read of that counter returns 0 from the write's
own packet on, until a count captured after the core has applied the clear
has reached the ring's copy. The first counts after a clear can therefore
take one more round, up to eight core cycles and nine ring cycles after their beat (17
ring cycles at the reference rate).

``pll_control`` and ``pll_config`` at the top take ``rst_n`` only, so a ring
reset leaves the PLL running. The PLL's configuration pins can therefore
change only while its reset pin is asserted, which is the reason for the
one timing exception on those pins. The PLL model asserts this.

Clocks
------

=============  ==================================  ==========  =============
clock          source                              period      reaches
=============  ==================================  ==========  =============
core_clk       PLL output through the clock        1.000 ns    datapath, selector, stations
               switch and the bypass mux
test_clk       port, through the mux in test mode  10 ns       every core-domain flop in test modes
ring_clk       port                                10 ns       ring nodes, PLL control
pll_ref_clk    port                                10 ns       PLL reference pin, clock switch,
                                                               the core before lock
=============  ==================================  ==========  =============

The functional clocks are asynchronous to each other. Every crossing is a
two-flop synchronizer or held data qualified by one. Outside the clock
switch the synchronizers are ``ec_sync`` instances.

The core clock comes from a glitch-free switch (``ec_clock_switch``) ahead
of the bypass mux. It passes ``pll_ref_clk`` until the PLL reports lock,
then the PLL output, and it goes back to the reference whenever lock drops
or a PLL stop is requested (``rst_n`` low, ``pll_control.pll_reset`` set or
``test_mode`` high). The core domain therefore has a clock whenever it is
held in reset, apart from the pauses at each hand-over, at 100 MHz before
lock and at 1 GHz after it.

A small state machine on the reference's falling edge hands the clock over.
On lock it closes the reference gate, then asks the PLL branch to open,
which it does on the PLL's second falling edge. On the way back it drops
the request, waits five reference cycles and until the PLL branch is seen
closed through two reference stages, and only then opens the reference
gate. Each gate is a clock gating cell whose enable changes only while its
clock is low, so no pulse is shortened. The PLL branch's flops are cleared
only by the PLL reset pin, which can be high from power-up with no edge, so
its gate also takes a qualifier (``pll_allowed``), a flop on the
reference's falling edge. The qualifier is cleared while the PLL reset pin
is high and set at the edge where the reference gate closes for a
hand-over. It therefore rises a reference cycle before the request, while
the branch's flops are still low. It falls only at an edge where the reset
pin has held the PLL output low and cleared the branch, so it never moves
the gate's enable near a PLL edge. Lock itself
stays out of that enable. It changes on the reference at any phase of the
PLL clock, and a lock fall inside the gate's enable setup would shorten a
pulse (the design review, Lock term of the PLL gate, F1). On the way to
the PLL the core clock stays low for 10 ns plus one and a half to two and a
half PLL periods, and on the way back for 65 ns less one to two PLL periods
(about 12 ns and 63 ns at the default multiplier of 10, up to 35 ns and
down to 45 ns at 1). Once the switch is back on the
reference after a lock loss, the PLL branch may open again only after the
reference gate has opened.

A stop from the ring reaches the PLL's reset pin only after the switch is
back on the reference, at most 110 ns (a ring and ten reference cycles)
after the bit is set, so
the last PLL pulse is whole. A stop that ends earlier still holds the PLL
in reset for one reference cycle. The PLL's multiplier and bandwidth pins
take a new ``pll_config`` only once the PLL is seen held in reset in the
ring domain, and the stop stays requested until then, even if
``pll_reset`` is cleared sooner. ``rst_n`` and ``test_mode`` reset the PLL at once, so the
falling edge of ``rst_n`` can cut one PLL pulse short on the core clock and
on the forwarded clocks. The neighbours must therefore share ``rst_n``.

The stream interfaces run on ``core_clk``, which is made inside the cluster.
The top therefore forwards it on ``core_clk_south`` and ``core_clk_north``,
taken from the balanced tree beside the stream pins. The receive FFT and
the downstream reference must launch ``rx*`` and ``ref*`` from these clocks,
and the next block must capture ``out*`` with them. The port budgets are
stated against the mean clock arrival at the registers, and the forwarded
clock leaves its pin within the port skew of that arrival, so a neighbour
that uses it sees the budgets as stated.

Resets
------

=============  ============================================================
reset          effect
=============  ============================================================
rst_n          everything: PLL control (PLL reset asserted while low,
               default configuration), ring domain, configuration,
               handshakes and core domain, in the top and every partition
ring_rst_n     the ring domain alone. Configuration, handshake toggles,
               PLL control and the datapath keep running.
soft_reset     the core domain alone, in the top and all partitions
               (top register), followed by the memory sweep
PLL lock low   the core domain, from the switch's return to the
               reference until the PLL output is passed to the core again
=============  ============================================================

Only ``rst_n`` asserts the core reset asynchronously. In the top, the
soft reset passes an ``ec_sync`` on the core clock, and the switch's
hand-over to the PLL (a register on the reference) enters the core reset
synchronizer (``ec_reset_sync_run``) as a run request on its data input,
gated by the synchronized soft reset. A soft reset therefore asserts the
core reset on the fourth core edge after the write. The run request rises
one to three reference cycles after the first PLL pulse on the core clock,
and the core leaves reset two core edges after that. The top drives each partition's
``core_rst_n`` from that synchronized reset. A partition synchronizes ``rst_n``, ``ring_rst_n``
and ``core_rst_n`` into its domains with ``ec_reset_sync``. Its core domain
resets on ``rst_n`` or ``core_rst_n``, its ring domain on ``rst_n`` or
``ring_rst_n``, and its configuration registers and handshake toggles on
``rst_n`` alone.

Each pin reset asserts asynchronously at its synchronizer and every reset
deasserts two edges of the domain's clock after its input rises. Flops
take it synchronously, at the next edge. A reset ends when it deasserts,
at the second edge of its domain's clock after its pin rises.

==========  =========  ===================================================
reset       minimum    reason
==========  =========  ===================================================
rst_n       120 ns     the hand-back to the reference after ``rst_n``
                       falls (at most 90 ns, when lock drops only after
                       the stop has passed the switch's two reference
                       stages), then three reference and ring cycles
ring_rst_n  30 ns      three ring cycles
soft_reset  one write  the bit holds the core in reset until cleared
==========  =========  ===================================================

While the PLL is in reset or unlocked, the core runs on the reference and
is held in reset, so every core flop sees the reset on a running clock. A
partition's core leaves reset two core edges after the top's. After a lock
loss or a ring stop the core runs two reference edges before its reset
acts. The partitions'
configuration registers and handshakes, which only ``rst_n`` resets, run on
the reference whenever the PLL is in reset or unlocked.

The top holds ``out*_valid`` low while its core reset is asserted, because
the out stations take the reset only at the next edge, which is also the
edge on which the neighbour captures.

After the core domain leaves reset, the partition clears both memories in
a sweep of 256 cycles and then sets ``status.ready``. Ports in the first
cycle after each reset:

==========  ============================================================
reset       first cycle after it ends
==========  ============================================================
rst_n       ``out*_valid`` low; the core clock and the forwarded clocks run
            at the reference rate until the PLL locks; ring packets pass
            from the next cycle
ring_rst_n  ring packets pass; streams continue undisturbed
core reset  ``out*_valid`` low; beats are dropped until ready; ring
            packets pass; configuration reads return held values
==========  ============================================================

While a domain is in reset, none of its ports accepts a transfer:
``out*_valid`` and ``norm_*`` stay low, beats are dropped, and ring bytes
entering a node in reset are lost.

Test modes
----------

With ``test_mode`` high, the PLL reset pin is held asserted, the clock
switch stays on the reference, lock and the soft reset are ignored, both
domains take their resets straight
from ``rst_n`` through the synchronizers' bypass, and ``test_clk`` drives the
core domain through the bypass mux. ``scan_en`` selects shift. Each
partition has two core-domain chains and one ring-domain chain, and the
top has one of each, 14 chains in all at the top's ports. Synchronizer
first stages, reset synchronizers and the clock switch's flops are not in
any chain.
