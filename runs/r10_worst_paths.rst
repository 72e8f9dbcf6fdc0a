R10: flat timing, summary and worst path of each kind
=====================================================

Written by ``flow/scripts/flat_worst_paths.py``, which ``make flat`` (or
``make -f flow/flat.mk flat``) runs after its sta sessions, from the reports
in ``build/flat/<mode>_<corner>/``. Do not edit it by hand.

Views read (SHA-256, first 12 digits):

* ``build/ec_partition/views/ec_partition.v`` 87e8b67078e7
* ``build/ec_cluster/views/ec_cluster.v`` f50830b29a91

Summary lines
-------------

::

  func     SS, setup 18.5 ps TNS 0.0 ps (0), hold 29.2 ps TNS 0.0 ps (0), recovery 616.0 ps, removal none, annotation complete, untimed registers 0, port skew 20.7 ps on ring_clk PASS, PLL 18.6 ps, 0 misses, PASS
  func     FF, setup 276.5 ps TNS 0.0 ps (0), hold 7.2 ps TNS 0.0 ps (0), recovery 796.4 ps, removal none, annotation complete, untimed registers 0, port skew 22.1 ps on core_clk PASS, PLL 13.3 ps, 0 misses, PASS
  shift    SS, setup 81.2 ps TNS 0.0 ps (0), hold 29.2 ps TNS 0.0 ps (0), recovery 585.6 ps, removal none, annotation complete, untimed registers 0, port skew 20.7 ps on ring_clk PASS, PLL 18.6 ps, 0 misses, PASS
  shift    FF, setup 296.4 ps TNS 0.0 ps (0), hold 7.2 ps TNS 0.0 ps (0), recovery 773.0 ps, removal none, annotation complete, untimed registers 0, port skew 22.2 ps on test_clk PASS, PLL 13.3 ps, 0 misses, PASS
  capture  SS, setup 81.2 ps TNS 0.0 ps (0), hold 29.2 ps TNS 0.0 ps (0), recovery 585.6 ps, removal none, annotation complete, untimed registers 0, port skew 20.7 ps on ring_clk PASS, PLL 18.6 ps, 0 misses, PASS
  capture  FF, setup 296.4 ps TNS 0.0 ps (0), hold 7.2 ps TNS 0.0 ps (0), recovery 773.0 ps, removal none, annotation complete, untimed registers 0, port skew 22.2 ps on test_clk PASS, PLL 13.3 ps, 0 misses, PASS

Worst slack of each kind (ps)
-----------------------------

============================  ==========  ==========  ==========  ==========  ==========  ==========
kind                             func SS     func FF    shift SS    shift FF  capture SS  capture FF
============================  ==========  ==========  ==========  ==========  ==========  ==========
setup inside a partition            18.5       414.5       503.8       753.6       503.8       753.6
setup top only                     206.6       369.5       828.0       922.0       828.0       922.0
setup partition to top             362.3       656.1      9362.3      9656.1      9362.3      9656.1
setup top to partition              83.5       489.4      9083.5      9489.4      9083.5      9489.4
setup partition to partition      9425.5      9686.4      9425.5      9686.4      9425.5      9686.4
setup port to register             104.2       297.1        81.2       495.1        81.2       495.1
setup register to port              64.9       276.5      5443.4      5693.9      5444.4      5692.7
hold inside a partition             29.2         7.2        29.2         7.2        29.2         7.2
hold top only                       45.8         9.2        45.8         9.2        45.8         9.2
hold partition to top              113.7        50.1       113.7        50.1       113.7        50.1
hold top to partition              133.6        54.2       133.6        54.2       133.6        54.2
hold partition to partition        221.8       102.0       221.8       102.0       221.8       102.0
hold port to register               35.5        12.9        29.9        12.5        30.3        11.9
hold register to port              126.8        58.6       113.1        53.0       112.8        53.7
============================  ==========  ==========  ==========  ==========  ==========  ==========

Worst path of each kind over all sessions
-----------------------------------------

::

  setup inside a partition, func SS, 18.5 ps
    u_part0/u_tap.r_p3[9]$_DFF_P_
    -> u_part0/u_tap.partial_iq_p4[0][58]$_DFF_P_
  setup top only, func SS, 206.6 ps
    u_selector.carry_norm[7][3]$_DFF_P_
    -> u_selector.carry_norm[8][13]$_DFF_P_
  setup partition to top, func SS, 362.3 ps
    u_part1/u_tap.out_data[0]$_DFF_P_
    -> g_channel[1].u_out_station.out_data[0]$_DFF_P_
  setup top to partition, func SS, 83.5 ps
    g_channel[2].u_rx_station.out_valid$_SDFF_PN0_
    -> u_part2/u_coef_store.g_bank[0].u_hold_gate.u_icg
  setup partition to partition, func SS, 9425.5 ps
    u_part0/u_ring_node.ring_out_data[7]$_DFF_P_
    -> u_part1/u_ring_node.byte_data[7]$_DFF_P_
  setup port to register, shift SS, 81.2 ps
    rst_n
    -> u_part2/u_ring_node.mirror_counter[4][3]$_SDFFCE_PN0P_
  setup register to port, func SS, 64.9 ps
    u_core_reset.second_stage$_DFF_PN0_
    -> out3_valid
  hold inside a partition, func FF, 7.2 ps
    u_part3/u_update.index_p11[2]$_DFF_P_
    -> u_part3/u_coef_store.read_bank_p2[0]$_DFF_P_
  hold top only, func FF, 9.2 ps
    g_channel[1].u_rx_station.out_valid$_SDFF_PN0_
    -> g_channel[1].u_rx_station.out_data[29]$_DFF_P_
  hold partition to top, func FF, 50.1 ps
    u_part3/u_ring_node.ring_out_data[6]$_DFF_P_
    -> u_ring_node.ring_out_data[6]$_DFF_P_
  hold top to partition, func FF, 54.2 ps
    g_channel[0].u_rx_station.out_valid$_SDFF_PN0_
    -> u_part0/u_framer.valid_p1$_SDFF_PN0_
  hold partition to partition, func FF, 102.0 ps
    u_part1/u_ring_node.ring_out_valid$_SDFF_PN0_
    -> u_part2/u_ring_node.byte_valid$_SDFF_PN0_
  hold port to register, capture FF, 11.9 ps
    rx2_data[22]
    -> g_channel[2].u_rx_station.out_data[22]$_DFF_P_
  hold register to port, shift FF, 53.0 ps
    g_channel[2].u_out_station.out_data[12]$_DFF_P_
    -> out2_data[12]
