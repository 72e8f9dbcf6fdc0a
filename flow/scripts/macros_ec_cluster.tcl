# Partitions and PLL at the top
source [file dirname [info script]]/common.tcl
read_db $::env(STAGE_INPUT)

set die [[block] getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Partitions
# The channel number is the instance index. West partitions are mirrored
# about the vertical axis so that every partition's pin edge faces the spine.
set partitions [macro_insts ec_partition]
if {[llength $partitions] != 4} {
  error "expected four ec_partition instances, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set south_y $::env(FLOORPLAN_EDGE_CHANNEL)
set north_y [expr {$south_y + $partition_height + $::env(FLOORPLAN_PARTITION_GAP)}]
set west_x $::env(FLOORPLAN_CORE_MARGIN)
set east_x [expr {$die_width - $::env(FLOORPLAN_CORE_MARGIN) - $partition_width}]
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> channel
  switch $channel {
    0 { set location [list $west_x $south_y]; set orientation MY }
    1 { set location [list $west_x $north_y]; set orientation MY }
    2 { set location [list $east_x $north_y]; set orientation R0 }
    3 { set location [list $east_x $south_y]; set orientation R0 }
  }
  place_on_grid $inst {*}$location $orientation
}

# PLL on the spine axis above the south edge
set pll [lindex [macro_insts ec_pll] 0]
set pll_master [$pll getMaster]
set pll_width [um [$pll_master getWidth]]
set pll_height [um [$pll_master getHeight]]
set pll_x [snap_x [expr {($die_width - $pll_width) / 2.0}]]
set pll_y [snap_y $::env(MACRO_PLL_LIFT)]
place_on_grid $pll $pll_x $pll_y R0
set pll_x [um [[$pll getBBox] xMin]]
set pll_y [um [[$pll getBBox] yMin]]

# PLL keep-out
# No cell, row or core strap may enter it. The box is widened onto the site
# and row grid, so that the cut rows and the grid's voltage area end together.
# It is laid as a hard blockage, which the later stages find by query.
set keepout $::env(MACRO_PLL_KEEPOUT)
set site [[lindex [[block] getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set box_x0 [expr {$core_x0 + floor(($pll_x - $keepout - $core_x0) / $site_width + 1e-6) * $site_width}]
set box_x1 [expr {$core_x0 + ceil(($pll_x + $pll_width + $keepout - $core_x0) / $site_width - 1e-6) * $site_width}]
set box_y0 0.0
set box_y1 [expr {$core_y0 + ceil(($pll_y + $pll_height + $keepout - $core_y0) / $row_height - 1e-6) * $row_height}]
set keepout_box [list $box_x0 $box_y0 $box_x1 $box_y1]
create_blockage -region $keepout_box
foreach row [[block] getRows] {
  set row_box [$row getBBox]
  set row_y0 [um [$row_box yMin]]
  set row_y1 [um [$row_box yMax]]
  if {$row_y1 <= $box_y0 || $row_y0 >= $box_y1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set site_width [$site getWidth]
  set row_x0 [$row_box xMin]
  set row_x1 [$row_box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {([dbu $box_x0] - $row_x0) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create [block] ${name}_west $site $row_x0 [dbu $row_y0] $orientation HORIZONTAL $west_sites $site_width
  }
  set east_start [expr {$row_x0 + int(ceil(double([dbu $box_x1] - $row_x0) / $site_width)) * $site_width}]
  set east_sites [expr {($row_x1 - $east_start) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create [block] ${name}_east $site $east_start [dbu $row_y0] $orientation HORIZONTAL $east_sites $site_width
  }
}

set report [open [report_file macros.rpt] w]
foreach inst [concat $partitions $pll] {
  set box [$inst getBBox]
  puts $report [format "%-10s %-14s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $report [format "keep-out   %8.3f %8.3f %8.3f %8.3f" {*}$keepout_box]
close $report
puts [exec cat [report_file macros.rpt]]

save_stage
