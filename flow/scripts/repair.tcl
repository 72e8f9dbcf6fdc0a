# Electrical and setup repair before the clock tree
source [file dirname [info script]]/common.tcl
open_stage
set_routing_layers -signal M2-$::env(REPAIR_TOP_LAYER) -clock M4-$::env(REPAIR_TOP_LAYER)

# The functional constraints hold scan_en and test_mode by case analysis,
# and repair_design leaves a constant net unbuffered. They are freed here so
# that the scan enable gets its buffer tree.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}

estimate_parasitics -placement
puts "before repair: worst slack [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"

buffer_ports -inputs -outputs
repair_design -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) \
  -max_utilization $::env(REPAIR_MAX_UTILIZATION) -repair_tns 100
global_connect
estimate_parasitics -placement
puts "after repair: worst slack [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"

save_stage
