# ec_partition timing constraints, common to all modes

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and is
# timed in func. Paths are relative to the project root, where both run.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
source constraints/ec_partition_$mode.sdc

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The kit's SRAMs come with a typical view only, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# Port budgets
# Each delay is the share of the cycle outside the partition, counted from
# the mean clock arrival at its registers and sized for the farthest of the
# four placements.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_domain_clock]
set ring [at_mean_arrival ring_clk]

# Receive and reference streams
set_input_delay {*}$core -max 400 [get_ports {rx_* ref_*}]
set_input_delay {*}$core -min 0 [get_ports {rx_* ref_*}]

# Canceled stream
set_output_delay {*}$core -max 350 [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# Selector
set_input_delay {*}$core -max 350 [get_ports {sel_* norm_grant}]
set_input_delay {*}$core -min 0 [get_ports {sel_* norm_grant}]
set_output_delay {*}$core -max 350 [get_ports {norm_req norm_valid norm_data*}]
set_output_delay {*}$core -min 0 [get_ports {norm_req norm_valid norm_data*}]

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chains
# Chains 0 and 1 hold core-domain flops and chain 2 ring-domain flops.
set_input_delay {*}$core -max 4500 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[2]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$core -max 4500 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[2]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[2]}]
# The timing views (written with VIEW_CORNER set) keep the chain ends, so
# that the top can time them in its test modes.
if {$mode eq "func" && ![info exists ::env(VIEW_CORNER)]} {
  # With scan_en held low no scan input reaches a flop, and no scan output
  # carries data, so the chain ends are not timed at the core clock.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# Resets
# rst_n, ring_rst_n and core_rst_n assert asynchronously into ec_reset_sync
# and, in test modes, pass its bypass to every flop. Their delay is bounded
# to one core cycle and their hold is not checked. The timing views keep
# the recovery and removal arcs instead, and the top bounds the reset from
# its own ports.
if {![info exists ::env(VIEW_CORNER)]} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n core_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n core_rst_n}]
}

# Crossings between the ring and core domains
# Every path between them ends at an ec_sync first stage or at held data
# that a synchronized toggle qualifies, so it only needs a bounded delay.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks $core_domain_clock]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks $core_domain_clock]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks $core_domain_clock] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks $core_domain_clock] -to [get_clocks ring_clk]
