# Abstract of the placed level: LEF at SS, a timing view per corner
source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
set views $::env(BUILD)/abstract
read_db $::env(STAGE_INPUT)
read_libraries $corner

# The views are written without set_driving_cell, because write_timing_model
# counts the clock port's driving cell into every arc and the top would then
# read hold from the block about 25 ps better than flat timing does.
set sdc_in [open $::env(SDC)]
set sdc_out [open $views/views.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $views/views.sdc

# The views carry the scan and test-mode arcs too, so that the top can
# time the chains and the reset bypass in its own test modes.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
set name $::env(LEVEL)_[string tolower $corner]
write_timing_model -library_name $name -cell_name $::env(LEVEL) $views/$name.lib
