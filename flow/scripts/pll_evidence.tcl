# PLL keep-out and supply pair of the routed top
source [file dirname [info script]]/common.tcl

set database $::env(PLL_EVIDENCE_DATABASE)
set out $::env(PLL_EVIDENCE_OUT)
set power_config $::env(PLL_EVIDENCE_POWER_CONFIG)
set keepout_width 10.0
file mkdir $out
set results [open $out/layout_results.txt w]
set failures 0

proc result {name figure pass} {
  global failures results
  if {!$pass} {
    incr failures
  }
  set line [format "%-28s %-70s %s" $name $figure [expr {$pass ? "PASS" : "FAIL"}]]
  puts $line
  puts $results $line
}

# A check whose figure cannot be taken fails, with the reason as its figure.
proc check {name body} {
  if {[catch {uplevel #0 $body} outcome]} {
    result $name "not measured: [string map {\n " "} [string trim $outcome]]" 0
  } else {
    result $name {*}$outcome
  }
}

proc finish {} {
  global failures results
  puts $results "checks failed: $failures"
  close $results
  puts "checks failed: $failures"
  exit [expr {$failures > 0}]
}

if {![file exists $database]} {
  result database "$database is missing" 0
  finish
}
read_db $database
set block [block]
set tech [[ord::get_db] getTech]
if {[$block getName] ne "ec_cluster"} {
  result database "$database holds [$block getName], not ec_cluster" 0
  finish
}

# PLL and its keep-out, in database units
set plls {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ec_pll"} {
    lappend plls $inst
  }
}
if {[llength $plls] != 1} {
  result pll "[llength $plls] ec_pll instances, expected 1" 0
  finish
}
set pll [lindex $plls 0]
set pll_box [$pll getBBox]
set die [$block getDieArea]
set margin [dbu $keepout_width]
set keepout [list [expr {max([$die xMin], [$pll_box xMin] - $margin)}] [expr {max([$die yMin], [$pll_box yMin] - $margin)}] \
  [expr {min([$die xMax], [$pll_box xMax] + $margin)}] [expr {min([$die yMax], [$pll_box yMax] + $margin)}]]

proc box_text {box} {
  return [join [lmap value $box {format %.3f [um $value]}] " "]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# Shapes that merely abut are joined in metal, so contact counts the edge.
proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) >= max($ax0, $bx0) && min($ay1, $by1) >= max($ay0, $by0)}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# Cut layer and metals of a via, tech or block via alike
set via_layers [dict create]
proc via_layers {via} {
  global via_layers
  set key [$via getName]
  if {![dict exists $via_layers $key]} {
    set cut ""
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        set cut [$layer getName]
      }
    }
    if {$cut eq ""} {
      error "via $key has no cut layer"
    }
    dict set via_layers $key [list $cut [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]]
  }
  return [dict get $via_layers $key]
}

# Shapes of a net: routed wires, special wires and port pins. Each is
# {layer metals box}, where a via is listed by its cut layer and touches
# the metals above and below it. The path walker overwrites the shape that
# it hands back at every step, so each box is copied out at once.
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [via_layers $via] cut metals
          lappend shapes [list $cut $metals $box]
        } else {
          set layer [[$shape getTechLayer] getName]
          lappend shapes [list $layer [list $layer] $box]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach item [$swire getWires] {
      set box [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL"} {
          set via [$item getBlockVia]
        }
        lassign [via_layers $via] cut metals
        lappend shapes [list $cut $metals $box]
      } else {
        set layer [[$item getTechLayer] getName]
        lappend shapes [list $layer [list $layer] $box]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach item [$bpin getBoxes] {
        set layer [[$item getTechLayer] getName]
        lappend shapes [list $layer [list $layer] [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]]
      }
    }
  }
  return $shapes
}

# Nets by role
# The PLL's signal nets are those on its pins but the supply pair. A supply
# net is the core's when any pin but the PLL's is on it.
set pll_signal [dict create]
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set pll_signal [$net getName] 1
  }
}
set pll_supply_names {VDD_PLL VSS_PLL}
set core_supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [$net getName] in $pll_supply_names} {
    continue
  }
  lappend core_supply $net
}

puts "ec_cluster from $database"
puts "u_pll [$pll getOrient] at [box_text [list [$pll_box xMin] [$pll_box yMin]]], keep-out [box_text $keepout] um"

# Keep-out, layer by layer
set layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
set counts [dict create]
proc count_shape {layer column} {
  global counts layers
  if {$layer ni $layers} {
    lappend layers $layer
  }
  dict incr counts $layer,$column
}
set other_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    set column [expr {$name in $pll_supply_names ? "pll_supply" : "core_supply"}]
  } else {
    set column [expr {[dict exists $pll_signal $name] ? "pll_signal" : "other_signal"}]
  }
  foreach shape [net_shapes $net] {
    lassign $shape layer metals box
    if {[overlaps $box $keepout]} {
      count_shape $layer $column
      if {$column eq "other_signal" && $name ni $other_nets} {
        lappend other_nets $name
      }
    }
  }
}
set cells {}
foreach inst [$block getInsts] {
  if {$inst ne $pll && [overlaps [lmap value {xMin yMin xMax yMax} {[$inst getBBox] $value}] $keepout]} {
    lappend cells [$inst getName]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
    lappend rows [$row getName]
  }
}

set report [open $out/keepout.rpt w]
puts $report "ec_cluster from $database"
puts $report "u_pll [$pll getOrient], outline [box_text [lmap value {xMin yMin xMax yMax} {$pll_box $value}]] um"
puts $report "keep-out [box_text $keepout] um, $keepout_width um around the outline, cut at the die edge"
puts $report ""
puts $report "Shapes that overlap the keep-out (vias by cut layer)"
puts $report [format "%-6s %12s %14s %12s %13s" layer "PLL signal" "other signal" "PLL supply" "core supply"]
set totals [dict create pll_signal 0 other_signal 0 pll_supply 0 core_supply 0]
foreach layer $layers {
  set line [format "%-6s" $layer]
  foreach column {pll_signal other_signal pll_supply core_supply} width {12 14 12 13} {
    set count [expr {[dict exists $counts $layer,$column] ? [dict get $counts $layer,$column] : 0}]
    dict incr totals $column $count
    append line [format " %${width}d" $count]
  }
  puts $report $line
}
puts $report [format "%-6s %12d %14d %12d %13d" total {*}[dict values $totals]]
puts $report ""
puts $report "PLL signal nets: [join [lsort -dictionary [dict keys $pll_signal]] {, }]"
puts $report "other signal nets in the keep-out: [llength $other_nets] [lrange $other_nets 0 9]"
puts $report "cells in the keep-out, the PLL aside: [llength $cells] [lrange $cells 0 9]"
puts $report "rows in the keep-out: [llength $rows] [lrange $rows 0 9]"
close $report

result "keep-out cells" "[llength $cells] cells [lrange $cells 0 1]" [expr {[llength $cells] == 0}]
result "keep-out rows" "[llength $rows] rows [lrange $rows 0 1]" [expr {[llength $rows] == 0}]
result "keep-out other signals" "[dict get $totals other_signal] shapes of [llength $other_nets] nets [lrange $other_nets 0 1]" \
  [expr {[dict get $totals other_signal] == 0}]
result "keep-out core supply" "[dict get $totals core_supply] shapes" [expr {[dict get $totals core_supply] == 0}]
# A keep-out with none of the PLL's own shapes means nothing was read.
result "keep-out PLL shapes" "[dict get $totals pll_signal] signal and [dict get $totals pll_supply] supply shapes" \
  [expr {[dict get $totals pll_signal] > 0 && [dict get $totals pll_supply] > 0}]

# PLL supply pair
# The PLL's own supply pin shapes are taken from its master, so they are
# only placed correctly in R0.
set supply_shapes [dict create]
foreach name $pll_supply_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    result "$name net" "no net $name" 0
    finish
  }
  dict set supply_shapes $name [net_shapes $net]
}
check "pll orientation" {
  list "[$pll getOrient]" [expr {[$pll getOrient] eq "R0"}]
}
lassign [$pll getLocation] pll_x pll_y
foreach iterm [$pll getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ni {POWER GROUND} || [$mterm getName] ni $pll_supply_names} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach item [$mpin getGeometry] {
      set layer [[$item getTechLayer] getName]
      dict lappend supply_shapes [$mterm getName] [list $layer [list $layer] \
        [list [expr {[$item xMin] + $pll_x}] [expr {[$item yMin] + $pll_y}] [expr {[$item xMax] + $pll_x}] [expr {[$item yMax] + $pll_y}]]]
    }
  }
}

# Core supply shapes near the keep-out; the rest cannot touch the pair.
set near [list [expr {[lindex $keepout 0] - $margin}] [expr {[lindex $keepout 1] - $margin}] \
  [expr {[lindex $keepout 2] + $margin}] [expr {[lindex $keepout 3] + $margin}]]
set core_near {}
set core_total 0
foreach net $core_supply {
  foreach shape [net_shapes $net] {
    incr core_total
    if {[touches [lindex $shape 2] $near]} {
      lappend core_near [list [$net getName] {*}$shape]
    }
  }
}

# Feed points as sign-off reads them, includes followed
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
        for layer, x, y in points:
            yield net, layer, float(x), float(y)
for net, layer, x, y in sources(sys.argv[1], set()):
    print(net, layer, x, y)
}
set points {}
check "feed points read" {
  set points [split [string trim [exec python3 -c $source_reader $power_config]] \n]
  list "[llength $points] points from $power_config" [expr {[llength $points] > 0}]
}

proc point_on {x y layer shapes} {
  foreach shape $shapes {
    lassign $shape shape_layer metals box
    lassign $box x0 y0 x1 y1
    if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set blockage {}
check "keep-out blockage" {
  set blockage [lmap value [keepout_box] {dbu $value}]
  list "[box_text $blockage] um around the [box_text $keepout] um keep-out" [inside $keepout $blockage]
}

set report [open $out/supply.rpt w]
puts $report "ec_cluster from $database, feed points from $power_config"
puts $report "core supply: [join [lmap net $core_supply {$net getName}] {, }], $core_total shapes, [llength $core_near] within $keepout_width um of the keep-out"
puts $report ""
puts $report [format "%-8s %-26s %6s %6s %8s %8s %9s %-24s" net pins shapes vias outside contacts "own feed" "other feed points on it"]
set all_core_points {}
foreach name $pll_supply_names {
  set net [$block findNet $name]
  set shapes [dict get $supply_shapes $name]
  set other $pll_supply_names
  set other [lsearch -all -inline -not $other $name]

  # Pins on the net
  set pins {}
  set foreign {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getInst] ne $pll} {
      lappend foreign "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set pll_pin [$pll findITerm $name]
  set pll_net [expr {$pll_pin eq "NULL" || [$pll_pin getNet] eq "NULL" ? "none" : [[$pll_pin getNet] getName]}]
  result "$name pins" "[llength $pins] on the net ([join $pins {, }]), u_pll/$name on $pll_net" \
    [expr {[llength $foreign] == 0 && [llength $pins] == 1 && $pll_net eq $name}]

  # Extent and contact with the core grid or the other rail
  set outside 0
  set vias 0
  set contacts {}
  foreach shape $shapes {
    lassign $shape layer metals box
    if {[string match V* $layer]} {
      incr vias
    }
    if {[llength $blockage] == 4 && ![inside $box $blockage]} {
      incr outside
    }
    foreach core $core_near {
      lassign $core core_name core_layer core_metals core_box
      set shared [expr {$layer eq $core_layer || [llength [lmap metal $metals {expr {$metal in $core_metals ? $metal : [continue]}}]] > 0}]
      if {$shared && [touches $box $core_box]} {
        lappend contacts "$core_name $core_layer at [box_text [lrange $core_box 0 1]]"
      }
    }
    foreach other_name $other {
      foreach other_shape [dict get $supply_shapes $other_name] {
        lassign $other_shape other_layer other_metals other_box
        if {$layer eq $other_layer && [touches $box $other_box]} {
          lappend contacts "$other_name $other_layer at [box_text [lrange $other_box 0 1]]"
        }
      }
    }
  }
  result "$name extent" "[llength $shapes] shapes, $outside outside the keep-out blockage" \
    [expr {[llength $blockage] == 4 && [llength $shapes] > 0 && $outside == 0}]
  result "$name core contact" "[llength $contacts] contacts [lrange $contacts 0 1]" [expr {[llength $contacts] == 0}]

  # Feed points: its own on its straps, nobody else's on them
  set own 0
  set own_bad {}
  set intruders {}
  foreach point $points {
    lassign $point point_net layer x y
    set x_dbu [dbu $x]
    set y_dbu [dbu $y]
    if {$point_net eq $name} {
      incr own
      set on_core 0
      foreach core $core_near {
        if {[point_on $x_dbu $y_dbu $layer [list [lrange $core 1 end]]]} {
          set on_core 1
        }
      }
      if {![point_on $x_dbu $y_dbu $layer $shapes] || $on_core} {
        lappend own_bad "$layer $x $y"
      }
    } elseif {[point_on $x_dbu $y_dbu $layer $shapes]} {
      lappend intruders "$point_net $layer $x $y"
    }
  }
  result "$name feed points" "$own own, [llength $own_bad] off its straps[expr {[llength $own_bad] ? " ([lindex $own_bad 0])" : ""}], [llength $intruders] of other nets on it" \
    [expr {$own > 0 && [llength $own_bad] == 0 && [llength $intruders] == 0}]

  puts $report [format "%-8s %-26s %6d %6d %8d %8d %9s %-24s" $name [join $pins ,] [llength $shapes] $vias $outside \
    [llength $contacts] "$own, [llength $own_bad] off" [llength $intruders]]
  foreach point $points {
    lassign $point point_net layer x y
    if {$point_net eq $name} {
      puts $report "  feed point $layer $x $y"
    }
  }
}

# Core pins on the PLL
set pll_core {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND} && [$net getName] ni $pll_supply_names} {
    lappend pll_core "[[$iterm getMTerm] getName] on [$net getName]"
  }
}
result "pll on core supply" "[llength $pll_core] PLL pins [lrange $pll_core 0 1]" [expr {[llength $pll_core] == 0}]
puts $report ""
puts $report "PLL pins on a core supply: [llength $pll_core]"
puts $report "keep-out blockage: [box_text $blockage] um"
close $report

finish
