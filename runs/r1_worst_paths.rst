R1: flat timing, summary and worst path of each kind
====================================================

Written by ``flow/scripts/flat_worst_paths.py``, which ``make flat`` (or
``make -f flow/flat.mk flat``) runs after its sta sessions, from the reports
in ``build/flat/<mode>_<corner>/``. Do not edit it by hand.

Views read (SHA-256, first 12 digits):

* ``build/ec_partition/views/ec_partition.v`` 1cab937095ab
* ``build/ec_cluster/views/ec_cluster.v`` 697d6b708bc0

Summary lines
-------------

::

  func     SS, setup 17.5 ps TNS 0.0 ps (0), hold 27.3 ps TNS 0.0 ps (0), recovery 597.4 ps, removal none, annotation complete, untimed registers 0, port skew 29.6 ps on core_clk PASS, PLL 14.6 ps, 0 misses, PASS
  func     FF, setup 265.9 ps TNS 0.0 ps (0), hold 6.5 ps TNS 0.0 ps (0), recovery 793.1 ps, removal none, annotation complete, untimed registers 0, port skew 23.7 ps on core_clk PASS, PLL 9.5 ps, 0 misses, PASS
  shift    SS, setup 66.6 ps TNS 0.0 ps (0), hold 27.3 ps TNS 0.0 ps (0), recovery 563.8 ps, removal none, annotation complete, untimed registers 0, port skew 29.6 ps on test_clk PASS, PLL 14.6 ps, 0 misses, PASS
  shift    FF, setup 293.3 ps TNS 0.0 ps (0), hold 6.5 ps TNS 0.0 ps (0), recovery 763.3 ps, removal none, annotation complete, untimed registers 0, port skew 23.8 ps on test_clk PASS, PLL 9.5 ps, 0 misses, PASS
  capture  SS, setup 66.6 ps TNS 0.0 ps (0), hold 22.0 ps TNS 0.0 ps (0), recovery 563.8 ps, removal none, annotation complete, untimed registers 0, port skew 29.6 ps on test_clk PASS, PLL 14.6 ps, 0 misses, PASS
  capture  FF, setup 293.3 ps TNS 0.0 ps (0), hold 6.5 ps TNS 0.0 ps (0), recovery 763.3 ps, removal none, annotation complete, untimed registers 0, port skew 23.8 ps on test_clk PASS, PLL 9.5 ps, 0 misses, PASS

Worst slack of each kind (ps)
-----------------------------

============================  ==========  ==========  ==========  ==========  ==========  ==========
kind                             func SS     func FF    shift SS    shift FF  capture SS  capture FF
============================  ==========  ==========  ==========  ==========  ==========  ==========
setup inside a partition            17.5       417.1       500.9       758.2       500.9       758.2
setup top only                     186.6       377.9       825.9       921.3       825.9       921.3
setup partition to top             409.2       672.1      9409.2      9672.1      9409.2      9672.1
setup top to partition             129.9       511.2      9129.9      9511.2      9129.9      9511.2
setup partition to partition      9416.9      9681.2      9416.9      9681.2      9416.9      9681.2
setup port to register              76.2       291.2        76.6       472.8        76.6       472.8
setup register to port              51.0       265.9      5401.8      5661.0      5398.5      5656.0
hold inside a partition             29.4         6.5        29.4         6.5        29.4         6.5
hold top only                       43.4        11.2        43.4        11.2        43.4        11.2
hold partition to top              103.1        42.3       103.1        42.3       103.1        42.3
hold top to partition              132.9        51.7       132.9        51.7       132.9        51.7
hold partition to partition        214.8        97.7       214.8        97.7       214.8        97.7
hold port to register               27.3        15.6        27.3        15.6        22.0        15.6
hold register to port              113.6        53.0       106.8        47.8       113.8        52.4
============================  ==========  ==========  ==========  ==========  ==========  ==========

Worst path of each kind over all sessions
-----------------------------------------

::

  setup inside a partition, func SS, 17.5 ps
    u_part0/u_tap.r_p3[11]$_DFF_P_
    -> u_part0/u_tap.partial_iq_p4[0][58]$_DFF_P_
  setup top only, func SS, 186.6 ps
    u_selector.slot_norm[2][11]$_DFFE_PP_
    -> u_selector.slot_block[2][3]$_DFFE_PP_
  setup partition to top, func SS, 409.2 ps
    u_part1/u_tap.out_data[0]$_DFF_P_
    -> g_channel[1].u_out_station.out_data[0]$_DFF_P_
  setup top to partition, func SS, 129.9 ps
    g_channel[2].u_rx_station.out_valid$_SDFF_PN0_
    -> u_part2/u_coef_store.g_bank[2].u_hold_gate.u_icg
  setup partition to partition, func SS, 9416.9 ps
    u_part2/u_ring_node.ring_out_data[1]$_DFF_P_
    -> u_part3/u_ring_node.byte_data[1]$_DFF_P_
  setup port to register, func SS, 76.2 ps
    ref0_data[6]
    -> g_channel[0].u_ref_station.out_data[6]$_DFF_P_
  setup register to port, func SS, 51.0 ps
    u_core_reset.second_stage$_DFF_PN0_
    -> out3_valid
  hold inside a partition, func FF, 6.5 ps
    u_part0/u_block_stats.sum_w[8]$_DFFE_PP_
    -> u_part0/u_block_stats.sum_w[10]$_DFFE_PP_
  hold top only, func FF, 11.2 ps
    u_selector.mask[61]$_SDFFE_PP0P_
    -> u_selector.mask[59]$_SDFFE_PP0P_
  hold partition to top, func FF, 42.3 ps
    u_part3/u_ring_node.ring_out_data[5]$_DFF_P_
    -> u_ring_node.ring_out_data[5]$_DFF_P_
  hold top to partition, func FF, 51.7 ps
    g_channel[0].u_rx_station.out_valid$_SDFF_PN0_
    -> u_part0/u_framer.count_long$_SDFF_PN0_
  hold partition to partition, func FF, 97.7 ps
    u_part1/u_ring_node.ring_out_valid$_SDFF_PN0_
    -> u_part2/u_ring_node.byte_valid$_SDFF_PN0_
  hold port to register, func FF, 15.6 ps
    ring_in_valid
    -> u_ring_node.byte_valid$_SDFF_PN0_
  hold register to port, shift FF, 47.8 ps
    g_channel[2].u_out_station.out_data[9]$_DFF_P_
    -> out2_data[9]
