# Flat timing of the cluster and its four partitions, one mode and corner
source [file dirname [info script]]/common.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set partitions {u_part0 u_part1 u_part2 u_part3}
file mkdir $out
set results [open $out/results.txt w]
fconfigure $results -buffering line
set failures {}
set misses {}

# Result lines
# A failed check or a timing miss fails the session at its end.
proc result {kind name figure limit pass} {
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  set line [format "%-40s %-50s %-18s %s" $name $figure $limit $verdict]
  puts $line
  puts $::results $line
  if {!$pass} {
    lappend ::$kind $name
  }
}

proc ps {value} {
  return [format "%.1f ps" $value]
}

# Clock arrival of a register, midway between its early and late arrival
# on the active edge, or empty where the clock brings no edge.
proc arrival {clock_pin} {
  set edge [expr {[regexp {^(DFFL|SDFL|DLL|DHL)} [get_property [get_cells -of_objects $clock_pin] ref_name]] ? "fall" : "rise"}]
  set early [get_property $clock_pin arrival_min_$edge]
  set late [get_property $clock_pin arrival_max_$edge]
  # OpenSTA gives a missing arrival as an infinite time.
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e9 || abs($late) > 1e9} {
    return ""
  }
  if {$edge eq "fall"} {
    set clock [lindex [get_property $clock_pin clocks] 0]
    set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
    set early [expr {$early - $fall_time}]
    set late [expr {$late - $fall_time}]
  }
  return [expr {($early + $late) / 2.0}]
}

# Libraries of the corner
foreach library [cell_libraries $corner] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
read_liberty views/ec_pll_[string tolower $corner].lib

# Netlists of both levels, linked flat
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes ec_cluster
foreach partition $partitions {
  set instance [get_cells $partition]
  if {![get_property $instance is_hierarchical] || [get_property $instance ref_name] ne "ec_partition"} {
    error "$partition is not linked to the partition netlist"
  }
}

# Parasitics
# The partition SPEF is read once for each instance under its own path.
# FLAT_SPEF_PARTITIONS lists the instances that get it, all four unless a
# fault run leaves one out.
set spef_partitions $partitions
if {[info exists ::env(FLAT_SPEF_PARTITIONS)]} {
  set spef_partitions $::env(FLAT_SPEF_PARTITIONS)
}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_PARTITION_SPEF) ne ""} {
  foreach partition $spef_partitions {
    read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
  }
}

# Constraints
# With a built tree, sdc.tcl propagates every clock before it measures the
# mean arrival that the port budgets count from. Before the tree the clocks
# stay ideal and the budgets count from the clock edge.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
read_sdc $::env(FLAT_PARTITION_SDC)

# Annotation
# Every driver must have parasitics, and every load of its net must be on
# them, so a partition SPEF that is missing or not joined to the top shows
# up here.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set report [open $out/annotation.rpt w]
puts $report $annotation
close $report
set drivers [llength [get_ports -filter "direction == input"]]
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] in {output inout}} {
    incr drivers
  }
}
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  set annotated [expr {$drivers - $unannotated - $partial}]
  result failures "annotation" "$annotated of $drivers drivers" "$unannotated none, $partial partial" \
    [expr {$unannotated == 0 && $partial == 0}]
} else {
  result failures "annotation" "report not read" "every driver" 0
}

# Constraint checks
check_setup -verbose > $out/check_setup.rpt

# Clock arrival at every register
# A register that no clock reaches, or whose clock brings no active edge,
# is not timed at all in this mode. One such register fails the session.
# A register whose clock pin is a constant and whose asynchronous clear or
# preset is held active by the mode's case analysis keeps one state, so it
# is listed as held and not counted (in the test modes, the clock switch's
# PLL-branch flops, whose clock is the PLL output held low while test_mode
# holds the PLL in reset).
proc held_register {clock_pin} {
  if {[sta::pin_sim_logic_value $clock_pin] ni {0 1}} {
    return 0
  }
  set cell [get_full_name [get_cells -of_objects $clock_pin]]
  foreach name {RESETN SETN} {
    set pin [get_pins -quiet $cell/$name]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] eq "0"} {
      return 1
    }
  }
  return 0
}
set untimed {}
set held {}
set clocked {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks] && [held_register $pin]} {
    lappend held [format "%-70s %s" [get_full_name $pin] "constant clock, held in reset"]
  } elseif {![llength $clocks]} {
    lappend untimed [format "%-70s %s" [get_full_name $pin] "no clock"]
  } elseif {[arrival $pin] eq ""} {
    lappend untimed [format "%-70s %s" [get_full_name $pin] "no arrival on [join [lmap clock $clocks { get_name $clock }] {, }]"]
  } else {
    foreach clock $clocks {
      dict incr clocked [get_name $clock]
    }
  }
}
set register_count [llength [all_registers -clock_pins]]
set report [open $out/clock_arrival.rpt w]
puts $report "[llength $untimed] of $register_count register clock pins without a clock arrival"
dict for {clock count} $clocked {
  puts $report [format "%-16s %d registers with an arrival" $clock $count]
}
if {[llength $untimed]} {
  puts $report ""
  puts $report [join $untimed \n]
}
puts $report ""
puts $report "[llength $held] registers held by case analysis"
if {[llength $held]} {
  puts $report [join $held \n]
}
close $report
result failures "registers without clock arrival" "[llength $untimed] of $register_count" "none" [expr {[llength $untimed] == 0}]

# Design totals
report_tns -max > $out/totals.rpt
report_tns -min >> $out/totals.rpt
report_wns -max >> $out/totals.rpt
report_wns -min >> $out/totals.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
result misses "setup worst slack" [ps $setup] "0 ps" [expr {$setup >= 0}]
result misses "setup total negative slack" [ps [total_negative_slack -max]] "0 ps" [expr {[total_negative_slack -max] >= 0}]
result misses "setup violating endpoints" [sta::endpoint_violation_count max] "0" [expr {[sta::endpoint_violation_count max] == 0}]
result misses "hold worst slack" [ps $hold] "0 ps" [expr {$hold >= 0}]
result misses "hold total negative slack" [ps [total_negative_slack -min]] "0 ps" [expr {[total_negative_slack -min] >= 0}]
result misses "hold violating endpoints" [sta::endpoint_violation_count min] "0" [expr {[sta::endpoint_violation_count min] == 0}]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $out/hold.rpt

# Clock skew and latency as OpenSTA reports them
# These reports are for reading only, and the port register check below is
# our own. report_clock_skew has stopped with a domain error late in a
# test-mode session, so it runs here and an error is written into the
# report instead of ending the session.
set report [open $out/clock_skew.rpt w]
foreach command {{report_clock_skew -setup} {report_clock_skew -hold} {report_clock_latency}} {
  sta::redirect_string_begin
  set failed [catch {{*}$command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "$command stopped: $message"
    puts "note: $command stopped: $message"
  }
  puts $report $text
}
close $report

# Recovery and removal at the asynchronous pins
# A path end from find_timing_paths is freed by the next search, so its
# figures are read before any other report.
set async_pins [all_registers -async_pins]
foreach side {max min} check {recovery removal} {
  set ends [find_timing_paths -path_delay $side -to $async_pins -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    set async_worst($check) [ps $slack]
    result misses "$check worst slack" [ps $slack] "0 ps" [expr {$slack >= 0}]
  } else {
    set async_worst($check) none
    result misses "$check worst slack" "no checked path" "0 ps" 1
  }
  report_checks -path_delay $side -to $async_pins -group_path_count 5 -format full_clock_expanded > $out/$check.rpt
}

# Worst paths by where they start and end
# Each partition netlist is flat, so its cells are the children of its
# instance. Every kind must have paths in every mode.
set top_cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    lappend top_cells $cell
  }
}
set partition_cells {}
foreach partition $partitions {
  set cells($partition) [get_cells $partition/*]
  lappend partition_cells {*}$cells($partition)
}
set registers [all_registers -cells]

# Each kind is one or more pairs of -from and -to lists, and its worst
# slack is the worst over them.
set kinds {}
foreach partition $partitions {
  lappend kinds inside_$partition "inside $partition" [list [list -from $cells($partition) -to $cells($partition)]]
}
lappend kinds top_only "top only" [list [list -from $top_cells -to $top_cells]]
lappend kinds partition_to_top "partition to top" [list [list -from $partition_cells -to $top_cells]]
lappend kinds top_to_partition "top to partition" [list [list -from $top_cells -to $partition_cells]]
set pairs {}
foreach partition $partitions {
  set others {}
  foreach other $partitions {
    if {$other ne $partition} {
      lappend others {*}$cells($other)
    }
  }
  lappend pairs [list -from $others -to $cells($partition)]
}
lappend kinds partition_to_partition "partition to partition" $pairs
lappend kinds port_to_register "port to register" [list [list -from [all_inputs] -to $registers]]
lappend kinds register_to_port "register to port" [list [list -from $registers -to [all_outputs]]]

set paths [open $out/paths.rpt w]
puts $paths [format "%-36s %10s  %s" kind "slack (ps)" endpoint]
foreach side {max min} check {setup hold} {
  foreach {kind label pairs} $kinds {
    set file $out/paths_${kind}_$check.rpt
    set report [open $file w]
    puts $report "Paths $label, $check"
    close $report
    set worst {}
    foreach points $pairs {
      foreach end [find_timing_paths -path_delay $side {*}$points -group_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$end slack]]
        if {![$end is_unconstrained] && (![llength $worst] || $slack < [lindex $worst 0])} {
          set worst [list $slack [get_full_name [$end pin]]]
        }
      }
      report_checks -path_delay $side {*}$points -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} >> $file
    }
    if {[llength $worst]} {
      lassign $worst slack endpoint
      puts $paths [format "%-36s %10.1f  %s" "$check $label" $slack $endpoint]
      result misses "$check $label" [ps $slack] "0 ps" [expr {$slack >= 0}]
    } else {
      puts $paths [format "%-36s %10s" "$check $label" none]
      result failures "$check $label" "no path" "a timed path" 0
    }
  }
}
close $paths

# Clock arrival at the port registers
# A port register launches or captures a timed path of a top port, or of a
# stream pin of a partition on the partition side. Each register's
# arrival is taken midway between its early and late arrival, and every
# one must lie within 5% of the period or 30 ps, whichever is tighter, of
# the mean over all registers of its clock in the flat design. The macros
# are no sinks of the tree and stay out of the mean.
set macros {fakeram_256x64 fakeram7_128x64 ec_pll}

foreach pin [all_registers -clock_pins] {
  set register_clock([get_full_name $pin]) $pin
  set clock_of([get_full_name [get_cells -of_objects $pin]]) $pin
}

set port_paths {}
set stream_pins [get_pins [concat {*}[lmap partition $partitions { list $partition/rx_* $partition/ref_* $partition/out_* }]]]
foreach points [list \
    [list -from [all_inputs]] \
    [list -to [all_outputs]] \
    [list -through $stream_pins]] {
  foreach end [find_timing_paths -path_delay max {*}$points -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
    if {[$end is_path_delay] || [$end is_unconstrained] || !([$end is_check] || [$end is_output_delay])} continue
    set found [lmap pin [[$end path] pins] { get_full_name $pin }]
    set capture [get_full_name [get_cells -of_objects [$end pin]]]
    if {[$end is_check] && [info exists clock_of($capture)]} {
      lappend found [get_full_name $clock_of($capture)]
    }
    foreach name $found {
      if {![info exists register_clock($name)]} continue
      if {[lindex $points 0] eq "-through" && ![string match u_part?/* $name]} continue
      dict set port_paths $register_clock($name) 1
    }
  }
}
set report [open $out/port_registers.rpt w]
puts $report [format "%-70s %-14s %s" register clock "arrival (ps)"]
set port_arrivals {}
set port_groups {}
foreach pin [dict keys $port_paths] {
  set group top
  regexp {^(u_part[0-3])/} [get_full_name $pin] -> group
  foreach clock [get_property $pin clocks] {
    set time [arrival $pin]
    if {$time eq ""} {
      puts $report [format "%-70s %-14s %s" [get_full_name $pin] [get_name $clock] none]
      continue
    }
    dict lappend port_arrivals [get_name $clock] $time
    dict lappend port_groups [get_name $clock] $group $time
    puts $report [format "%-70s %-14s %.1f" [get_full_name $pin] [get_name $clock] $time]
  }
}

if {![dict size $port_arrivals]} {
  result failures "port registers" "none found" "a register per port" 0
}
set skew_verdict PASS
set skew_worst none
puts $report ""
puts $report [format "%-14s %-8s %10s %10s %10s %10s" clock group registers "mean (ps)" "spread" "worst off"]
dict for {clock times} $port_arrivals {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {min(0.05 * $period, 30.0)}]
  if {!$propagated} {
    result failures "port register skew $clock" "ideal clocks, not measured" "within [ps $limit]" 0
    set skew_verdict FAIL
    continue
  }
  # Registers without an arrival are counted above and stay out of the mean.
  set all_times {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
      set time [arrival $pin]
      if {$time ne ""} {
        lappend all_times $time
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set off [expr {max($high - $mean, $mean - $low)}]
  set figures "[ps $off] off mean [ps $mean], spread [ps [expr {$high - $low}]], [llength $times] registers"
  result misses "port register skew $clock" $figures "within [ps $limit]" [expr {$off <= $limit}]
  if {$off > $limit} {
    set skew_verdict FAIL
  }
  if {$skew_worst eq "none" || $off > [lindex $skew_worst 0]} {
    set skew_worst [list $off $clock]
  }

  # Each partition instance and the top's own port registers, against the
  # mean of the whole clock
  set groups {}
  foreach {group time} [dict get $port_groups $clock] {
    dict lappend groups $group $time
  }
  foreach group [lsort [dict keys $groups]] {
    set group_times [dict get $groups $group]
    set group_mean [expr {[tcl::mathop::+ {*}$group_times] / [llength $group_times]}]
    set group_low [tcl::mathfunc::min {*}$group_times]
    set group_high [tcl::mathfunc::max {*}$group_times]
    set group_off [expr {max($group_high - $mean, $mean - $group_low)}]
    set line [format "%-14s %-8s %10d %10.1f %10.1f %10.1f" $clock $group [llength $group_times] \
      $group_mean [expr {$group_high - $group_low}] $group_off]
    puts $report $line
    puts "port registers $line"
    puts $results "port registers $line"
  }
}
close $report

# PLL clock at its first load
set pll_net [get_nets -of_objects [get_pins u_pll/clk_out]]
set report [open $out/pll_transition.rpt w]
set loads [get_pins -of_objects $pll_net -filter "direction == input"]
if {![llength $loads]} {
  result failures "PLL transition" "u_pll/clk_out has no load" "at most 30 ps" 0
}
set pll_slew 0.0
foreach load $loads {
  set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
  set pll_slew [expr {max($pll_slew, $slew)}]
  puts $report [format "%-60s %.1f ps" [get_full_name $load] $slew]
  result misses "PLL transition at [get_full_name $load]" [ps $slew] "at most 30 ps" [expr {$slew <= 30.0}]
}
close $report

# Sections
# Every report must be written and hold something, or the run fails.
foreach name {annotation check_setup clock_arrival totals setup hold recovery removal paths port_registers clock_skew pll_transition} {
  if {![file exists $out/$name.rpt] || [file size $out/$name.rpt] == 0} {
    result failures "report $name" "missing or empty" "written" 0
  }
}

# Summary
set verdict [expr {[llength $failures] || [llength $misses] ? "FAIL" : "PASS"}]
set skew_figure [expr {$skew_worst eq "none" ? "none" : "[ps [lindex $skew_worst 0]] on [lindex $skew_worst 1]"}]
set summary [format "%-8s %s, setup %s TNS %s (%d), hold %s TNS %s (%d), recovery %s, removal %s, annotation %s, untimed registers %d, port skew %s %s, PLL %s, %d misses, %s" \
  $mode $corner [ps $setup] [ps [total_negative_slack -max]] [sta::endpoint_violation_count max] \
  [ps $hold] [ps [total_negative_slack -min]] [sta::endpoint_violation_count min] \
  $async_worst(recovery) $async_worst(removal) [expr {"annotation" in $failures ? "incomplete" : "complete"}] \
  [llength $untimed] $skew_figure $skew_verdict [ps $pll_slew] [llength $misses] $verdict]
puts $results $summary
close $results
set file [open $out/summary.line w]
puts $file $summary
close $file
puts $summary
if {[llength $failures]} {
  puts "failed: [join $failures {, }]"
  exit 1
}
if {[llength $misses]} {
  puts "timing misses: [join $misses {, }]"
  exit 1
}
