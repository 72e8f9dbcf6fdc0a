# Top pins: streams and test on the south edge, reference on the north
source [file dirname [info script]]/common.tcl
read_db $::env(STAGE_INPUT)

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set die_width [um [[[block] getDieArea] dx]]
lassign [keepout_box] keepout_x0 - keepout_x1

# South edge
# Channels 0 and 1 west of the keep-out with the clocks, resets and PLL
# reference nearest to it; channels 2 and 3 east with ring and scan.
set west_streams [ports_matching {rx0_* out0_* rx1_* out1_*}]
set west_control [ports_matching {pll_ref_clk test_clk ring_clk rst_n ring_rst_n test_mode scan_en core_clk_south}]
set east_control [ports_matching {ring_in_* ring_out_* scan_in* scan_out*}]
set east_streams [ports_matching {rx2_* out2_* rx3_* out3_*}]
set north_west [ports_matching {ref0_* ref1_*}]
set north_east [ports_matching {ref2_* ref3_*}]
set north_clock [ports_matching core_clk_north]

set placed [concat $west_streams $west_control $east_control $east_streams $north_west $north_clock $north_east]
foreach name [ports_matching *] {
  if {$name ni $placed} {
    error "port $name has no pin group"
  }
}

set layer $::env(PIN_LAYER)
set margin 2.0
set middle [expr {$die_width / 2.0}]
place_pin_row [concat $west_streams $west_control] bottom $margin [expr {$keepout_x0 - $margin}] $layer
place_pin_row [concat $east_control $east_streams] bottom [expr {$keepout_x1 + $margin}] [expr {$die_width - $margin}] $layer
place_pin_row $north_west top $margin [expr {$middle - $margin}] $layer
place_pin_row $north_clock top [expr {$middle - $margin}] [expr {$middle + $margin}] $layer
place_pin_row $north_east top [expr {$middle + $margin}] [expr {$die_width - $margin}] $layer

set report [open [report_file pins.rpt] w]
foreach group {west_streams west_control east_control east_streams north_west north_clock north_east} {
  set low 1e9
  set high -1e9
  foreach name [set $group] {
    set bpin [lindex [[[block] findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
  }
  puts $report [format "%-14s %3d pins  x %.3f to %.3f um" $group [llength [set $group]] $low $high]
}
close $report
puts [exec cat [report_file pins.rpt]]

save_stage
