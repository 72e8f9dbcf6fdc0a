F2: flat timing, summary and worst path of each kind
====================================================

Written by ``flow/scripts/flat_worst_paths.py``, which ``make flat`` (or
``make -f flow/flat.mk flat``) runs after its sta sessions, from the reports
in ``build/flat/<mode>_<corner>/``. Do not edit it by hand.

Views read (SHA-256, first 12 digits):

* ``build/ec_partition/views/ec_partition.v`` ba10a38c30d8
* ``build/ec_cluster/views/ec_cluster.v`` e46fa74679f6

Summary lines
-------------

::

  func     SS, setup 14.2 ps TNS 0.0 ps (0), hold 25.9 ps TNS 0.0 ps (0), recovery 609.3 ps, removal 182.4 ps, annotation complete, untimed registers 0, port skew 48.3 ps on core_clk FAIL, PLL 8.7 ps, 1 misses, PASS
  func     FF, setup 263.5 ps TNS 0.0 ps (0), hold 1.6 ps TNS 0.0 ps (0), recovery 795.2 ps, removal 84.0 ps, annotation complete, untimed registers 0, port skew 46.0 ps on core_clk FAIL, PLL 4.9 ps, 1 misses, PASS
  shift    SS, setup 225.2 ps TNS 0.0 ps (0), hold 25.9 ps TNS 0.0 ps (0), recovery 722.2 ps, removal none, annotation complete, untimed registers 0, port skew 48.3 ps on test_clk FAIL, PLL 8.7 ps, 1 misses, PASS
  shift    FF, setup 520.0 ps TNS 0.0 ps (0), hold 1.6 ps TNS 0.0 ps (0), recovery 836.0 ps, removal none, annotation complete, untimed registers 0, port skew 46.0 ps on test_clk FAIL, PLL 4.9 ps, 1 misses, PASS
  capture  SS, setup 225.2 ps TNS 0.0 ps (0), hold 23.1 ps TNS 0.0 ps (0), recovery 722.2 ps, removal none, annotation complete, untimed registers 0, port skew 48.3 ps on test_clk FAIL, PLL 8.7 ps, 1 misses, PASS
  capture  FF, setup 520.0 ps TNS 0.0 ps (0), hold 1.6 ps TNS 0.0 ps (0), recovery 836.0 ps, removal none, annotation complete, untimed registers 0, port skew 46.0 ps on test_clk FAIL, PLL 4.9 ps, 1 misses, PASS

Worst slack of each kind (ps)
-----------------------------

============================  ==========  ==========  ==========  ==========  ==========  ==========
kind                             func SS     func FF    shift SS    shift FF  capture SS  capture FF
============================  ==========  ==========  ==========  ==========  ==========  ==========
setup inside a partition            14.2       399.8       474.3       740.0       474.3       740.0
setup top only                     256.3       597.5       931.4       964.9       931.4       964.9
setup partition to top             381.8       648.4      9382.3      9648.4      9381.8      9648.4
setup top to partition             141.6       525.2      9141.6      9525.2      9141.6      9525.2
setup partition to partition      9380.2      9647.2      9380.2      9647.2      9380.2      9647.2
setup port to register              55.9       268.5       225.2       520.0       225.2       520.0
setup register to port              77.2       263.5      5463.1      5690.5      5455.4      5686.2
hold inside a partition             25.9         1.6        25.9         1.6        25.9         1.6
hold top only                       46.6        11.8        46.6        11.8        46.6        11.8
hold partition to top               80.2        33.4        80.2        33.4        80.2        33.4
hold top to partition              130.8        18.5       130.8        18.5       130.8        18.5
hold partition to partition        280.5       127.3       280.5       127.3       280.5       127.3
hold port to register               35.9        29.7        31.0        26.9        23.1        23.4
hold register to port              129.9        55.5       122.0        52.0       129.9        55.5
============================  ==========  ==========  ==========  ==========  ==========  ==========

Worst path of each kind over all sessions
-----------------------------------------

::

  setup inside a partition, func SS, 14.2 ps
    u_part0/u_coef_store.coef_p3[22]$_DFF_P_
    -> u_part0/u_tap.partial_iq_p4[0][57]$_DFF_P_
  setup top only, func SS, 256.3 ps
    u_selector.carry_norm[3][25]$_DFF_P_
    -> u_selector.carry_norm[4][6]$_DFF_P_
  setup partition to top, func SS, 381.8 ps
    u_part1/u_tap.out_data[14]$_DFF_P_
    -> g_channel[1].u_out_station.out_data[14]$_DFF_P_
  setup top to partition, func SS, 141.6 ps
    g_channel[2].u_rx_station.out_valid$_SDFF_PN0_
    -> u_part2/u_coef_store.g_bank[1].u_hold_gate.u_icg
  setup partition to partition, func SS, 9380.2 ps
    u_part2/u_ring_node.ring_out_data[0]$_DFF_P_
    -> u_part3/u_ring_node.byte_data[0]$_DFF_P_
  setup port to register, func SS, 55.9 ps
    ref3_data[11]
    -> g_channel[3].u_ref_station.out_data[11]$_DFF_P_
  setup register to port, func SS, 77.2 ps
    g_channel[1].u_out_station.out_data[31]$_DFF_P_
    -> out1_data[31]
  hold inside a partition, func FF, 1.6 ps
    u_part0/u_update.shift_p8[4]$_SDFF_PP0_
    -> u_part0/u_block_stats.sum_e[1]$_DFFE_PP_
  hold top only, func FF, 11.8 ps
    u_selector.slot_block[6][1]$_DFFE_PP_
    -> u_selector.slot_block[4][2]$_DFFE_PP_
  hold partition to top, func FF, 33.4 ps
    u_part3/u_ring_node.ring_out_data[4]$_DFF_P_
    -> u_ring_node.ring_out_data[4]$_DFF_P_
  hold top to partition, func FF, 18.5 ps
    u_selector.norm_grant[3]$_SDFF_PN0_
    -> u_part3/u_block_stats.norm_grant_p1$_SDFF_PN0_
  hold partition to partition, func FF, 127.3 ps
    u_part1/u_ring_node.ring_out_valid$_SDFF_PN0_
    -> u_part2/u_ring_node.byte_valid$_SDFF_PN0_
  hold port to register, capture SS, 23.1 ps
    rx1_data[24]
    -> g_channel[1].u_rx_station.out_data[24]$_DFF_P_
  hold register to port, shift FF, 52.0 ps
    g_channel[0].u_out_station.out_data[15]$_DFF_P_
    -> out0_data[15]
