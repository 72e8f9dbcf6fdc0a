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
