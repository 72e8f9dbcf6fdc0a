# Scan stitching by placed location
source [file dirname [info script]]/common.tcl
open_stage

# Chains by clock domain
set core_flops {}
set ring_flops {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  set clock_names [lsort -unique [lmap clock $clocks {get_name $clock}]]
  if {$clock_names eq "ring_clk"} {
    lappend ring_flops $inst
  } elseif {[llength $clock_names] > 0 && "ring_clk" ni $clock_names} {
    lappend core_flops $inst
  } else {
    error "scan flop [$inst getName] has clocks {$clock_names}"
  }
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

# Rows of flops walked east and back west in turn, from the south, so a
# chain stays short and starts and ends near the pins.
proc serpentine {flops row_height} {
  set rows {}
  foreach inst $flops {
    lassign [location $inst] x y
    dict lappend rows [expr {int($y / $row_height)}] [list $x $inst]
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 0 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Split the core flops into bands of equal count from south to north.
set core_chains {}
set by_height [lsort -real -index 0 [lmap inst $core_flops {list [lindex [location $inst] 1] $inst}]]
set sorted [lmap entry $by_height {lindex $entry 1}]
set chain_count [llength $::env(SCAN_CORE_PORTS)]
set per_chain [expr {int(ceil(double([llength $sorted]) / $chain_count))}]
for {set i 0} {$i < $chain_count} {incr i} {
  lappend core_chains [lrange $sorted [expr {$i * $per_chain}] [expr {($i + 1) * $per_chain - 1}]]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# The scan outputs stand in the RTL tied low, through an output buffer.
# Once the port moves onto the last flop's output net, the buffer and tie
# on the old net drive nothing, and the old net still carries the port's
# name, which a written netlist would show as a second driver. So they go.
proc remove_dead_cone {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      set driver $iterm
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next NULL
    if {[string match BUF* $master] || [string match INV* $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch {flops in_port out_port} {
  set previous [[port_net $in_port] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] [$inst getName]_scan_out]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_bterm [port_net $out_port]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  remove_dead_cone $old_net
}

set row_height $::env(SCAN_ROW_HEIGHT)
set report [open [report_file scan_chains.rpt] w]
foreach chain $core_chains port $::env(SCAN_CORE_PORTS) {
  set ordered [serpentine $chain $row_height]
  stitch $ordered scan_in\[$port\] scan_out\[$port\]
  puts $report "chain $port  core  [llength $ordered] flops  [[lindex $ordered 0] getName] .. [[lindex $ordered end] getName]"
}
set port $::env(SCAN_RING_PORTS)
set ordered [serpentine $ring_flops $row_height]
stitch $ordered scan_in\[$port\] scan_out\[$port\]
puts $report "chain $port  ring  [llength $ordered] flops  [[lindex $ordered 0] getName] .. [[lindex $ordered end] getName]"
close $report
puts [exec cat [report_file scan_chains.rpt]]

save_stage
