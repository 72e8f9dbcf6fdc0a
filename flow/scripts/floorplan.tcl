# Floorplan: outline, rows and tracks
source [file dirname [info script]]/common.tcl

foreach lef [cell_lefs] {
  read_lef $lef
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_libraries SS
read_verilog $::env(STAGE_INPUT)
link_design $::env(LEVEL)

# Cell count and area at synthesis
set cells 0
set flops 0
set synth_area 0.0
array set vt_count {R 0 L 0 SL 0}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    incr flops
  }
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt
  incr vt_count($vt)
}
set macros [expr {[llength [[block] getInsts]] - $cells}]

set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# Outline
# The partition's height is set by its east column of macros. Its width
# gives the free area that the synthesized cells need once they have grown
# by the expected factor to the target utilisation.
# The top is sized from the partition abstract: two partitions and the
# spine across, two partitions, the gap and the two edge channels up.
set margin $::env(FLOORPLAN_CORE_MARGIN)
if {$::env(LEVEL) eq "ec_cluster"} {
  set partition [[ord::get_db] findMaster ec_partition]
  set partition_width [um [$partition getWidth]]
  set partition_height [um [$partition getHeight]]
  set die_width [expr {2 * $partition_width + $::env(FLOORPLAN_SPINE_WIDTH) + 2 * $margin}]
  set die_height [expr {2 * $partition_height + 2 * $::env(FLOORPLAN_EDGE_CHANNEL) + $::env(FLOORPLAN_PARTITION_GAP)}]
} else {
  set die_height $::env(FLOORPLAN_DIE_HEIGHT)
  set free_needed [expr {$synth_area * $::env(FLOORPLAN_GROWTH) / $::env(FLOORPLAN_UTILISATION)}]
  set core_width [expr {($free_needed + $macro_area) / ($die_height - 2 * $margin)}]
  set site_width 0.054
  set die_width [expr {ceil(($core_width + 2 * $margin) / $site_width - 1e-6) * $site_width}]
  puts [format "width from the synthesized area %.3f um" $die_width]

  # The outline was fixed at RTL freeze, and the top's grid, bumps and PLL
  # axis follow from it, so a later netlist keeps that width.
  if {[info exists ::env(FLOORPLAN_DIE_WIDTH)] && $::env(FLOORPLAN_DIE_WIDTH) ne ""} {
    set die_width $::env(FLOORPLAN_DIE_WIDTH)
  }
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Sizing figures
set free_area [expr {[core_area] - $macro_area}]
set report [open [report_file synth_cells.rpt] w]
puts $report "level              $::env(LEVEL)"
puts $report "cells              $cells"
puts $report "flops              $flops"
puts $report "macros             $macros"
puts $report [format "cell area          %.1f um2" $synth_area]
puts $report [format "Vt mix             RVT %d LVT %d SLVT %d (SLVT %.1f%%)" \
  $vt_count(R) $vt_count(L) $vt_count(SL) [expr {100.0 * $vt_count(SL) / max($cells, 1)}]]
puts $report [format "die                %.3f x %.3f um" $die_width $die_height]
puts $report [format "core               %s" [core_box]]
puts $report [format "macro area         %.1f um2" $macro_area]
puts $report [format "free core area     %.1f um2" $free_area]
puts $report [format "synthesis share    %.1f%%" [expr {100.0 * $synth_area / $free_area}]]
puts $report [format "utilisation at x%.2f %.1f%%" $::env(FLOORPLAN_GROWTH) \
  [expr {100.0 * $::env(FLOORPLAN_GROWTH) * $synth_area / $free_area}]]
close $report
puts [exec cat [report_file synth_cells.rpt]]

save_stage
