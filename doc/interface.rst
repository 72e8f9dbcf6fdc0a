Crocodileclip-EC interface
==========================

This page lists what is seen at the ports of the cluster and of a
partition. The behaviour behind them is in :doc:`specification`.

Cluster ports
-------------

All stream ports are timed on ``core_clk`` and forwarded with it on
``core_clk_south`` (receive and canceled streams) and ``core_clk_north``
(reference streams). ``c`` is the channel, 0 to 3.

=====================  ===  =====  =========================================
port                   dir  bits   function
=====================  ===  =====  =========================================
pll_ref_clk            in   1      PLL reference, 100 MHz
test_clk               in   1      scan clock, 100 MHz, used when test_mode
ring_clk               in   1      register ring clock, 100 MHz
rst_n                  in   1      full reset, active low
ring_rst_n             in   1      ring-domain reset, active low
core_clk_south         out  1      forwarded core clock, south edge
core_clk_north         out  1      forwarded core clock, north edge
rxc_valid              in   1      receive bin valid
rxc_data               in   32     receive bin, I in 31:16, Q in 15:0
refc_valid             in   1      reference bin valid
refc_data              in   24     reference bin, I in 23:12, Q in 11:0
outc_valid             out  1      canceled bin valid
outc_data              out  32     canceled bin, I in 31:16, Q in 15:0
ring_in_valid          in   1      ring byte valid
ring_in_data           in   8      ring byte
ring_out_valid         out  1      ring byte valid
ring_out_data          out  8      ring byte
test_mode              in   1      test mode, static
scan_en                in   1      scan shift enable
scan_in                in   14     scan chain inputs
scan_out               out  14     scan chain outputs
=====================  ===  =====  =========================================

Partition ports
---------------

=====================  ===  =====  =========================================
port                   dir  bits   function
=====================  ===  =====  =========================================
core_clk               in   1      core clock (test_clk in test modes)
ring_clk               in   1      ring clock
rst_n                  in   1      full reset
ring_rst_n             in   1      ring-domain reset
core_rst_n             in   1      core-domain reset from the top
rx_valid               in   1      receive bin valid
rx_data                in   32     receive bin
ref_valid              in   1      reference bin valid
ref_data               in   24     reference bin
out_valid              out  1      canceled bin valid
out_data               out  32     canceled bin
norm_req               out  1      norms ready for the selector
norm_grant             in   1      one-cycle grant from the selector
norm_valid             out  1      norm beat valid
norm_data              out  16     block norm
sel_valid              in   1      selected block valid
sel_index              in   7      selected block number
sel_last               in   1      last block of a selection
ring_in_valid          in   1      ring byte valid
ring_in_data           in   8      ring byte
ring_out_valid         out  1      ring byte valid
ring_out_data          out  8      ring byte
test_mode              in   1      test mode
scan_en                in   1      scan shift enable
scan_in                in   3      scan inputs (two core chains, one ring)
scan_out               out  3      scan outputs
=====================  ===  =====  =========================================

Partition registers
-------------------

Addresses are those of the ring packet's byte 1 at hops 1 to 4. Registers
are 16 bits. Bits not listed read 0 and ignore writes. A write to a counter
clears it, whatever its data. Counters saturate at 65,535. ``symbols``,
``short_bursts`` and ``long_bursts`` count accepted bursts only, and
``valid_mismatch`` counts every cycle with the core domain out of reset in
which ``rx_valid`` and ``ref_valid`` differ.

=======  ================  ======  ==============================================
address  name              reset   function
=======  ================  ======  ==============================================
0x00     id                0xEC01  read only
0x01     control           0x0001  bit 0 adapt_enable
0x02     mu_shift          0x0001  bits 3:0, step is 2^-mu_shift
0x03     bound_gain        0x0006  bits 3:0, in quarters
0x04     bound_floor       0x0010  lower limit of the bound
0x05     bound_ceiling     0x0100  upper limit of the bound
0x10     status            0x0000  read only: bit 0 ready (sweep done), bit 1
                                   write_overrun
0x11     symbols           0       full bursts
0x12     short_bursts      0       bursts under 2,048 beats
0x13     long_bursts       0       bursts past 2,048 beats
0x14     valid_mismatch    0       cycles with rx_valid and ref_valid different
0x15     late_selections   0       burst starts with a selection pending
=======  ================  ======  ==============================================

Top registers
-------------

=======  ============  ======  ==================================================
address  name          reset   function
=======  ============  ======  ==================================================
0x00     id            0xEC00  read only
0x01     pll_control   0x0000  bit 0 pll_reset, bit 1 soft_reset
0x02     pll_config    0x004A  bits 5:0 multiplier (10), bits 7:6 loop bandwidth
                               (1). Taken only while pll_reset is already 1,
                               and passed to the PLL once it is held in reset.
                               The multiplier must lie from 1 to 10: at 0 the
                               PLL gives no output and the core clock stops
                               after lock until a PLL stop or rst_n, and above
                               10 the core runs faster than it is timed for.
0x03     status        0x0000  read only: bit 0 pll_lock (synchronized)
=======  ============  ======  ==================================================

Where requests meet
-------------------

==================================  ==============================================
requests                            outcome
==================================  ==============================================
coefficient read and write on one   The read takes the bank. The write waits one
bank in one cycle                   cycle in the bank's holding register. They are
                                    always to different words (only across bursts).
statistics read, held write and     Priority: burst read, then the held write, then
norm readout on the one port        the readout. The readout skips the cycle and
                                    ``norm_valid`` is low in the matching cycle.
two or more ``norm_req`` at the     Round robin in the order 0, 1, 2, 3 after the
selector                            partition served last; after reset partition 0
                                    wins first. One grant at a time.
``sel_valid`` first beat and a      The swap is decided on the masks as they were
burst start in one cycle            before the cycle, then the beat starts the new
                                    next mask.
a complete selection and a cycle    The selection is swapped in, so it waits for
without a beat                      no burst start and the next selection cannot
                                    clear it unused.
ring write while the previous       The write is ignored and ``status.write_overrun``
configuration write is still in     is set until a ring or full reset. Two writes to
its handshake                       one partition always complete when they start
                                    five ring cycles apart while the core clock runs
                                    from the PLL at a multiplier of 2 or more, six
                                    apart while it runs at the reference rate (PLL
                                    in reset or unlocked, or a multiplier of 1), and
                                    eleven apart when a PLL stop may hand the clock
                                    back to the reference between them. Writes to
                                    0x01 to 0x05 and counter clears take the
                                    handshake. Other writes never overrun.
ring read of a register being       The read returns the ring node's copy, which
written                             holds the new value from the write's own
                                    packet on, unless that write was ignored as
                                    an overrun. A cleared counter's copy reads 0
                                    until a count taken after the core has
                                    applied the clear reaches the ring.
counter clear and a counted event   The clear wins; the event in that cycle is not
in one cycle                        counted.
==================================  ==============================================
