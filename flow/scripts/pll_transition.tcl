# PLL clock transition at its first load, one corner, from extracted parasitics
source [file dirname [info script]]/late.tcl

set corner $::env(PLL_EVIDENCE_CORNER)
set name [string tolower $corner]
set out $::env(PLL_EVIDENCE_OUT)
set limit $::env(PLL_TRANSITION_LIMIT)
set spef $::env(PLL_EVIDENCE_SPEF)
file mkdir $out
set results [open $out/transition_$name.txt w]
set failures 0

proc result {label figure pass} {
  global failures results
  if {!$pass} {
    incr failures
  }
  set line [format "%-36s %-50s %s" $label $figure [expr {$pass ? "PASS" : "FAIL"}]]
  puts $line
  puts $results $line
}

# Libraries as the late stages read them
foreach library [release_libraries $corner] {
  read_liberty $library
}
foreach library $::env(VIEW_LIBS) {
  read_liberty [string map [list CORNER $name] $library]
}

read_verilog $::env(PLL_EVIDENCE_NETLIST)
link_design ec_cluster
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Driver and first loads
set driver [get_pins u_pll/clk_out]
set net [get_nets -of_objects $driver]
set loads [get_pins -of_objects $net -filter "direction == input"]
with_output_to_variable net_report [list report_net -digits 4 [get_full_name $net]]
set wire_cap 0.0
regexp {Wire capacitance: *([0-9.]+(?:[eE][-+]?[0-9]+)?)} $net_report -> wire_cap
with_output_to_variable annotation { report_parasitic_annotation }
set unannotated -1
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

set report [open $out/transition_$name.rpt w]
puts $report "ec_cluster at $corner, [get_full_name $net] from $spef, limit $limit ps"
puts $report ""
puts $report [format "%-28s %-24s %10s %10s" pin cell "rise (ps)" "fall (ps)"]
foreach pin [concat [list $driver] $loads] {
  puts $report [format "%-28s %-24s %10.2f %10.2f" [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
puts $report ""
puts $report [string trim $net_report]
puts $report ""
puts $report [string trim $annotation]
close $report

result "$corner parasitics" "$unannotated drivers without" [expr {$unannotated == 0}]
result "$corner parasitics on [get_full_name $net]" "wire capacitance $wire_cap fF" [expr {$wire_cap > 0}]
result "$corner loads of [get_full_name $net]" "[llength $loads]" [expr {[llength $loads] > 0}]
foreach load $loads {
  set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
  result "$corner transition at [get_full_name $load]" [format "%.2f ps, limit %s ps" $slew $limit] [expr {$slew <= $limit}]
}

puts $results "checks failed: $failures"
close $results
exit [expr {$failures > 0}]
