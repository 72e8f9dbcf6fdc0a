# Clock-pin slew and clock balance of a level at one corner
source [file dirname [info script]]/late.tcl

set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

foreach variable {CHECK_DATABASE CHECK_CORNER CHECK_PARASITICS} {
  if {![info exists ::env($variable)]} {
    puts "FAIL $variable is not set"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set limit [expr {[info exists ::env(CHECK_SLEW_LIMIT)] ? $::env(CHECK_SLEW_LIMIT) : ""}]
set block_masters [expr {[info exists ::env(CHECK_BLOCK_MASTERS)] ? $::env(CHECK_BLOCK_MASTERS) : ""}]
set block_pins [expr {[info exists ::env(CHECK_BLOCK_CLOCK_PINS)] ? $::env(CHECK_BLOCK_CLOCK_PINS) : ""}]
set forwarded [expr {[info exists ::env(CHECK_FORWARDED_PORTS)] ? $::env(CHECK_FORWARDED_PORTS) : ""}]
set offset [expr {[info exists ::env(CHECK_INSERTION_OFFSET)] && $::env(CHECK_INSERTION_OFFSET) ne "" ? $::env(CHECK_INSERTION_OFFSET) : 0.0}]

# One corner alone
# A generated clock's latency mixes corners when several are loaded, so
# each corner gets a session of its own.
read_db $::env(CHECK_DATABASE)
read_corner_libraries [list $corner]
set ::clock_tree_built 1
if {$mode ne "func"} {
  set ::env(SIGNOFF_MODE) $mode
}
read_sdc $::env(SDC)
source $::platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  puts "FAIL parasitics $parasitics: neither placement nor a SPEF file"
  exit 1
}

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "check"}]
set label "clock check $stage $corner"
set report [open [report_file clock_${stage}_[string tolower $corner].rpt] w]
puts $report "$label, $mode mode, parasitics [file tail $parasitics]"

# Clock arrival midway between early and late, as the port budgets take it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e9 || abs($late) > 1e9} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set macro_masters {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}

# Clock-pin slew
# Every register clock pin of each clock, macros aside, as sign-off takes it.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend clock_pins [get_name $clock] $pin
  }
}

if {![dict size $clock_pins]} {
  fail "no register clock pin with a clock"
}

foreach name [dict keys $clock_pins] {
  set count 0
  set over {}
  set worst 0.0
  set worst_pin ""
  foreach pin [dict get $clock_pins $name] {
    incr count
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [get_full_name $pin]
    }
  }
  set line [format "clock slew %s %-14s worst %6.1f ps at %s, %d of %d pins" $corner $name $worst $worst_pin [llength $over] $count]
  if {$limit ne ""} {
    append line [format " over %.0f ps" $limit]
  }
  puts $report $line
  puts $line
  if {[llength $over]} {
    fail "$name: [llength $over] clock pins over $limit ps at $corner, e.g. [lrange $over 0 2]"
  }
}

# Port registers
# Registers that launch or capture a timed path of a top port, or of a
# block's signal pin on the top's side: the stations and the ring node.
set block_insts {}
foreach pattern $block_masters {
  lappend block_insts {*}[macro_insts $pattern]
}
set block_signal_pins {}
foreach inst $block_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend block_signal_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set register_cells {}
foreach pin [all_registers -clock_pins] {
  dict set register_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set port_cells {}
set searches [list [list -from [all_inputs]] [list -to [all_outputs]]]
if {[llength $block_signal_pins]} {
  lappend searches [list -through [get_pins $block_signal_pins]]
}
foreach points $searches {
  foreach end [find_timing_paths -path_delay max {*}$points -group_path_count 100000 \
      -endpoint_path_count 64 -unique_paths_to_endpoint] {
    if {[$end is_path_delay] || [$end is_unconstrained]} {
      continue
    }
    set cells [lmap pin [[$end path] pins] { get_full_name [$pin instance] }]
    if {[$end is_check]} {
      lappend cells [get_full_name [[$end pin] instance]]
    }
    foreach cell $cells {
      if {[dict exists $register_cells $cell]} {
        dict set port_cells $cell 1
      }
    }
  }
}

# Balance
# Each block's clock pin counts with the block's own insertion delay at
# this corner, taken midway between the shortest and longest clock tree
# path of its Liberty view, plus the offset that the flow gives it.
proc block_insertion {master pin corner} {
  foreach pattern $::env(VIEW_LIBS) {
    set file [string map [list CORNER [string tolower $corner]] $pattern]
    if {![string match "*/$master\_*" $file] && ![string match "$master\_*" $file]} {
      continue
    }
    set text [read [set channel [open $file]]]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      error "$file has no pin $pin"
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [format {timing_type : %s;.*?cell_rise\(scalar\) *\{\s*values\("([0-9.eE+-]+)"\)} $type]
      if {![regexp $pattern $body -> value($type)]} {
        error "$file gives $pin no $type"
      }
    }
    return [expr {($value(min_clock_tree_path) + $value(max_clock_tree_path)) / 2.0}]
  }
  error "no Liberty view of $master in VIEW_LIBS"
}

foreach name [dict keys $clock_pins] {
  set register_times {}
  set port_times {}
  set port_names {}
  set without 0
  foreach pin [dict get $clock_pins $name] {
    set cell [get_cells -of_objects $pin]
    set time [arrival $pin]
    if {$time eq ""} {
      incr without
      continue
    }
    lappend register_times $time
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend port_times $time
      lappend port_names [get_full_name $cell]
    }
  }
  if {![llength $register_times]} {
    fail "$name: no register with an arrival"
    continue
  }
  set reference [mean $register_times]
  set points {}
  puts $report ""
  puts $report [format "%-40s %10s %10s %10s" "$name at $corner" "arrival" "insertion" "total"]
  puts $report [format "%-40s %10.1f %10s %10.1f" "registers ([llength $register_times])" $reference "" $reference]
  if {[llength $port_times]} {
    set port_mean [mean $port_times]
    puts $report [format "%-40s %10.1f %10s %10.1f" "port registers ([llength $port_times])" $port_mean "" $port_mean]
    set order [lsort -real -indices $port_times]
    foreach {which index} [list earliest [lindex $order 0] latest [lindex $order end]] {
      set time [lindex $port_times $index]
      puts $report [format "%-40s %10.1f %10s %10.1f  %s" "  $which" $time "" $time [lindex $port_names $index]]
    }
    set outside [llength [lmap time $port_times { if {abs($time - $port_mean) > 30.0} { set time } else continue }]]
    puts $report [format "  %d port registers more than 30 ps off their mean" $outside]
    lappend points $port_mean
  }
  if {$without} {
    puts $report "$without registers without an arrival"
  }
  foreach inst $block_insts {
    foreach pin_name $block_pins {
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {$pin eq "" || $name ni [lmap c [get_property $pin clocks] {get_name $c}]} {
        continue
      }
      set time [arrival $pin]
      if {$time eq ""} {
        fail "[get_full_name $pin]: no arrival of $name"
        continue
      }
      set insertion [expr {[block_insertion [[$inst getMaster] getName] $pin_name $corner] + $offset}]
      set total [expr {$time + $insertion}]
      lappend points $total
      puts $report [format "%-40s %10.1f %10.1f %10.1f  slew %.1f" [get_full_name $pin] $time $insertion $total \
        [get_property $pin slew_max_rise]]
    }
  }
  foreach port_name $forwarded {
    set bterm [[block] findBTerm $port_name]
    if {$bterm eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$name ni [lmap c [get_property $pin clocks] {get_name $c}]} {
          continue
        }
        set time [arrival $pin]
        if {$time eq ""} {
          continue
        }
        lappend points $time
        puts $report [format "%-40s %10.1f %10s %10.1f" "$port_name ([get_full_name $pin])" $time "" $time]
      }
    }
  }
  if {[llength $points] > 1} {
    set center [mean $points]
    set off [tcl::mathfunc::max {*}[lmap point $points { expr {abs($point - $center)} }]]
    set line [format "clock balance %s %-14s %d points, mean %.1f ps, worst %.1f ps off it" $corner $name [llength $points] $center $off]
    puts $report $line
    puts $line
  }
}
close $report

puts "$label: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
