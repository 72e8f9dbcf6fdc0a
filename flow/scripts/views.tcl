# Hand-off views of the routed level at one corner
source [file dirname [info script]]/late.tcl

set corner $::env(VIEW_CORNER)
set name [string tolower $corner]
set views $::env(BUILD)/views
read_db $::env(STAGE_INPUT)
read_corner_libraries [list $corner]

# Constraints without set_driving_cell
# write_timing_model counts the clock port's driving cell into every arc,
# so the level above would read hold from this block better than flat
# timing does.
set sdc_in [open $::env(SDC)]
set sdc_out [open $views/views.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $views/views.sdc

# The views carry the scan and test-mode arcs too, so that the top can
# time the chains and the reset bypass in its own test modes.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
source $platform_dir/setRC.tcl

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/$::env(LEVEL)_$name.spef
read_spef $views/$::env(LEVEL)_$name.spef

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
  write_sdc $views/$::env(LEVEL).sdc
}
write_timing_model -library_name $::env(LEVEL)_$name -cell_name $::env(LEVEL) $views/$::env(LEVEL)_$name.lib
report_worst_slack -max > $views/$::env(LEVEL)_$name.slack
report_worst_slack -min >> $views/$::env(LEVEL)_$name.slack
