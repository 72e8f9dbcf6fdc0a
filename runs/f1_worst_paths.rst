F1: worst flat path of each kind
================================

Written by flow/scripts/flat_worst_paths.py from the flat run's path reports (build/flat/<mode>_<corner>/paths_<kind>.rpt,
run F1): for each kind the path with the least slack among those reported,
with its slack in ps, start and end.

func_SS
-------

::

    inside_u_part0_hold                25.91  u_part0/u_coef_store.coef_p3[16]$_DFF_P_ -> u_part0/u_tap.partial_iq_p4[0][2]$_DFF_P_
    inside_u_part0_setup               14.19  u_part0/u_coef_store.coef_p3[22]$_DFF_P_ -> u_part0/u_tap.partial_iq_p4[0][57]$_DFF_P_
    inside_u_part1_hold                31.46  u_part1/u_update.abs_w_q_p11[5]$_DFF_P_ -> u_part1/u_coef_store.g_bank[0].hold_data[52]$_DFF_P_
    inside_u_part1_setup               19.39  u_part1/u_update.partial_qq_p7[0][22]$_DFF_P_ -> u_part1/u_update.product_qq_p8[25]$_DFF_P_
    inside_u_part2_hold                31.46  u_part2/u_update.abs_w_q_p11[5]$_DFF_P_ -> u_part2/u_coef_store.g_bank[0].hold_data[52]$_DFF_P_
    inside_u_part2_setup               19.39  u_part2/u_update.partial_qq_p7[0][22]$_DFF_P_ -> u_part2/u_update.product_qq_p8[25]$_DFF_P_
    inside_u_part3_hold                26.08  u_part3/u_coef_store.coef_p3[16]$_DFF_P_ -> u_part3/u_tap.partial_iq_p4[0][2]$_DFF_P_
    inside_u_part3_setup               14.40  u_part3/u_coef_store.coef_p3[22]$_DFF_P_ -> u_part3/u_tap.partial_iq_p4[0][57]$_DFF_P_
    partition_to_partition_hold       280.47  u_part1/u_ring_node.ring_out_data[4]$_DFF_P_ -> u_part2/u_ring_node.byte_data[4]$_DFF_P_
    partition_to_partition_setup     9380.22  u_part2/u_ring_node.ring_out_data[0]$_DFF_P_ -> u_part3/u_ring_node.byte_data[0]$_DFF_P_
    partition_to_top_hold              80.15  u_part3/u_ring_node.ring_out_data[4]$_DFF_P_ -> u_ring_node.ring_out_data[4]$_DFF_P_
    partition_to_top_setup            381.78  u_part1/u_tap.out_data[14]$_DFF_P_ -> g_channel[1].u_out_station.out_data[14]$_DFF_P_
    port_to_register_hold              35.93  rx1_data[24] -> g_channel[1].u_rx_station.out_data[24]$_DFF_P_
    port_to_register_setup             55.86  ref3_data[11] -> g_channel[3].u_ref_station.out_data[11]$_DFF_P_
    register_to_port_hold             129.88  g_channel[2].u_out_station.out_data[23]$_DFF_P_ -> out2_data[23]
    register_to_port_setup             77.20  g_channel[1].u_out_station.out_data[31]$_DFF_P_ -> out1_data[31]
    top_only_hold                      46.58  u_selector.slot_block[6][1]$_DFFE_PP_ -> u_selector.slot_block[4][2]$_DFFE_PP_
    top_only_setup                    256.26  u_selector.carry_norm[3][25]$_DFF_P_ -> u_selector.carry_norm[4][6]$_DFF_P_
    top_to_partition_hold             130.80  g_channel[3].u_rx_station.out_valid$_SDFF_PN0_ -> u_part3/u_framer.count_long$_SDFF_PN0_
    top_to_partition_setup            141.58  g_channel[2].u_rx_station.out_valid$_SDFF_PN0_ -> u_part2/u_coef_store.g_bank[1].u_hold_gate.u_icg

func_FF
-------

::

    inside_u_part0_hold                 1.57  u_part0/u_update.shift_p8[4]$_SDFF_PP0_ -> u_part0/u_block_stats.sum_e[1]$_DFFE_PP_
    inside_u_part0_setup              399.84  u_part0/u_tap.r_p3[11]$_DFF_P_ -> u_part0/u_tap.partial_qq_p4[0][59]$_DFF_P_
    inside_u_part1_hold                 9.73  u_part1/u_block_stats.write_data[54]$_SDFFE_PP0P_ -> u_part1/u_block_stats.write_data[48]$_SDFFE_PP0P_
    inside_u_part1_setup              399.84  u_part1/u_tap.r_p3[11]$_DFF_P_ -> u_part1/u_tap.partial_qq_p4[0][59]$_DFF_P_
    inside_u_part2_hold                 9.73  u_part2/u_block_stats.write_data[54]$_SDFFE_PP0P_ -> u_part2/u_block_stats.write_data[48]$_SDFFE_PP0P_
    inside_u_part2_setup              399.84  u_part2/u_tap.r_p3[11]$_DFF_P_ -> u_part2/u_tap.partial_qq_p4[0][59]$_DFF_P_
    inside_u_part3_hold                 1.74  u_part3/u_update.shift_p8[4]$_SDFF_PP0_ -> u_part3/u_block_stats.sum_e[1]$_DFFE_PP_
    inside_u_part3_setup              399.84  u_part3/u_tap.r_p3[11]$_DFF_P_ -> u_part3/u_tap.partial_qq_p4[0][59]$_DFF_P_
    partition_to_partition_hold       127.31  u_part1/u_ring_node.ring_out_valid$_SDFF_PN0_ -> u_part2/u_ring_node.byte_valid$_SDFF_PN0_
    partition_to_partition_setup     9647.17  u_part2/u_ring_node.ring_out_data[0]$_DFF_P_ -> u_part3/u_ring_node.byte_data[0]$_DFF_P_
    partition_to_top_hold              33.42  u_part3/u_ring_node.ring_out_data[4]$_DFF_P_ -> u_ring_node.ring_out_data[4]$_DFF_P_
    partition_to_top_setup            648.39  u_part1/u_tap.out_data[14]$_DFF_P_ -> g_channel[1].u_out_station.out_data[14]$_DFF_P_
    port_to_register_hold              29.74  ref1_data[16] -> g_channel[1].u_ref_station.out_data[16]$_DFF_P_
    port_to_register_setup            268.47  ref3_data[11] -> g_channel[3].u_ref_station.out_data[11]$_DFF_P_
    register_to_port_hold              55.53  g_channel[0].u_out_station.out_data[15]$_DFF_P_ -> out0_data[15]
    register_to_port_setup            263.51  g_channel[1].u_out_station.out_data[31]$_DFF_P_ -> out1_data[31]
    top_only_hold                      11.80  u_selector.slot_block[6][1]$_DFFE_PP_ -> u_selector.slot_block[4][2]$_DFFE_PP_
    top_only_setup                    597.52  u_selector.carry_norm[3][20]$_DFF_P_ -> u_selector.slot_norm[7][9]$_DFFE_PP_
    top_to_partition_hold              18.53  u_selector.norm_grant[3]$_SDFF_PN0_ -> u_part3/u_block_stats.norm_grant_p1$_SDFF_PN0_
    top_to_partition_setup            525.17  g_channel[2].u_rx_station.out_valid$_SDFF_PN0_ -> u_part2/u_coef_store.g_bank[3].u_hold_gate.u_icg

shift_SS
--------

::

    inside_u_part0_hold                32.58  u_part0/u_coef_store.coef_p3[17]$_DFF_P_ -> u_part0/u_coef_store.read_valid_p2$_SDFF_PN0_
    inside_u_part0_setup              474.31  u_part0/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part0/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    inside_u_part1_hold                32.58  u_part1/u_coef_store.coef_p3[17]$_DFF_P_ -> u_part1/u_coef_store.read_valid_p2$_SDFF_PN0_
    inside_u_part1_setup              474.31  u_part1/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part1/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    inside_u_part2_hold                32.58  u_part2/u_coef_store.coef_p3[17]$_DFF_P_ -> u_part2/u_coef_store.read_valid_p2$_SDFF_PN0_
    inside_u_part2_setup              474.31  u_part2/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part2/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    inside_u_part3_hold                32.58  u_part3/u_coef_store.coef_p3[17]$_DFF_P_ -> u_part3/u_coef_store.read_valid_p2$_SDFF_PN0_
    inside_u_part3_setup              474.31  u_part3/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part3/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    partition_to_partition_hold       280.47  u_part1/u_ring_node.ring_out_data[4]$_DFF_P_ -> u_part2/u_ring_node.byte_data[4]$_DFF_P_
    partition_to_partition_setup     9380.22  u_part2/u_ring_node.ring_out_data[0]$_DFF_P_ -> u_part3/u_ring_node.byte_data[0]$_DFF_P_
    partition_to_top_hold              80.15  u_part3/u_ring_node.ring_out_data[4]$_DFF_P_ -> u_ring_node.ring_out_data[4]$_DFF_P_
    partition_to_top_setup           9419.00  u_part3/u_block_stats.norm_data[8]$_DFFE_PP_ -> u_selector.beat_norm[8]$_DFF_P_
    port_to_register_hold              30.99  rx1_data[24] -> g_channel[1].u_rx_station.out_data[24]$_DFF_P_
    port_to_register_setup            225.24  rst_n -> u_part2/u_ring_node.mirror_counter[0][29]$_SDFFCE_PN0P_
    register_to_port_hold             122.04  g_channel[2].u_out_station.out_data[23]$_DFF_P_ -> out2_data[23]
    register_to_port_setup           5463.14  u_part2/u_block_stats.write_data[48]$_SDFFE_PP0P_ -> scan_out[6]
    top_only_hold                      46.58  u_selector.slot_block[6][1]$_DFFE_PP_ -> u_selector.slot_block[4][2]$_DFFE_PP_
    top_only_setup                    931.43  u_pll -> u_ring_node.u_lock_sync.first_stage$_SDFF_PN0_
    top_to_partition_hold             130.80  g_channel[3].u_rx_station.out_valid$_SDFF_PN0_ -> u_part3/u_framer.count_long$_SDFF_PN0_
    top_to_partition_setup           9141.58  g_channel[2].u_rx_station.out_valid$_SDFF_PN0_ -> u_part2/u_coef_store.g_bank[1].u_hold_gate.u_icg

shift_FF
--------

::

    inside_u_part0_hold                 9.73  u_part0/u_block_stats.write_data[54]$_SDFFE_PP0P_ -> u_part0/u_block_stats.write_data[48]$_SDFFE_PP0P_
    inside_u_part0_setup              739.97  u_part0/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part0/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    inside_u_part1_hold                 9.73  u_part1/u_block_stats.write_data[54]$_SDFFE_PP0P_ -> u_part1/u_block_stats.write_data[48]$_SDFFE_PP0P_
    inside_u_part1_setup              739.97  u_part1/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part1/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    inside_u_part2_hold                 9.73  u_part2/u_block_stats.write_data[54]$_SDFFE_PP0P_ -> u_part2/u_block_stats.write_data[48]$_SDFFE_PP0P_
    inside_u_part2_setup              739.97  u_part2/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part2/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    inside_u_part3_hold                 9.73  u_part3/u_block_stats.write_data[54]$_SDFFE_PP0P_ -> u_part3/u_block_stats.write_data[48]$_SDFFE_PP0P_
    inside_u_part3_setup              739.97  u_part3/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part3/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    partition_to_partition_hold       127.31  u_part1/u_ring_node.ring_out_valid$_SDFF_PN0_ -> u_part2/u_ring_node.byte_valid$_SDFF_PN0_
    partition_to_partition_setup     9647.17  u_part2/u_ring_node.ring_out_data[0]$_DFF_P_ -> u_part3/u_ring_node.byte_data[0]$_DFF_P_
    partition_to_top_hold              33.42  u_part3/u_ring_node.ring_out_data[4]$_DFF_P_ -> u_ring_node.ring_out_data[4]$_DFF_P_
    partition_to_top_setup           9649.68  u_part0/u_block_stats.norm_data[6]$_DFFE_PP_ -> u_selector.beat_norm[6]$_DFF_P_
    port_to_register_hold              26.89  ref1_data[16] -> g_channel[1].u_ref_station.out_data[16]$_DFF_P_
    port_to_register_setup            520.01  rst_n -> u_part2/u_framer.current_mask[85]$_SDFFE_PN0P_
    register_to_port_hold              51.99  g_channel[0].u_out_station.out_data[15]$_DFF_P_ -> out0_data[15]
    register_to_port_setup           5690.49  u_part2/u_block_stats.write_data[48]$_SDFFE_PP0P_ -> scan_out[6]
    top_only_hold                      11.80  u_selector.slot_block[6][1]$_DFFE_PP_ -> u_selector.slot_block[4][2]$_DFFE_PP_
    top_only_setup                    964.89  u_pll -> u_ring_node.u_lock_sync.first_stage$_SDFF_PN0_
    top_to_partition_hold              18.53  u_selector.norm_grant[3]$_SDFF_PN0_ -> u_part3/u_block_stats.norm_grant_p1$_SDFF_PN0_
    top_to_partition_setup           9525.17  g_channel[2].u_rx_station.out_valid$_SDFF_PN0_ -> u_part2/u_coef_store.g_bank[3].u_hold_gate.u_icg

capture_SS
----------

::

    inside_u_part0_hold                25.91  u_part0/u_coef_store.coef_p3[16]$_DFF_P_ -> u_part0/u_tap.partial_iq_p4[0][2]$_DFF_P_
    inside_u_part0_setup              474.31  u_part0/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part0/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    inside_u_part1_hold                31.46  u_part1/u_update.abs_w_q_p11[5]$_DFF_P_ -> u_part1/u_coef_store.g_bank[0].hold_data[52]$_DFF_P_
    inside_u_part1_setup              474.31  u_part1/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part1/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    inside_u_part2_hold                31.46  u_part2/u_update.abs_w_q_p11[5]$_DFF_P_ -> u_part2/u_coef_store.g_bank[0].hold_data[52]$_DFF_P_
    inside_u_part2_setup              474.31  u_part2/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part2/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    inside_u_part3_hold                26.08  u_part3/u_coef_store.coef_p3[16]$_DFF_P_ -> u_part3/u_tap.partial_iq_p4[0][2]$_DFF_P_
    inside_u_part3_setup              474.31  u_part3/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part3/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    partition_to_partition_hold       280.47  u_part1/u_ring_node.ring_out_data[4]$_DFF_P_ -> u_part2/u_ring_node.byte_data[4]$_DFF_P_
    partition_to_partition_setup     9380.22  u_part2/u_ring_node.ring_out_data[0]$_DFF_P_ -> u_part3/u_ring_node.byte_data[0]$_DFF_P_
    partition_to_top_hold              80.15  u_part3/u_ring_node.ring_out_data[4]$_DFF_P_ -> u_ring_node.ring_out_data[4]$_DFF_P_
    partition_to_top_setup           9381.78  u_part1/u_tap.out_data[14]$_DFF_P_ -> g_channel[1].u_out_station.out_data[14]$_DFF_P_
    port_to_register_hold              23.14  rx1_data[24] -> g_channel[1].u_rx_station.out_data[24]$_DFF_P_
    port_to_register_setup            225.24  rst_n -> u_part2/u_ring_node.mirror_counter[0][29]$_SDFFCE_PN0P_
    register_to_port_hold             129.88  g_channel[2].u_out_station.out_data[23]$_DFF_P_ -> out2_data[23]
    register_to_port_setup           5455.37  u_part2/u_block_stats.write_data[48]$_SDFFE_PP0P_ -> scan_out[6]
    top_only_hold                      46.58  u_selector.slot_block[6][1]$_DFFE_PP_ -> u_selector.slot_block[4][2]$_DFFE_PP_
    top_only_setup                    931.43  u_pll -> u_ring_node.u_lock_sync.first_stage$_SDFF_PN0_
    top_to_partition_hold             130.80  g_channel[3].u_rx_station.out_valid$_SDFF_PN0_ -> u_part3/u_framer.count_long$_SDFF_PN0_
    top_to_partition_setup           9141.58  g_channel[2].u_rx_station.out_valid$_SDFF_PN0_ -> u_part2/u_coef_store.g_bank[1].u_hold_gate.u_icg

capture_FF
----------

::

    inside_u_part0_hold                 1.57  u_part0/u_update.shift_p8[4]$_SDFF_PP0_ -> u_part0/u_block_stats.sum_e[1]$_DFFE_PP_
    inside_u_part0_setup              739.97  u_part0/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part0/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    inside_u_part1_hold                 9.73  u_part1/u_block_stats.write_data[54]$_SDFFE_PP0P_ -> u_part1/u_block_stats.write_data[48]$_SDFFE_PP0P_
    inside_u_part1_setup              739.97  u_part1/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part1/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    inside_u_part2_hold                 9.73  u_part2/u_block_stats.write_data[54]$_SDFFE_PP0P_ -> u_part2/u_block_stats.write_data[48]$_SDFFE_PP0P_
    inside_u_part2_setup              739.97  u_part2/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part2/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    inside_u_part3_hold                 1.74  u_part3/u_update.shift_p8[4]$_SDFF_PP0_ -> u_part3/u_block_stats.sum_e[1]$_DFFE_PP_
    inside_u_part3_setup              739.97  u_part3/u_ring_node.held_address[4]$_SDFFE_PN0P_ -> u_part3/u_ring_node.bound_ceiling[2]$_SDFFE_PN0P_
    partition_to_partition_hold       127.31  u_part1/u_ring_node.ring_out_valid$_SDFF_PN0_ -> u_part2/u_ring_node.byte_valid$_SDFF_PN0_
    partition_to_partition_setup     9647.17  u_part2/u_ring_node.ring_out_data[0]$_DFF_P_ -> u_part3/u_ring_node.byte_data[0]$_DFF_P_
    partition_to_top_hold              33.42  u_part3/u_ring_node.ring_out_data[4]$_DFF_P_ -> u_ring_node.ring_out_data[4]$_DFF_P_
    partition_to_top_setup           9648.39  u_part1/u_tap.out_data[14]$_DFF_P_ -> g_channel[1].u_out_station.out_data[14]$_DFF_P_
    port_to_register_hold              23.36  ref1_data[16] -> g_channel[1].u_ref_station.out_data[16]$_DFF_P_
    port_to_register_setup            520.01  rst_n -> u_part2/u_framer.current_mask[85]$_SDFFE_PN0P_
    register_to_port_hold              55.53  g_channel[0].u_out_station.out_data[15]$_DFF_P_ -> out0_data[15]
    register_to_port_setup           5686.17  u_part2/u_block_stats.write_data[48]$_SDFFE_PP0P_ -> scan_out[6]
    top_only_hold                      11.80  u_selector.slot_block[6][1]$_DFFE_PP_ -> u_selector.slot_block[4][2]$_DFFE_PP_
    top_only_setup                    964.89  u_pll -> u_ring_node.u_lock_sync.first_stage$_SDFF_PN0_
    top_to_partition_hold              18.53  u_selector.norm_grant[3]$_SDFF_PN0_ -> u_part3/u_block_stats.norm_grant_p1$_SDFF_PN0_
    top_to_partition_setup           9525.17  g_channel[2].u_rx_station.out_valid$_SDFF_PN0_ -> u_part2/u_coef_store.g_bank[3].u_hold_gate.u_icg
