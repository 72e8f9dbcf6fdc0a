# Floorplan, scan and layout targets of a placed or routed level
source [file dirname [info script]]/common.tcl

set failures 0

proc result {name figure pass} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts [format "%-30s %-58s %s" $name $figure [expr {$pass ? "PASS" : "FAIL"}]]
}

# A target whose figure cannot be taken fails with the reason as its figure.
proc target {name body} {
  if {[catch {uplevel #0 $body} outcome]} {
    result $name "not measured: [string map {\n " "} [string trim $outcome]]" 0
  } else {
    result $name {*}$outcome
  }
}

# The first few items of a list, for a figure
proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 1] {, }])"
}

proc finish {} {
  global failures
  puts "targets failed: $failures"
  exit [expr {$failures > 0}]
}

foreach variable {CHECK_LEVEL CHECK_DATABASE CHECK_CONFIG} {
  if {![info exists ::env($variable)]} {
    result setup "$variable is not set" 0
    finish
  }
}
set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DATABASE)
switch $level {
  ec_partition { set top_layer M6 }
  ec_cluster { set top_layer M7 }
  default {
    result setup "unknown level $level" 0
    finish
  }
}

if {![file exists $database]} {
  result database "$database is missing" 0
  finish
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[$block getName] ne $level} {
  result database "$database holds [$block getName], not $level" 0
  finish
}
puts "$level from $database"

# Geometry

proc um {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}]
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc signal_ports {} {
  return [lsort -dictionary [lmap bterm [$::block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
  }]]
}

# Boxes of a port's pins. A port without a placed pin cannot be measured.
proc port_boxes {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    error "port $name has no placed pin"
  }
  return $boxes
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# Settings of the flow
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc routing_level {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "no routing layer $layer_name"
  }
  return [$layer getRoutingLevel]
}

# A database with signal wires is routed and held to the routed window.
set routed_nets 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
set routed [expr {$routed_nets > 0}]
puts [format "%s, %d of %d signal nets with wires" [expr {$routed ? "routed" : "placed"}] $routed_nets $signal_nets]

# Partition floorplan
if {$level eq "ec_partition"} {
  target utilisation {
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || [regexp {^(DECAP|FILLER)} [$master getName]]} {
        continue
      }
      incr cells
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
    set percent [expr {100.0 * $cell_area / $free}]
    lassign [expr {$routed ? {56.0 57.0 routed} : {51.0 55.0 placed}}] low high stage
    list [format "%.2f%% (%d cells, %.1f of %.1f um2), %s window %.0f-%.0f%%" \
      $percent $cells $cell_area $free $stage $low $high] [expr {$percent >= $low && $percent <= $high}]
  }

  # Pins on the west edge, in thirds from south to north
  target "pins on west edge" {
    set ports [signal_ports]
    set off {}
    foreach name $ports {
      foreach box [port_boxes $name] {
        if {abs([um [$box xMin]] - $die_x0) > 1e-6} {
          lappend off $name
          break
        }
      }
    }
    list "[llength $ports] pins, [llength $off] off the edge [lrange $off 0 1]" [expr {[llength $ports] > 0 && [llength $off] == 0}]
  }

  set third [expr {($die_y1 - $die_y0) / 3.0}]
  foreach {group low high} [list lower $die_y0 [expr {$die_y0 + $third}] \
      middle [expr {$die_y0 + $third}] [expr {$die_y0 + 2 * $third}] \
      upper [expr {$die_y0 + 2 * $third}] $die_y1] {
    target "pins in $group third" {
      set members {}
      foreach name [signal_ports] {
        set in_group [switch -glob $name {
          rx_* - out_* { expr {"lower"} }
          ref_* { expr {"upper"} }
          default { expr {"middle"} }
        }]
        if {$in_group eq $group} {
          lappend members $name
        }
      }
      set bottom 1e9
      set top -1e9
      foreach name $members {
        foreach box [port_boxes $name] {
          set bottom [expr {min($bottom, [um [$box yMin]])}]
          set top [expr {max($top, [um [$box yMax]])}]
        }
      }
      if {[llength $members] == 0} {
        error "no ports"
      }
      list [format "%d pins, y %.3f to %.3f um in %.3f to %.3f" [llength $members] $bottom $top $low $high] \
        [expr {$bottom >= $low - 1e-6 && $top <= $high + 1e-6}]
    }
  }

  # Coefficient banks in two facing pairs at the east corners
  # Corners and edges are met within two rows (2.16 um), which leaves the
  # flow room to step a macro onto the pin tracks.
  set corner_slack 2.16
  set pairs {}
  target "coefficient banks" {
    set banks [macros_of fakeram_256x64]
    if {[llength $banks] != 4} {
      error "[llength $banks] fakeram_256x64, expected 4"
    }
    set by_height [lsort -real -index 0 [lmap inst $banks {list [um [[$inst getBBox] yMin]] $inst}]]
    set pairs {}
    foreach side {south north} first {0 2} {
      set pair [lmap entry [lrange $by_height $first [expr {$first + 1}]] {lindex $entry 1}]
      set by_x [lsort -real -index 0 [lmap inst $pair {list [um [[$inst getBBox] xMin]] $inst}]]
      lappend pairs $side [lmap entry $by_x {lindex $entry 1}]
    }
    list "4 fakeram_256x64" 1
  }
  foreach {side pair} $pairs {
    target "bank pair $side" {
      lassign $pair west east
      lassign [box_um [$west getBBox]] west_x0 west_y0 west_x1 west_y1
      lassign [box_um [$east getBBox]] east_x0 east_y0 east_x1 east_y1
      set channel [expr {$east_x0 - $west_x1}]
      set east_gap [expr {$core_x1 - $east_x1}]
      set edge_gap [expr {$side eq "south" ? min($west_y0, $east_y0) - $core_y0 : $core_y1 - max($west_y1, $east_y1)}]
      set pass [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"
        && $channel >= 7.5 && $channel <= 8.5 && abs($west_y0 - $east_y0) < 1e-6
        && $east_gap >= -1e-6 && $east_gap <= $corner_slack && $edge_gap >= -1e-6 && $edge_gap <= $corner_slack}]
      list [format "west %s east %s, channel %.3f um, corner gap x %.3f y %.3f um" \
        [$west getOrient] [$east getOrient] $channel $east_gap $edge_gap] $pass
    }
  }

  target "statistics memory" {
    set memories [macros_of fakeram7_128x64]
    if {[llength $memories] != 1} {
      error "[llength $memories] fakeram7_128x64, expected 1"
    }
    if {[llength $pairs] != 4} {
      error "bank pairs not found"
    }
    set memory [lindex $memories 0]
    lassign [box_um [$memory getBBox]] x0 y0 x1 y1
    set south_top [expr {max([lindex [box_um [[lindex [dict get $pairs south] 0] getBBox]] 3], [lindex [box_um [[lindex [dict get $pairs south] 1] getBBox]] 3])}]
    set north_bottom [expr {min([lindex [box_um [[lindex [dict get $pairs north] 0] getBBox]] 1], [lindex [box_um [[lindex [dict get $pairs north] 1] getBBox]] 1])}]
    set east_gap [expr {$core_x1 - $x1}]
    set pass [expr {[$memory getOrient] eq "R0" && $east_gap >= -1e-6 && $east_gap <= $corner_slack
      && $y0 >= $south_top - 1e-6 && $y1 <= $north_bottom + 1e-6}]
    list [format "%s, east gap %.3f um, y %.3f to %.3f between %.3f and %.3f" \
      [$memory getOrient] $east_gap $y0 $y1 $south_top $north_bottom] $pass
  }
}

# Top floorplan
if {$level eq "ec_cluster"} {
  set middle_x [expr {($die_x0 + $die_x1) / 2.0}]
  foreach {name orientation side} {u_part0 MY west u_part1 MY west u_part2 R0 east u_part3 R0 east} {
    target "partition $name" {
      set inst [instance $name]
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set placed_side [expr {$x1 <= $middle_x ? "west" : ($x0 >= $middle_x ? "east" : "across")}]
      set status [expr {[$inst isPlaced] ? "" : ", unplaced"}]
      list [format "%s %s at %.3f %.3f%s" [$inst getOrient] $placed_side $x0 $y0 $status] \
        [expr {[$inst isPlaced] && [$inst getOrient] eq $orientation && $placed_side eq $side}]
    }
  }

  foreach {side south north} {west u_part0 u_part1 east u_part3 u_part2} {
    target "partition channel $side" {
      set gap [expr {[lindex [box_um [[instance $north] getBBox]] 1] - [lindex [box_um [[instance $south] getBBox]] 3]}]
      list [format "%.3f um between %s and %s, limit 8 um" $gap $south $north] [expr {$gap >= 0 && $gap <= 8.0}]
    }
  }

  # PLL and its keep-out
  set keepout {}
  # The PLL must sit on both the 0.054 um sites and the 0.048 um M5 tracks of
  # its pins, which coincide every 0.432 um, so the axis is held to half that.
  target "pll position" {
    set plls [macros_of ec_pll]
    if {[llength $plls] != 1} {
      error "[llength $plls] ec_pll, expected 1"
    }
    set pll [lindex $plls 0]
    lassign [box_um [$pll getBBox]] x0 y0 x1 y1
    set keepout [list [expr {max($die_x0, $x0 - 10.0)}] [expr {max($die_y0, $y0 - 10.0)}] \
      [expr {min($die_x1, $x1 + 10.0)}] [expr {min($die_y1, $y1 + 10.0)}]]
    set offset [expr {($x0 + $x1) / 2.0 - $middle_x}]
    set lift [expr {$y0 - $die_y0}]
    list [format "axis offset %.3f um, %.3f um above the south edge" $offset $lift] \
      [expr {[$pll isPlaced] && abs($offset) <= 0.216 && abs($lift - 10.0) <= 0.54}]
  }

  target "keep-out cells and rows" {
    if {[llength $keepout] != 4} {
      error "no PLL"
    }
    set cells {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [overlaps [box_um [$inst getBBox]] $keepout]} {
        lappend cells [$inst getName]
      }
    }
    set rows 0
    foreach row [$block getRows] {
      if {[overlaps [box_um [$row getBBox]] $keepout]} {
        incr rows
      }
    }
    list [format "%d cells, %d rows in %.2f %.2f %.2f %.2f" [llength $cells] $rows {*}$keepout] \
      [expr {[llength $cells] == 0 && $rows == 0}]
  }

  # A supply net is the core's when anything but the PLL connects to it.
  target "keep-out core supply" {
    if {[llength $keepout] != 4} {
      error "no PLL"
    }
    set shapes 0
    set core_shapes 0
    set names {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      set core_net 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "ec_pll"} {
          set core_net 1
          break
        }
      }
      if {!$core_net} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          incr core_shapes
          if {[overlaps [box_um $box] $keepout]} {
            incr shapes
            lappend names [$net getName]
          }
        }
      }
    }
    if {$core_shapes == 0} {
      error "no core supply shapes"
    }
    list "$shapes core supply shapes in the keep-out [lsort -unique $names]" [expr {$shapes == 0}]
  }

  # Keep-out blockage and routing
  # The keep-out box of the routed targets is the hard placement blockage
  # laid by the macro stage, which is widened onto the site and row grid.
  set blockage {}
  target "keep-out blockage" {
    if {[llength $keepout] != 4} {
      error "no PLL"
    }
    set hard 0
    foreach item [$block getBlockages] {
      if {![$item isSoft]} {
        incr hard
      }
    }
    set blockage [keepout_box]
    lassign $blockage x0 y0 x1 y1
    lassign $keepout need_x0 need_y0 need_x1 need_y1
    set covers [expr {$x0 <= $need_x0 + 1e-6 && $y0 <= $need_y0 + 1e-6 && $x1 >= $need_x1 - 1e-6 && $y1 >= $need_y1 - 1e-6}]
    list [format "%d hard blockage, %.3f %.3f %.3f %.3f around %.3f %.3f %.3f %.3f" $hard {*}$blockage {*}$keepout] \
      [expr {$hard == 1 && $covers}]
  }

  # Wire and via boxes of a net in database units, from its routing and its
  # special wires. The path walker overwrites the shape that it hands back
  # at every step, so the corners are copied out at once.
  proc net_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set walker [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $walker begin $wire
      while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $boxes
  }

  proc overlaps_dbu {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
  }

  proc inside_dbu {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
  }

  proc pll_inst {} {
    set plls [macros_of ec_pll]
    if {[llength $plls] != 1} {
      error "[llength $plls] ec_pll, expected 1"
    }
    return [lindex $plls 0]
  }

  # Signal nets of the PLL are those on any of its pins but the supply pair.
  target "keep-out signal routing" {
    if {[llength $blockage] != 4} {
      error "no keep-out blockage"
    }
    set box [lmap value $blockage {dbu $value}]
    set own {}
    foreach iterm [[pll_inst] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set own $net 1
      }
    }
    set shapes 0
    set own_shapes 0
    set names {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set inside 0
      foreach shape [net_boxes $net] {
        incr inside [overlaps_dbu $shape $box]
      }
      if {$inside == 0} {
        continue
      }
      if {[dict exists $own $net]} {
        incr own_shapes $inside
      } else {
        incr shapes $inside
        lappend names [$net getName]
      }
    }
    list "$shapes shapes of [llength $names] other nets[examples $names], $own_shapes shapes of the PLL's [dict size $own] nets" \
      [expr {[dict size $own] > 0 && $shapes == 0}]
  }

  # PLL supply pair
  target "pll supply connections" {
    set pll [pll_inst]
    set foreign {}
    set own 0
    foreach name {VDD_PLL VSS_PLL} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $pll} {
          incr own
        } else {
          lappend foreign "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set wrong {}
    foreach iterm [$pll getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $pin} {
          lappend wrong "$pin on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        }
      }
    }
    list "[llength $foreign] other pins[examples $foreign], $own PLL pins, [llength $wrong] PLL pins off their net[examples $wrong]" \
      [expr {[llength $foreign] == 0 && [llength $wrong] == 0 && $own == 2}]
  }

  target "pll supply wires" {
    if {[llength $blockage] != 4} {
      error "no keep-out blockage"
    }
    set box [lmap value $blockage {dbu $value}]
    set total 0
    set outside {}
    foreach name {VDD_PLL VSS_PLL} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name"
      }
      if {[llength [$net getSWires]] == 0} {
        error "no special wires on $name"
      }
      set shapes [net_boxes $net]
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach pin_box [$bpin getBoxes] {
            lappend shapes [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
          }
        }
      }
      foreach shape $shapes {
        incr total
        if {![inside_dbu $shape $box]} {
          lappend outside [format "%s at %.3f %.3f" $name [um [lindex $shape 0]] [um [lindex $shape 1]]]
        }
      }
    }
    list "$total wire and pin shapes, [llength $outside] outside the keep-out[examples $outside]" [expr {[llength $outside] == 0}]
  }

  # Feed points of the sign-off's static IR analysis
  # Each PLL feed point must lie on a wire of its own net inside the keep-out,
  # and no core feed point may lie inside it.
  set source_reader {
import sys, tomllib
def sources(path, seen):
    if path in seen:
        return
    seen.add(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    includes = data.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        yield from sources(included, seen)
    for net, points in data.get("power", {}).get("sources", {}).items():
        for point in points:
            layer, x, y = point
            if not isinstance(layer, str) or not all(isinstance(value, (int, float)) for value in (x, y)):
                raise SystemExit(f"unreadable feed point {point!r} of {net} in {path}")
            yield net, layer, float(x), float(y)
try:
    for net, layer, x, y in sources(sys.argv[1], set()):
        print(net, layer, x, y)
except (OSError, ValueError, TypeError, AttributeError) as problem:
    raise SystemExit(f"{sys.argv[1]}: {problem}")
}
  target "pll supply feed points" {
    if {[llength $blockage] != 4} {
      error "no keep-out blockage"
    }
    if {![info exists ::env(CHECK_POWER_CONFIG)]} {
      error "CHECK_POWER_CONFIG is not set"
    }
    set config_path $::env(CHECK_POWER_CONFIG)
    set points [split [string trim [exec python3 -c $source_reader $config_path]] \n]
    lassign $blockage x0 y0 x1 y1
    set counts [dict create VDD_PLL 0 VSS_PLL 0]
    set bad {}
    set core_points 0
    foreach point $points {
      if {$point eq ""} {
        continue
      }
      lassign $point name layer_name x y
      set inside [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
      if {$name in {VDD_PLL VSS_PLL}} {
        dict incr counts $name
        set on_wire 0
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
              if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name
                  && [dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax]
                  && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
                set on_wire 1
              }
            }
          }
        }
        if {!$on_wire || !$inside} {
          lappend bad [format "%s %s %.3f %.3f %s" $name $layer_name $x $y [expr {$on_wire ? "outside" : "on no wire"}]]
        }
      } elseif {$name in {VDD VSS}} {
        incr core_points
        if {$inside} {
          lappend bad [format "%s %s %.3f %.3f inside" $name $layer_name $x $y]
        }
      }
    }
    if {[dict get $counts VDD_PLL] == 0 || [dict get $counts VSS_PLL] == 0} {
      error "no VDD_PLL or VSS_PLL feed point in power.sources of $config_path"
    }
    list [format "VDD_PLL %d, VSS_PLL %d, core %d, %d misplaced%s" [dict get $counts VDD_PLL] \
      [dict get $counts VSS_PLL] $core_points [llength $bad] [examples $bad]] [expr {[llength $bad] == 0}]
  }

  # Pin edges
  set south_ports {}
  set north_ports {}
  set unruled {}
  foreach name [signal_ports] {
    if {[regexp {^(rx|out|ring|scan)} $name] || $name in {pll_ref_clk rst_n test_mode test_clk core_clk_south}} {
      lappend south_ports $name
    } elseif {[regexp {^ref} $name] || $name eq "core_clk_north"} {
      lappend north_ports $name
    } else {
      lappend unruled $name
    }
  }
  target "pins without an edge" {
    list "[llength $unruled] [lrange $unruled 0 2]" [expr {[llength $unruled] == 0}]
  }
  foreach {edge ports} [list south $south_ports north $north_ports] {
    target "pins on $edge edge" {
      set off {}
      foreach name $ports {
        foreach box [port_boxes $name] {
          set y [expr {$edge eq "south" ? [um [$box yMin]] - $die_y0 : $die_y1 - [um [$box yMax]]}]
          if {abs($y) > 1e-6} {
            lappend off $name
            break
          }
        }
      }
      list "[llength $ports] pins, [llength $off] off the edge [lrange $off 0 1]" \
        [expr {[llength $ports] > 0 && [llength $off] == 0}]
    }
  }
  target "stream pins beside keep-out" {
    if {[llength $keepout] != 4} {
      error "no PLL"
    }
    lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
    set west_edge -1e9
    set east_edge 1e9
    foreach name $south_ports {
      if {![regexp {^(rx|out)(\d)_} $name -> kind channel]} {
        continue
      }
      foreach box [port_boxes $name] {
        if {$channel in {0 1}} {
          set west_edge [expr {max($west_edge, [um [$box xMax]])}]
        } else {
          set east_edge [expr {min($east_edge, [um [$box xMin]])}]
        }
      }
    }
    list [format "channels 0,1 end at %.3f, 2,3 start at %.3f, keep-out %.3f to %.3f" \
      $west_edge $east_edge $keepout_x0 $keepout_x1] \
      [expr {$west_edge > -1e9 && $east_edge < 1e9 && $west_edge <= $keepout_x0 && $east_edge >= $keepout_x1}]
  }
}

# Vt mix
# Standard cells are counted without taps, fill, decap and macros, by the
# ASAP7 name suffix (_R, _L, _SL).
target "slvt share" {
  set counts [dict create R 0 L 0 SL 0]
  set other 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      incr other
    }
  }
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + $other}]
  if {$cells == 0} {
    error "no standard cells"
  }
  set percent [expr {100.0 * [dict get $counts SL] / $cells}]
  list [format "%.1f%% of %d cells (RVT %d, LVT %d, SLVT %d, other %d), limit 28%%" $percent $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $other] [expr {$percent <= 28.0 && $other == 0}]
}

# Macros placed, inside the core and on the row grid
target "macros in core, on grid" {
  set row [lindex [$block getRows] 0]
  if {$row eq ""} {
    error "no rows"
  }
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set macros 0
  set bad {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend bad "[$inst getName] unplaced"
    } elseif {[um [$box xMin]] < $core_x0 - 1e-6 || [um [$box yMin]] < $core_y0 - 1e-6
        || [um [$box xMax]] > $core_x1 + 1e-6 || [um [$box yMax]] > $core_y1 + 1e-6} {
      lappend bad "[$inst getName] outside core"
    } elseif {([$box xMin] - $row_x) % $site_width != 0 || ([$box yMin] - $row_y) % $row_height != 0} {
      lappend bad "[$inst getName] off grid"
    }
  }
  if {$macros == 0} {
    error "no macros"
  }
  list "$macros macros, [llength $bad] misplaced [lrange $bad 0 1]" [expr {[llength $bad] == 0}]
}

# Layers of pins and supply shapes, and the flow's routing layer settings
target "layers, pins and supply" {
  set highest 0
  set highest_name ""
  set supply_shapes 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $highest} {
          set highest [$layer getRoutingLevel]
          set highest_name "[$layer getName] pin [$bterm getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr supply_shapes
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] > $highest} {
          set highest [$layer getRoutingLevel]
          set highest_name "[$layer getName] [$net getName]"
        }
      }
    }
  }
  if {$highest == 0 || $supply_shapes == 0} {
    error "no placed pins or no supply shapes"
  }
  list "highest $highest_name, limit $top_layer" [expr {$highest <= [routing_level $top_layer]}]
}

target "layers, flow settings" {
  set limit [routing_level $top_layer]
  set found {}
  set pass 1
  foreach name [lsort [dict keys $settings]] {
    if {[string match *_TOP_LAYER $name] || $name eq "PIN_LAYER"} {
      set value [dict get $settings $name]
      lappend found "$name=$value"
      if {[routing_level $value] > $limit} {
        set pass 0
      }
      if {[string match *_TOP_LAYER $name] && $value ne $top_layer} {
        set pass 0
      }
    }
  }
  if {![string match *_TOP_LAYER* $found]} {
    error "no top routing layer setting in $::env(CHECK_CONFIG)"
  }
  list [join $found " "] $pass
}

# Scan chains
# Every scan_in bit is walked forward through buffers, inverters and, at
# the top, through the partitions' own chains until its scan_out bit.

proc is_sequential {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Next elements of a chain from a net: flops by their SI pin, partition
# scan segments, and scan_out ports.
proc chain_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
        lappend found [list port $bit]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          lappend found [list segment $inst $bit]
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater [$master getName]]} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $found
}

# Clock domain of a flop, from the roots of its clock pin's fan-in through
# the tree, clock gates and the bypass mux
set domain_cache [dict create]
proc clock_roots {net} {
  set roots {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net] || [dict size $seen] > 2000} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend roots [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend roots $master_name
      } elseif {[string match ICG* $master_name]} {
        lappend pending [[$inst findITerm CLK] getNet]
      } elseif {![is_sequential $master_name]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $roots]
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $::domain_cache $net]} {
    set roots [clock_roots $net]
    set core [expr {"core_clk" in $roots || "test_clk" in $roots || "ec_pll" in $roots}]
    set ring [expr {"ring_clk" in $roots}]
    if {$core && !$ring} {
      set domain core
    } elseif {$ring && !$core} {
      set domain ring
    } else {
      set domain "unknown ($roots)"
    }
    dict set ::domain_cache $net $domain
  }
  return [dict get $::domain_cache $net]
}

# ec_sync and ec_reset_sync name their registers first_stage and
# second_stage, and those names survive flattening.
proc excluded_flop {name} {
  return [regexp {(^|\.)(first|second)_stage} $name]
}

# Walk one chain to its end
proc walk_chain {bit} {
  set in_port [$::block findBTerm "scan_in\[$bit\]"]
  if {$in_port eq "NULL"} {
    error "no port scan_in\[$bit\]"
  }
  set chain [dict create end none flops {} segments {}]
  set net [$in_port getNet]
  set visited {}
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      dict set chain end [expr {[llength $next] == 0 ? "cut after [dict size $visited] elements" : "branches"}]
      return $chain
    }
    set next [lindex $next 0]
    switch [lindex $next 0] {
      port {
        dict set chain end [expr {[lindex $next 1] == $bit ? "own" : "scan_out\[[lindex $next 1]\]"}]
        return $chain
      }
      segment {
        lassign $next kind inst segment_bit
        dict lappend chain segments "[$inst getName]/$segment_bit"
        set key "$inst/$segment_bit"
        set out [$inst findITerm "scan_out\[$segment_bit\]"]
        set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
      }
      flop {
        set inst [lindex $next 1]
        dict lappend chain flops $inst
        set key $inst
        set net [output_net $inst]
      }
    }
    if {[dict exists $visited $key]} {
      dict set chain end loops
      return $chain
    }
    dict set visited $key 1
  }
}

proc scan_in_bits {} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

set expected_chains [expr {$level eq "ec_partition" ? 3 : 14}]
set chains [dict create]
target "scan chains" {
  set bits [scan_in_bits]
  set complete 0
  set ends {}
  foreach bit $bits {
    set chain [walk_chain $bit]
    dict set chains $bit $chain
    if {[dict get $chain end] eq "own"} {
      incr complete
    } else {
      lappend ends "$bit [dict get $chain end]"
    }
  }
  list "[llength $bits] scan_in, $complete reach own scan_out, expected $expected_chains [join [lrange $ends 0 1] {, }]" \
    [expr {[llength $bits] == $expected_chains && $complete == $expected_chains}]
}

set chain_domains [dict create]
dict for {bit chain} $chains {
  target "scan chain $bit" {
    set counts [dict create]
    set wrong 0
    foreach inst [dict get $chain flops] {
      dict incr counts [clock_domain $inst]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        incr wrong
      }
    }
    set segments [dict get $chain segments]
    set flops [llength [dict get $chain flops]]
    set domains [dict keys $counts]
    if {[llength $segments] > 0} {
      set kind "partition [join $segments ,]"
      set pass [expr {$level eq "ec_cluster" && [llength $segments] == 1 && $flops == 0}]
    } else {
      set kind [expr {$flops == 0 ? "empty" : ([llength $domains] == 1 ? [lindex $domains 0] : "mixed")}]
      set pass [expr {$kind in {core ring} && $wrong == 0}]
    }
    dict set chain_domains $bit $kind
    set pass [expr {$pass && [dict get $chain end] eq "own"}]
    list "$kind, $flops flops, $wrong not SDFH, end [dict get $chain end]" $pass
  }
}

target "scan chain domains" {
  set core 0
  set ring 0
  set through 0
  dict for {bit kind} $chain_domains {
    switch -glob $kind {
      core { incr core }
      ring { incr ring }
      partition* { incr through }
    }
  }
  if {$level eq "ec_partition"} {
    set pass [expr {$core == 2 && $ring == 1}]
  } else {
    set pass [expr {$core == 1 && $ring == 1 && $through == 12}]
  }
  list "$core core, $ring ring, $through through partitions" $pass
}

target "scan synchronizer flops" {
  set found {}
  dict for {bit chain} $chains {
    foreach inst [dict get $chain flops] {
      if {[excluded_flop [$inst getName]]} {
        lappend found [$inst getName]
      }
    }
  }
  list "[llength $found] synchronizer stages in chains [lrange $found 0 0]" [expr {[llength $found] == 0}]
}

target "scan flops outside chains" {
  set chained [dict create]
  dict for {bit chain} $chains {
    foreach inst [dict get $chain flops] {
      dict set chained $inst 1
    }
  }
  set total 0
  set outside {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr total
      if {![dict exists $chained $inst]} {
        lappend outside [$inst getName]
      }
    }
  }
  list "[llength $outside] of $total SDFH [lrange $outside 0 0]" [expr {$total > 0 && [llength $outside] == 0}]
}

finish
