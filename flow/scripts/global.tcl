# Global placement, timing and routability driven
source [file dirname [info script]]/common.tcl
open_stage

set_routing_layers -signal M2-$::env(PLACE_TOP_LAYER) -clock M4-$::env(PLACE_TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(PLACE_TOP_LAYER) 0.25

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)
global_connect

estimate_parasitics -placement
set report [open [report_file global.rpt] w]
puts $report "worst slack [format %.1f [worst_slack -max]] ps"
puts $report "total negative slack [format %.1f [total_negative_slack -max]] ps"
close $report
puts [exec cat [report_file global.rpt]]

# Checks that fail the stage
set failures {}

# Unconstrained endpoints. Scan inputs are stitched in the next stage and
# timed in the shift mode, so SI pins and the partitions' chain inputs are
# left out here.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set listing [sta::redirect_string_end]
# A forwarded clock leaves on an output port that carries the clock itself,
# so its port is listed as an endpoint without being one.
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend forwarded [get_full_name $source]
  }
}
foreach line [split $listing \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} {
    continue
  }
  if {[string match */SI $pin] || [string match u_part*/scan_in* $pin] || $pin in $forwarded} {
    continue
  }
  # A hardened partition's reset pins are bound by set_max_delay alone,
  # which check_setup does not count. A pin with a reported path is kept.
  sta::redirect_string_begin
  report_checks -to [get_pins -quiet $pin] -format end
  set bound [sta::redirect_string_end]
  if {[regexp {\((MET|VIOLATED)\)} $bound]} {
    continue
  }
  lappend failures "unconstrained endpoint $pin"
}

# Macros placed, inside the core, on the placement grid and apart
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set site [[lindex [[block] getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set macros [lsort -command compare_names [lmap inst [[block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] is not placed"
  }
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  set column [expr {($x0 - $core_x0) / $site_width}]
  set row [expr {($y0 - $core_y0) / $row_height}]
  if {abs($column - round($column)) > 1e-3 || abs($row - round($row)) > 1e-3} {
    lappend failures "macro [$inst getName] is off the placement grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Supply pins
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

set checks [open [report_file global_checks.rpt] w]
puts $checks "[llength $failures] failures"
foreach failure $failures {
  puts $checks $failure
}
close $checks
if {[llength $failures] > 0} {
  puts [exec head -40 [report_file global_checks.rpt]]
  if {$::env(PLACE_STRICT_CHECKS)} {
    error "global placement checks failed"
  }
  puts "global placement checks failed, continuing as PLACE_STRICT_CHECKS is 0"
}

save_stage
