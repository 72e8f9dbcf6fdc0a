R3: flat timing, summary and worst path of each kind
====================================================

Written by ``flow/scripts/flat_worst_paths.py``, which ``make flat`` (or
``make -f flow/flat.mk flat``) runs after its sta sessions, from the reports
in ``build/flat/<mode>_<corner>/``. Do not edit it by hand.

Views read (SHA-256, first 12 digits):

* ``build/ec_partition/views/ec_partition.v`` 1cab937095ab
* ``build/ec_cluster/views/ec_cluster.v`` 73697b5ad5c8

Summary lines
-------------

::

  func     SS, setup 17.5 ps TNS 0.0 ps (0), hold 24.6 ps TNS 0.0 ps (0), recovery 581.7 ps, removal none, annotation complete, untimed registers 0, port skew 28.5 ps on core_clk PASS, PLL 14.0 ps, 0 misses, PASS
  func     FF, setup 300.8 ps TNS 0.0 ps (0), hold 3.2 ps TNS 0.0 ps (0), recovery 776.7 ps, removal none, annotation complete, untimed registers 0, port skew 24.5 ps on core_clk PASS, PLL 9.2 ps, 0 misses, PASS
  shift    SS, setup 20.4 ps TNS 0.0 ps (0), hold 24.6 ps TNS 0.0 ps (0), recovery 508.2 ps, removal none, annotation complete, untimed registers 0, port skew 28.5 ps on test_clk PASS, PLL 14.0 ps, 0 misses, PASS
  shift    FF, setup 299.2 ps TNS 0.0 ps (0), hold 3.2 ps TNS 0.0 ps (0), recovery 732.0 ps, removal none, annotation complete, untimed registers 0, port skew 24.5 ps on test_clk PASS, PLL 9.2 ps, 0 misses, PASS
  capture  SS, setup 20.4 ps TNS 0.0 ps (0), hold 22.2 ps TNS 0.0 ps (0), recovery 508.2 ps, removal none, annotation complete, untimed registers 0, port skew 28.5 ps on test_clk PASS, PLL 14.0 ps, 0 misses, PASS
  capture  FF, setup 299.2 ps TNS 0.0 ps (0), hold 2.0 ps TNS 0.0 ps (0), recovery 732.0 ps, removal none, annotation complete, untimed registers 0, port skew 24.5 ps on test_clk PASS, PLL 9.2 ps, 0 misses, PASS

Worst slack of each kind (ps)
-----------------------------

============================  ==========  ==========  ==========  ==========  ==========  ==========
kind                             func SS     func FF    shift SS    shift FF  capture SS  capture FF
============================  ==========  ==========  ==========  ==========  ==========  ==========
setup inside a partition            17.5       417.1       500.9       758.2       500.9       758.2
setup top only                     257.9       372.7       831.4       923.5       831.4       923.5
setup partition to top             427.8       690.8      9427.8      9690.8      9427.8      9690.8
setup top to partition             112.2       500.5      9112.1      9500.5      9112.1      9500.5
setup partition to partition      9426.7      9690.3      9426.7      9690.3      9426.7      9690.3
setup port to register             106.0       306.0        20.4       438.1        20.4       438.1
setup register to port              84.9       300.8      5409.4      5668.5      5405.5      5663.5
hold inside a partition             29.4         6.5        29.4         6.5        29.4         6.5
hold top only                       25.8         3.2        25.8         3.2        25.8         3.2
hold partition to top              110.1        48.5       110.1        48.5       110.1        48.5
hold top to partition              146.1        62.3       146.1        62.3       146.1        62.3
hold partition to partition        214.7        97.5       214.7        97.5       214.7        97.5
hold port to register               24.6        16.6        24.6         7.9        22.2         2.0
hold register to port              123.5        54.7       119.6        54.7       123.5        54.7
============================  ==========  ==========  ==========  ==========  ==========  ==========

Worst path of each kind over all sessions
-----------------------------------------

::

  setup inside a partition, func SS, 17.5 ps
    u_part0/u_tap.r_p3[11]$_DFF_P_
    -> u_part0/u_tap.partial_iq_p4[0][58]$_DFF_P_
  setup top only, func SS, 257.9 ps
    u_clock_switch.pll_enable$_DFF_NP0_
    -> u_clock_switch.u_pll_gate.u_icg
  setup partition to top, func SS, 427.8 ps
    u_part2/u_tap.out_data[0]$_DFF_P_
    -> g_channel[2].u_out_station.out_data[0]$_DFF_P_
  setup top to partition, func SS, 112.2 ps
    g_channel[2].u_rx_station.out_valid$_SDFF_PN0_
    -> u_part2/u_coef_store.g_bank[2].u_hold_gate.u_icg
  setup partition to partition, func SS, 9426.7 ps
    u_part0/u_ring_node.ring_out_data[3]$_DFF_P_
    -> u_part1/u_ring_node.byte_data[3]$_DFF_P_
  setup port to register, shift SS, 20.4 ps
    rst_n
    -> u_part1/u_framer.current_mask[58]$_SDFFE_PN0P_
  setup register to port, func SS, 84.9 ps
    u_core_reset.second_stage$_DFF_PN0_
    -> out3_valid
  hold inside a partition, func FF, 6.5 ps
    u_part0/u_block_stats.sum_w[8]$_DFFE_PP_
    -> u_part0/u_block_stats.sum_w[10]$_DFFE_PP_
  hold top only, func FF, 3.2 ps
    u_core_reset.first_stage$_DFF_PN0_
    -> u_core_reset.second_stage$_DFF_PN0_
  hold partition to top, func FF, 48.5 ps
    u_part3/u_ring_node.ring_out_data[5]$_DFF_P_
    -> u_ring_node.ring_out_data[5]$_DFF_P_
  hold top to partition, func FF, 62.3 ps
    g_channel[0].u_rx_station.out_valid$_SDFF_PN0_
    -> u_part0/u_framer.count_long$_SDFF_PN0_
  hold partition to partition, func FF, 97.5 ps
    u_part1/u_ring_node.ring_out_valid$_SDFF_PN0_
    -> u_part2/u_ring_node.byte_valid$_SDFF_PN0_
  hold port to register, capture FF, 2.0 ps
    ref3_data[18]
    -> g_channel[3].u_ref_station.out_data[18]$_DFF_P_
  hold register to port, func FF, 54.7 ps
    u_ring_node.ring_out_data[3]$_DFF_P_
    -> ring_out_data[3]
