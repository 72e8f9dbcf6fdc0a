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
global_route -start_incremental
repair_design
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

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > [report_file groute_timing.rpt]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> [report_file groute_timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file groute_electrical.rpt]

save_stage
