# Global routing, then repair on routed parasitics
source [file dirname [info script]]/late.tcl
open_late_stage
set top $::env(GROUTE_TOP_LAYER)
set_routing_layers -signal M2-$top -clock M4-$top

# Layer capacity
# M2 and M3 carry the cell pins and the SRAM pin escapes, so they keep more
# room for the detailed router than the upper layers do.
set_global_routing_layer_adjustment M2 $::env(GROUTE_ADJUST_LOW)
set_global_routing_layer_adjustment M3 $::env(GROUTE_ADJUST_LOW)
set_global_routing_layer_adjustment M4-$top $::env(GROUTE_ADJUST_HIGH)

global_route -congestion_iterations 50 -congestion_report_file [report_file congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage "global route"

# Repair
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
unset_dont_use [get_lib_cells */HB*]
# Slew and capacitance on routed parasitics
# The north partitions' streams run 140 to 200 um to the south stations.
# Their slew after extraction came out half as high again as global
# routing estimated (443 ps against 320 ps at sign-off in run T4, 381 ps
# with 20% margin here), so where the level asks for it, repair also
# splits every wire longer than a set length and keeps margin below the
# limits.
set design_margins {}
foreach {option name} {-slew_margin GROUTE_SLEW_MARGIN -cap_margin GROUTE_CAP_MARGIN
    -max_wire_length GROUTE_MAX_WIRE_LENGTH} {
  if {[info exists ::env($name)]} {
    lappend design_margins $option $::env($name)
  }
}
global_route -start_incremental
repair_design {*}$design_margins
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -repair_tns 100 \
  -max_utilization $::env(GROUTE_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(GROUTE_HOLD_MARGIN) -setup_margin 0 \
  -max_utilization $::env(GROUTE_MAX_UTILIZATION) -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_repair.rpt]
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_stage "repaired"

# Hold buffers and legalisation can move a stream net back over its limit,
# so repair runs once more on the final guides when anything is left.
set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$design_margins ne {} && $violators > 0} {
  global_route -start_incremental
  repair_design {*}$design_margins
  detailed_placement
  global_route -end_incremental -congestion_report_file [report_file congestion_repair.rpt]
  global_connect
  check_placement -verbose
  estimate_parasitics -global_routing
  report_stage "repaired again"
}
puts [format "electrical     slew %d  capacitance %d  fanout %d violators" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > [report_file groute_timing.rpt]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> [report_file groute_timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file groute_electrical.rpt]

save_stage
