# ec_cluster timing constraints, common to all modes

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and is
# timed in func. Paths are relative to the project root, where both run.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
source constraints/ec_cluster_$mode.sdc

# Forwarded core clocks
# The stream neighbours launch and capture on these. They leave the same
# tree level as the stations beside them.
create_generated_clock -name core_clk_south -source $core_clock_source -divide_by 1 [get_ports core_clk_south]
create_generated_clock -name core_clk_north -source $core_clock_source -divide_by 1 [get_ports core_clk_north]

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PLL configuration
# u_pll's reset, multiplier and bandwidth pins have no checks in its Liberty.
# The multiplier and bandwidth registers beside it load only while the PLL
# is seen held in reset, which the PLL model asserts in simulation, so no
# constraint is needed here.

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
# Each delay is the share of the cycle outside the cluster, counted from the
# mean clock arrival at its registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_domain_clock]
set ring [at_mean_arrival ring_clk]

# Streams
# In func the neighbours launch and capture on the forwarded clocks, so the
# stream budgets count from those pins. In the test modes the tester times
# them on test_clk from the mean arrival.
if {$mode eq "func" && [info exists ::clock_tree_built] && [info exists ::env(STAGE_INPUT)]} {
  # The flow's stages load both corners in one session, where a generated
  # clock's latency mixes them, so they time the same pins by the core
  # clock's own arrival at each port's driver.
  foreach port {core_clk_south core_clk_north} {
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    set forward_pin($port) [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == output"]
  }
  set rx_clock [list -clock core_clk -reference_pin $forward_pin(core_clk_south)]
  set ref_clock [list -clock core_clk -reference_pin $forward_pin(core_clk_north)]
  set out_clock [list -clock core_clk -reference_pin $forward_pin(core_clk_south)]
} elseif {$mode eq "func"} {
  set rx_clock [list -clock core_clk_south]
  set ref_clock [list -clock core_clk_north]
  set out_clock [list -clock core_clk_south]
} else {
  set rx_clock $core
  set ref_clock $core
  set out_clock $core
}
set_input_delay {*}$rx_clock -max 400 [get_ports rx*]
set_input_delay {*}$rx_clock -min 0 [get_ports rx*]
set_input_delay {*}$ref_clock -max 500 [get_ports ref*]
set_input_delay {*}$ref_clock -min 0 [get_ports ref*]
set_output_delay {*}$out_clock -max 450 [get_ports out*]
set_output_delay {*}$out_clock -min 0 [get_ports out*]
if {[info exists forward_pin]} {
  # The test modes time the same ports from the mean arrival, so the flow's
  # hold repair covers that reference too.
  set_input_delay {*}$core -min 0 -add_delay [get_ports {rx* ref*}]
  set_output_delay {*}$core -min 0 -add_delay [get_ports out*]
}

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Scan chains
# Partition k has core chains on bits 3k and 3k+1 and its ring chain on 3k+2.
# The top's own core chain is bit 12 and its ring chain bit 13.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[12]}]
set ring_scan_in [get_ports {scan_in[2] scan_in[5] scan_in[8] scan_in[11] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[12]}]
set ring_scan_out [get_ports {scan_out[2] scan_out[5] scan_out[8] scan_out[11] scan_out[13]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$ring -max 4000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ring -max 4000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out
if {$mode eq "func"} {
  # With scan_en held low no scan input reaches a flop, and no scan output
  # carries data, so the chain ends are not timed at the core clock.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# Resets
# rst_n and ring_rst_n assert asynchronously into ec_reset_sync and, in test
# modes, pass its bypass to every flop. Their delay is bounded to one core
# cycle and their hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core domain
# The soft reset reaches the core domain through an ec_sync in the top, and
# the partitions' handshakes lie inside the partitions and are constrained
# there. These paths keep a one-cycle bound and their hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks $core_domain_clock]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks $core_domain_clock]

# PLL lock and the clock switch
# lock leaves the PLL on its reference clock and enters an ec_sync in the
# ring domain. The switch's state machine runs on the reference and takes
# lock directly. Its request enters the PLL branch through two flops, the
# PLL branch's state and the stop request come back through two flops each,
# and its run request enters the core reset synchronizer. Each of these
# crossings keeps a one-cycle bound and its hold is not checked. The PLL
# branch's qualifier (pll_allowed) also reaches the enable of the PLL gate
# from the reference. It changes only while the branch's flops hold that
# enable low or the PLL reset pin holds the PLL output low, so the gate's
# setup and hold do not apply to it, and the bench's lock-drop sweep at
# every PLL phase checks the gate's enable against the PLL edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pll_ref_clk] -to [get_clocks [list $core_domain_clock ring_clk]]
set_false_path -hold -from [get_clocks pll_ref_clk] -to [get_clocks [list $core_domain_clock ring_clk]]
if {$mode eq "func"} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks [list core_clk ring_clk]] -to [get_clocks pll_ref_clk]
  set_false_path -hold -from [get_clocks [list core_clk ring_clk]] -to [get_clocks pll_ref_clk]
}
