R6: flat timing, summary and worst path of each kind
====================================================

Written by ``flow/scripts/flat_worst_paths.py``, which ``make flat`` (or
``make -f flow/flat.mk flat``) runs after its sta sessions, from the reports
in ``build/flat/<mode>_<corner>/``. Do not edit it by hand.

Views read (SHA-256, first 12 digits):

* ``build/ec_partition/views/ec_partition.v`` 1cab937095ab
* ``build/ec_cluster/views/ec_cluster.v`` 8e1055391bb8

Summary lines
-------------

::

  func     SS, setup 17.5 ps TNS 0.0 ps (0), hold 25.3 ps TNS 0.0 ps (0), recovery 583.8 ps, removal none, annotation complete, untimed registers 0, port skew 29.3 ps on core_clk PASS, PLL 13.9 ps, 0 misses, PASS
  func     FF, setup 297.1 ps TNS 0.0 ps (0), hold 2.6 ps TNS 0.0 ps (0), recovery 778.8 ps, removal none, annotation complete, untimed registers 0, port skew 26.0 ps on core_clk PASS, PLL 9.2 ps, 0 misses, PASS
  shift    SS, setup 22.8 ps TNS 0.0 ps (0), hold 25.3 ps TNS 0.0 ps (0), recovery 510.0 ps, removal none, annotation complete, untimed registers 0, port skew 29.4 ps on test_clk PASS, PLL 13.9 ps, 0 misses, PASS
  shift    FF, setup 302.3 ps TNS 0.0 ps (0), hold 2.6 ps TNS 0.0 ps (0), recovery 733.6 ps, removal none, annotation complete, untimed registers 0, port skew 26.0 ps on test_clk PASS, PLL 9.2 ps, 0 misses, PASS
  capture  SS, setup 22.8 ps TNS 0.0 ps (0), hold 25.3 ps TNS 0.0 ps (0), recovery 510.0 ps, removal none, annotation complete, untimed registers 0, port skew 29.4 ps on test_clk PASS, PLL 13.9 ps, 0 misses, PASS
  capture  FF, setup 302.3 ps TNS 0.0 ps (0), hold 2.6 ps TNS 0.0 ps (0), recovery 733.6 ps, removal none, annotation complete, untimed registers 0, port skew 26.0 ps on test_clk PASS, PLL 9.2 ps, 0 misses, PASS

Worst slack of each kind (ps)
-----------------------------

============================  ==========  ==========  ==========  ==========  ==========  ==========
kind                             func SS     func FF    shift SS    shift FF  capture SS  capture FF
============================  ==========  ==========  ==========  ==========  ==========  ==========
setup inside a partition            17.5       417.1       500.9       758.2       500.9       758.2
setup top only                     258.6       372.9       831.1       923.6       831.1       923.6
setup partition to top             433.6       700.2      9433.6      9700.2      9433.6      9700.2
setup top to partition             113.8       500.8      9113.8      9500.8      9113.8      9500.8
setup partition to partition      9431.7      9691.5      9431.7      9691.5      9431.7      9691.5
setup port to register              94.3       297.1        22.8       440.1        22.8       440.1
setup register to port              92.1       304.7      5414.3      5675.5      5408.7      5671.0
hold inside a partition             29.4         6.5        29.4         6.5        29.4         6.5
hold top only                       25.6         2.6        25.6         2.6        25.6         2.6
hold partition to top              111.4        48.6       111.4        48.6       111.4        48.6
hold top to partition              140.6        56.0       140.6        56.0       140.6        56.0
hold partition to partition        215.7        98.4       215.7        98.4       215.7        98.4
hold port to register               25.4        16.8        25.4        16.3        25.4        14.1
hold register to port              123.3        54.8       116.9        53.0       121.4        54.8
============================  ==========  ==========  ==========  ==========  ==========  ==========

Worst path of each kind over all sessions
-----------------------------------------

::

  setup inside a partition, func SS, 17.5 ps
    u_part0/u_tap.r_p3[11]$_DFF_P_
    -> u_part0/u_tap.partial_iq_p4[0][58]$_DFF_P_
  setup top only, func SS, 258.6 ps
    u_clock_switch.pll_enable$_DFF_NP0_
    -> u_clock_switch.u_pll_gate.u_icg
  setup partition to top, func SS, 433.6 ps
    u_part3/u_block_stats.norm_data[2]$_DFFE_PP_
    -> u_selector.beat_norm[2]$_DFF_P_
  setup top to partition, func SS, 113.8 ps
    g_channel[2].u_rx_station.out_valid$_SDFF_PN0_
    -> u_part2/u_coef_store.g_bank[2].u_hold_gate.u_icg
  setup partition to partition, func SS, 9431.7 ps
    u_part0/u_ring_node.ring_out_data[1]$_DFF_P_
    -> u_part1/u_ring_node.byte_data[1]$_DFF_P_
  setup port to register, shift SS, 22.8 ps
    rst_n
    -> u_part1/u_framer.current_mask[58]$_SDFFE_PN0P_
  setup register to port, func SS, 92.1 ps
    u_core_reset.second_stage$_DFF_PN0_
    -> out3_valid
  hold inside a partition, func FF, 6.5 ps
    u_part0/u_block_stats.sum_w[8]$_DFFE_PP_
    -> u_part0/u_block_stats.sum_w[10]$_DFFE_PP_
  hold top only, func FF, 2.6 ps
    u_core_reset.first_stage$_DFF_PN0_
    -> u_core_reset.second_stage$_DFF_PN0_
  hold partition to top, func FF, 48.6 ps
    u_part3/u_ring_node.ring_out_data[5]$_DFF_P_
    -> u_ring_node.ring_out_data[5]$_DFF_P_
  hold top to partition, func FF, 56.0 ps
    g_channel[0].u_rx_station.out_valid$_SDFF_PN0_
    -> u_part0/u_framer.count_long$_SDFF_PN0_
  hold partition to partition, func FF, 98.4 ps
    u_part1/u_ring_node.ring_out_valid$_SDFF_PN0_
    -> u_part2/u_ring_node.byte_valid$_SDFF_PN0_
  hold port to register, capture FF, 14.1 ps
    rx3_data[18]
    -> g_channel[3].u_rx_station.out_data[18]$_DFF_P_
  hold register to port, shift FF, 53.0 ps
    g_channel[2].u_out_station.out_data[14]$_DFF_P_
    -> out2_data[14]
