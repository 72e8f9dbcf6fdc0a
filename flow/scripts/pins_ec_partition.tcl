# Partition pins, all on the west edge facing the spine
source [file dirname [info script]]/common.tcl
read_db $::env(STAGE_INPUT)

# Bus bits in order, so a bus keeps its bits together and in sequence.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set die [[block] getDieArea]
set height [um [$die dy]]
set third [expr {$height / 3.0}]

# Streams in the lower third, reference in the upper third, the rest between
set streams [ports_matching {rx_* out_*}]
set reference [ports_matching {ref_*}]
set control {}
foreach name [ports_matching *] {
  if {$name ni $streams && $name ni $reference} {
    lappend control $name
  }
}

set layer $::env(PIN_LAYER)
place_pin_row $streams left 0.5 [expr {$third - 0.5}] $layer
place_pin_row $control left [expr {$third + 0.5}] [expr {2 * $third - 0.5}] $layer
place_pin_row $reference left [expr {2 * $third + 0.5}] [expr {$height - 0.5}] $layer

set report [open [report_file pins.rpt] w]
foreach group {streams control reference} {
  set low 1e9
  set high -1e9
  foreach name [set $group] {
    set bpin [lindex [[[block] findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  puts $report [format "%-10s %3d pins  y %.3f to %.3f um" $group [llength [set $group]] $low $high]
}
close $report
puts [exec cat [report_file pins.rpt]]

save_stage
