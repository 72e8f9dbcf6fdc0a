# Macro placement of the partition
source [file dirname [info script]]/common.tcl
read_db $::env(STAGE_INPUT)

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set channel $::env(MACRO_PAIR_CHANNEL)

set banks [macro_insts fakeram_256x64]
set statistics [macro_insts fakeram7_128x64]
if {[llength $banks] != 4 || [llength $statistics] != 1} {
  error "expected four fakeram_256x64 and one fakeram7_128x64, found [llength $banks] and [llength $statistics]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# Coefficient banks
# Each pair stands in an east corner. Its west bank is mirrored so that
# both pin edges face the channel between them.
set east_x [snap_x [expr {$core_x1 - $bank_width}]]
set west_x [snap_x [expr {$east_x - $channel - $bank_width}]]
set north_y [snap_y [expr {$core_y1 - $bank_height}]]
foreach bank $banks x [list $west_x $east_x $west_x $east_x] y [list $core_y0 $core_y0 $north_y $north_y] \
    orientation {MY R0 MY R0} {
  place_on_grid $bank $x $y $orientation
}

# Statistics memory between the pairs at the east edge
set statistics [lindex $statistics 0]
set statistics_master [$statistics getMaster]
set statistics_width [um [$statistics_master getWidth]]
set statistics_height [um [$statistics_master getHeight]]
set statistics_x [snap_x [expr {$core_x1 - $statistics_width}]]
set south_top [um [[[lindex $banks 0] getBBox] yMax]]
set north_bottom [um [[[lindex $banks 2] getBBox] yMin]]
set statistics_y [snap_y [expr {($south_top + $north_bottom - $statistics_height) / 2.0}]]
place_on_grid $statistics $statistics_x $statistics_y R0

# Channel mouths
# The pin channels open into the middle band. Soft blockages there keep
# global placement from packing logic across the routes into the channels.
set mouth_x0 [expr {$west_x + $bank_width}]
set mouth_x1 $east_x
set depth $::env(MACRO_MOUTH_DEPTH)
create_blockage -region [list $mouth_x0 $south_top $mouth_x1 [expr {$south_top + $depth}]] -soft
create_blockage -region [list $mouth_x0 [expr {$north_bottom - $depth}] $mouth_x1 $north_bottom] -soft

set report [open [report_file macros.rpt] w]
foreach inst [concat $banks $statistics] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report
puts [exec cat [report_file macros.rpt]]

save_stage
