# Top power grid, with the PLL on its own supply pair
source [file dirname [info script]]/common.tcl
read_db $::env(STAGE_INPUT)

set pll [lindex [macro_insts ec_pll] 0]
set pll_box [$pll getBBox]
set keepout_box [keepout_box]

# Supply nets
foreach {name type} {VDD_PLL POWER VSS_PLL GROUND} {
  set net [odb::dbNet_create [block] $name]
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern [$pll getName] -pin_pattern {^VDD_PLL$} -power
add_global_connection -net VSS_PLL -inst_pattern [$pll getName] -pin_pattern {^VSS_PLL$} -ground
global_connect

# The keep-out is a voltage area of its own, so the core grid stays out of it
# and the PLL's straps stay in it.
set region [odb::dbRegion_create [block] pll_keepout]
odb::dbBox_create $region {*}[lmap value $keepout_box {dbu $value}]
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PLL -region pll_keepout -power VDD_PLL -ground VSS_PLL

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513

# M7 straps
# The partitions' M6 pins are thin and 5.4 um apart, so the M7 pairs over
# each partition column are dense, to put a strap of each net within a
# pitch of every point of the pins. The top routes no signal on M7 there.
# The spine keeps the coarse pitch, because the top's own nets and the
# north partitions' streams use M7 along it.
set core_x0 [lindex [core_box] 0]
set columns {}
foreach inst [macro_insts ec_partition] {
  set box [$inst getBBox]
  dict set columns [um [$box xMin]] [um [$box xMax]]
}
set inset 0.5
set middle [expr {($core_x0 + [lindex [core_box] 2]) / 2.0}]
foreach {x0 x1} $columns {
  set count [expr {int(($x1 - $x0 - 2 * $inset) / $::env(PDN_PARTITION_M7_PITCH))}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $::env(PDN_PARTITION_M7_PITCH) \
    -offset [expr {$x0 - $core_x0 + $inset}] -number_of_straps $count
  if {$x0 < $middle} {
    set west_edge $x1
  } else {
    set east_edge $x0
  }
}
set count [expr {int(($east_edge - $west_edge - 2 * $inset) / $::env(PDN_M7_PITCH)) + 1}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $::env(PDN_M7_PITCH) \
  -offset [expr {$west_edge - $core_x0 + 0.4}] -number_of_straps $count

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts the V6 cuts 34 nm apart and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions
define_pdn_grid -name partitions -macro -cells ec_partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# PLL straps inside the keep-out, on its own pair
define_pdn_grid -name pll -voltage_domains PLL -pins M7
set pll_width [expr {[um [$pll_box xMax]] - [um [$pll_box xMin]]}]
add_pdn_stripe -grid pll -layer M7 -width 0.544 -spacing 0.48 -pitch $::env(PDN_PLL_M7_PITCH) \
  -offset [expr {[um [$pll_box xMin]] - [lindex $keepout_box 0] + 1.0}] \
  -number_of_straps [expr {int($pll_width / $::env(PDN_PLL_M7_PITCH))}] -nets {VDD_PLL VSS_PLL}
define_pdn_grid -name pll_pins -macro -cells ec_pll -voltage_domains PLL -grid_over_boundary
add_pdn_connect -grid pll_pins -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Core straps out of the keep-out
# pdngen keeps the core rails out of the PLL's voltage area but still runs
# the M5 and M6 straps through its margin, so those are cut back to the
# keep-out's edge here and the vias wholly inside it removed. The rails on
# the keep-out's edge belong to the rows beside it and stay.
lassign [lmap value $keepout_box {dbu $value}] x0 y0 x1 y1
foreach name {VDD VSS} {
  foreach swire [[[block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
        continue
      }
      if {[$box isVia]} {
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] < 5} {
        continue
      }
      set shape [$box getWireShapeType]
      if {[$box getDX] > [$box getDY]} {
        set pieces [list [list [$box xMin] [$box yMin] $x0 [$box yMax]] [list $x1 [$box yMin] [$box xMax] [$box yMax]]]
      } else {
        set pieces [list [list [$box xMin] [$box yMin] [$box xMax] $y0] [list [$box xMin] $y1 [$box xMax] [$box yMax]]]
      }
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
          odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 $shape
        }
      }
      odb::dbSBox_destroy $box
    }
  }
}

foreach net {VDD VSS VDD_PLL VSS_PLL} {
  check_power_grid -net $net
}

# Routing blockage over the keep-out
# Every layer is blocked but for M5, the layer of the PLL's pins, and M4 in
# the band north of the PLL where they are reached, and on M7 but for the PLL's
# own straps. With M2 and M3 open there as well, other nets cut through the
# band along the keep-out's edge. The final stage removes these shapes.
lassign $keepout_box x0 y0 x1 y1
set pin_band_y [um [$pll_box yMax]]
set pin_x0 [expr {[um [$pll_box xMin]] + 1.0}]
set pin_x1 [expr {[um [$pll_box xMin]] + 21.0}]
set tech [[ord::get_db] getTech]
# M4 is open in the band too, but for a strip of 1 um along the keep-out's
# edge, so that a PLL net whose M5 track meets a core strap beyond the edge
# can step aside, while no other net can run along the edge.
set edge_strip 1.0
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set layer [$tech findLayer $layer_name]
  if {$layer_name ni {M4 M5}} {
    odb::dbObstruction_create [block] $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    continue
  }
  odb::dbObstruction_create [block] $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $pin_band_y]
  odb::dbObstruction_create [block] $layer [dbu $x0] [dbu $pin_band_y] [dbu $pin_x0] [dbu $y1]
  odb::dbObstruction_create [block] $layer [dbu $pin_x1] [dbu $pin_band_y] [dbu $x1] [dbu $y1]
  if {$layer_name eq "M4"} {
    odb::dbObstruction_create [block] $layer [dbu $pin_x0] [dbu [expr {$y1 - $edge_strip}]] [dbu $pin_x1] [dbu $y1]
  }
}

set m7 [$tech findLayer M7]
set straps {}
foreach name {VDD_PLL VSS_PLL} {
  foreach swire [[[block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend straps [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
}
set clearance 0.1
set gap_start $x0
foreach strap [lsort -real -index 0 $straps] {
  lassign $strap strap_x0 strap_x1
  if {$strap_x0 - $clearance > $gap_start} {
    odb::dbObstruction_create [block] $m7 [dbu $gap_start] [dbu $y0] [dbu [expr {$strap_x0 - $clearance}]] [dbu $y1]
  }
  set gap_start [expr {$strap_x1 + $clearance}]
}
odb::dbObstruction_create [block] $m7 [dbu $gap_start] [dbu $y0] [dbu $x1] [dbu $y1]

save_stage
