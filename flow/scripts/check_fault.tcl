# Bad copy of a placed or routed level, which the target check must reject
source [file dirname [info script]]/common.tcl
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# One straight M4 segment added to a signal net, after its own wiring
proc add_segment {net x0 y0 x1 y1} {
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [$::tech findLayer M4] ROUTED
  $encoder addPoint [dbu $x0] [dbu $y0]
  $encoder addPoint [dbu $x1] [dbu $y1]
  $encoder end
}

# Feed points on the level's own M7 straps, a PLL one inside the keep-out
# and a core one outside it for each net. The top's fault runs read these,
# so they do not depend on the sign-off configuration.
proc strap_point {name inside} {
  lassign [lmap value [keepout_box] {dbu $value}] x0 y0 x1 y1
  foreach swire [[[block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1) == $inside} {
        return [list [um $x] [um $y]]
      }
    }
  }
  error "no M7 strap of $name [expr {$inside ? "inside" : "outside"} ] the keep-out"
}

if {[info exists ::env(FAULT_POWER_CONFIG)]} {
  set feed_points [dict create]
  foreach {name inside} {VDD 0 VSS 0 VDD_PLL 1 VSS_PLL 1} {
    dict set feed_points $name [strap_point $name $inside]
  }
}

switch $::env(FAULT_KIND) {
  bank {
    # South-west bank turned to R0, so its pin edge faces away from its pair
    set bank NULL
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"
          && ($bank eq "NULL" || [[$inst getBBox] yMin] < [[$bank getBBox] yMin])} {
        set bank $inst
      }
    }
    $bank setPlacementStatus PLACED
    $bank setOrient R0
    $bank setPlacementStatus LOCKED
  }
  pin {
    # rx_valid moved to the east edge
    set die [$block getDieArea]
    set x [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]
    place_pin -pin_name rx_valid -layer M4 -location [list $x 20.0] -pin_size {0.192 0.024} \
      -force_to_die_boundary -placed_status
  }
  chain {
    # Chain 0 cut at its hundredth flop
    # The port and some links are buffered, and hold repair puts delay
    # cells on them, so a buffer's or delay cell's output is followed when
    # no SI pin hangs on the net, along every branch.
    set net [[$block findBTerm {scan_in[0]}] getNet]
    set flops 0
    while {$flops < 100} {
      set next_net NULL
      set nets [list $net]
      set seen {}
      while {[llength $nets] && $next_net eq "NULL"} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set flop $inst
            set next_net [[$inst findITerm QN] getNet]
            incr flops
            break
          }
          if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
      if {$next_net eq "NULL"} {
        error "chain 0 ends after $flops flops"
      }
      set net $next_net
    }
    [$flop findITerm SI] disconnect
  }
  slvt {
    # Every standard cell with an SLVT twin swapped to it
    foreach inst [$block getInsts] {
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem vt]
          && ![regexp {^(TAPCELL|FILLER|DECAP)} $stem]} {
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
        }
      }
    }
  }
  routed {
    # A placed copy gets one signal wire and a routed copy loses all of
    # them, so utilisation is judged against the other window.
    set wired 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wired
      }
    }
    if {$wired == 0} {
      set net [[$block findBTerm rx_valid] getNet]
      lassign [core_box] x0 y0
      add_segment $net [expr {$x0 + 2.0}] [expr {$y0 + 2.0}] [expr {$x0 + 6.0}] [expr {$y0 + 2.0}]
    }
  }
  channel {
    # North-west partition moved 4.32 um north, so its channel opens to 8.64 um
    set inst [$block findInst u_part1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [dbu 4.32]}]
    $inst setPlacementStatus FIRM
  }
  blockage {
    # Keep-out blockage cut back 2 um on its east side
    lassign [keepout_box] x0 y0 x1 y1
    foreach item [$block getBlockages] {
      if {![$item isSoft]} {
        odb::dbBlockage_destroy $item
      }
    }
    odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu [expr {$x1 - 2.0}]] [dbu $y1]
  }
  wire {
    # M4 segment of the reset input's net across the keep-out's west margin
    set net [[$block findBTerm rst_n] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "ec_pll"} {
        error "rst_n reaches the PLL"
      }
    }
    lassign [keepout_box] x0 y0
    add_segment $net [expr {$x0 + 2.0}] [expr {$y0 + 4.0}] [expr {$x0 + 8.0}] [expr {$y0 + 4.0}]
  }
  iterm {
    # One core cell's VDD pin on the PLL supply
    set pll_supply [$block findNet VDD_PLL]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm VDD] ne "NULL"} {
        [$inst findITerm VDD] connect $pll_supply
        break
      }
    }
  }
  strap {
    # First VDD_PLL strap on M7 moved east, clear of the keep-out
    lassign [lmap value [keepout_box] {dbu $value}] x0 y0 x1 y1
    set moved 0
    foreach swire [[$block findNet VDD_PLL] getSWires] {
      foreach box [$swire getWires] {
        if {$moved || [$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        set shift [expr {$x1 - [$box xMin] + [dbu 5.0]}]
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
          [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]
        odb::dbSBox_destroy $box
        set moved 1
      }
    }
  }
  source {
    # VDD_PLL feed point put on a core VDD strap outside the keep-out
    dict set feed_points VDD_PLL [dict get $feed_points VDD]
  }
  core_source {
    # Core VDD feed point put on a PLL strap inside the keep-out
    dict set feed_points VDD [dict get $feed_points VDD_PLL]
  }
  none {
  }
  default {
    error "unknown fault $::env(FAULT_KIND)"
  }
}

if {[info exists ::env(FAULT_OUTPUT)]} {
  write_db $::env(FAULT_OUTPUT)
}
if {[info exists ::env(FAULT_POWER_CONFIG)]} {
  set config [open $::env(FAULT_POWER_CONFIG) w]
  puts $config "# Feed points written by flow/scripts/check_fault.tcl (fault $::env(FAULT_KIND))"
  puts $config {[power]}
  dict for {name point} $feed_points {
    puts $config [format {sources.%s = [["M7", %.3f, %.3f]]} $name {*}$point]
  }
  close $config
}
