# Clock tree, then setup and hold repair on propagated clocks
source [file dirname [info script]]/late.tcl
read_db $::env(STAGE_INPUT)
read_corner_libraries {SS FF}

# At the top the tree is built in the shift mode, where the core clock
# enters at the test_clk port. The builder's latency balancer fails on a
# clock whose root is an instance pin, as the PLL output is in the
# functional mode. Both modes share the bypass mux and every net below it.
if {$::env(CTS_MODE) ne "func"} {
  set ::env(SIGNOFF_MODE) $::env(CTS_MODE)
}
read_sdc $::env(SDC)
source $::platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal M2-$::env(CTS_TOP_LAYER) -clock M4-$::env(CTS_TOP_LAYER)

# The kit's clock wire estimate is 51 ohm/um, near M2's. The tree is routed
# on M4 to M6, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree builder
# The builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the flops beside them. They are taken off here and hung on the
# nearest leaf of the register tree once it is built.
set detached {}
foreach pattern $::env(CTS_DETACH_MASTERS) {
  foreach inst [macro_insts $pattern] {
    set iterm [$inst findITerm $::env(CTS_DETACH_PIN)]
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Block clock pins off the tree builder
# The builder hung the partitions on a macro tree of their own without leaf
# buffers, which reached the south pair 50 ps after the north pair with
# 270 ps edges. They are taken off here and balanced by hand once the tree
# is built.
proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set blocks {}
foreach pattern [setting CTS_BLOCK_MASTERS] {
  foreach inst [macro_insts $pattern] {
    foreach pin_name [setting CTS_BLOCK_CLOCK_PINS] {
      set iterm [$inst findITerm $pin_name]
      lappend blocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# Forwarded clock ports off the tree builder
# Its latency balancer fails on a port among the sinks. Each port is driven
# after the tree by a buffer of its own, balanced with the partition pins
# below, so it leaves the die at the mean arrival of the stations.
# Their generated clocks go too, since two of one source stop the builder
# (CTS-0114). The constraints create them again once the tree is built.
set forwarded {}
foreach name $::env(CTS_FORWARDED_PORTS) {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $name} {
        delete_generated_clock $clock
      }
    }
  }
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect

  # The port's own output buffers now drive nothing. They are removed, or
  # the builder takes them for macros, and the net above them stays the root.
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set above [[$driver findITerm A] getNet]
    puts "removing [$driver getName], which drove only [$net getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
  lappend forwarded [list $bterm $net]
}

# Tree
# LVT buffers keep the insertion short and its corner spread small. The
# builder finds no layout master for its dummy loads once two corners are
# read (CTS-0118), so it builds without them.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets -dont_use_dummy_load

# Far leaves
# The builder can leave a leaf buffer at its branch point, far from its
# flops (the ring node's leaf stood 60 um north of them). Such a buffer is
# moved to the middle of its sinks, so that the long wire is driven by the
# buffer above it and the flops see a short one.
set reach [setting CTS_LEAF_REACH]
if {$reach ne ""} {
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend sinks [$iterm getInst]
      }
    }
    if {$driver eq {} || ![is_tree_buffer $driver] || ![llength $sinks]
        || [llength [lmap sink $sinks { if {[is_tree_buffer $sink]} { set sink } else continue }]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      lassign [lmap value [$sink getLocation] {um $value}] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {$sum_x / [llength $sinks]}]
    set center_y [expr {$sum_y / [llength $sinks]}]
    lassign [lmap value [$driver getLocation] {um $value}] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$distance > $reach} {
      $driver setLocation [dbu [snap_x $center_x]] [dbu [snap_y $center_y]]
      $driver setPlacementStatus PLACED
      puts [format "%s moved %.1f um to the middle of its %d sinks" [$driver getName] $distance [llength $sinks]]
    }
  }
}

# Registers on branch nets
# The builder can hang a lone register on a branch net, whose wire runs to
# several leaf buffers. The register then sees the branch's slew: in the
# first pass of run R2, a top station flop placed 70 um from the rest of its
# station sat on a 115 um branch with 62.6 ps at TT, against 31 ps at the
# leaves, and the core reset's second stage sat on another, 92 um from the
# nearest leaf below it. Each such register (a flop's CLK pin) gets a leaf
# buffer of its own beside it, so that it sees a leaf's short wire and a
# leaf's delay. Clock gates, macros and repair buffers stay where they are,
# since what hangs below them was balanced there.
set count 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_tree_buffer [$iterm getInst]]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]
              && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {$driver eq {} || ![is_tree_buffer $driver] || !$buffers || ![llength $registers]} {
    continue
  }
  foreach iterm $registers {
    lassign [lmap value [[$iterm getInst] getLocation] {um $value}] x y
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]] \
      clkbuf_branch_leaf_$count]
    $buffer setLocation [dbu [snap_x $x]] [dbu [snap_y $y]]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create [block] clknet_branch_leaf_$count]
    $leaf setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    puts [format "%s/%s on branch %s gets leaf buffer %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$net getName] [$buffer getName]]
    incr count
  }
}

# SRAMs onto the register tree
foreach entry $detached {
  lassign $entry iterm root
  lassign [lmap value [[$iterm getInst] getLocation] {um $value}] pin_x pin_y
  set nearest {}
  set best 1e9
  foreach leaf [clock_leaves $root] {
    lassign [net_driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  $iterm connect $nearest
  puts [format "%s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$nearest getName] $best]
}

# Balanced clock sinks
# Each block clock pin and each forwarded clock port gets a buffer of its
# own beside it, tapped from the tree net at which the arrival at the pin,
# plus the block's own insertion delay, best meets the mean arrival at the
# registers below the same root. A forwarded port counts no insertion, so
# it leaves the die with the stations beside it. Arrivals are taken at the
# slow corner, midway between early and late, as the port budgets take them.

# Arrival of a rise at a pin at one corner, midway between early and late
proc corner_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ [v^] \(clock prop\)} [$path tag] -> name] && $name eq $corner} {
        lappend times($side) [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![info exists times(min)] || ![info exists times(max)]} {
    error "no $corner arrival at $pin_name"
  }
  return [expr {([tcl::mathfunc::min {*}$times(min)] + [tcl::mathfunc::max {*}$times(max)]) / 2.0}]
}

# The block's insertion delay at a corner, midway between the shortest and
# longest clock tree path that its Liberty view gives the pin
proc block_insertion {master pin corner} {
  foreach pattern $::env(VIEW_LIBS) {
    set file [string map [list CORNER [string tolower $corner]] $pattern]
    if {![string match "${master}_*" [file tail $file]]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      error "$file has no pin $pin"
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [format {timing_type : %s;.*?cell_rise\(scalar\) *\{\s*values\("([0-9.eE+-]+)"\)} $type]
      if {![regexp $pattern $body -> value($type)]} {
        error "$file gives $pin no $type"
      }
    }
    return [expr {($value(min_clock_tree_path) + $value(max_clock_tree_path)) / 2.0}]
  }
  error "no Liberty view of $master in VIEW_LIBS"
}

# Nets of the tree below a root, each with its driver's output pin
proc tree_taps {root {skip {}}} {
  set taps {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [is_tree_buffer $inst]} {
        lappend taps [list $net "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
      if {[$iterm isInputSignal] && [is_tree_buffer $inst] && [$inst getName] ni $skip} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $taps
}

proc tree_registers {taps} {
  set pins {}
  foreach tap $taps {
    foreach iterm [[lindex $tap 0] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [corner_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The net that the builder took as root above a net that was cut from the
# tree, found through the port's own output buffer
proc tree_root {net} {
  while 1 {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
        return $net
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set input [expr {$driver eq {} ? "NULL" : [$driver findITerm A]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "no clock tree above [$net getName]"
    }
    set net [$input getNet]
  }
}

proc new_buffer {master name x y} {
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [dbu [snap_x $x]] [dbu [snap_y $y]]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

# Put a buffer between a net's driver and every input on it but those of
# the instances in keep.
proc split_net {net buffer new_name {keep {}}} {
  set below [new_clock_net $new_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} {
      $iterm disconnect
      $iterm connect $below
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $below
  return $below
}

proc connect_tap {buffer net} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
}

# Sinks: term, root net, insertion delay, buffer master, buffer and name
# prefixes, location and the pin whose arrival counts
set sinks {}
foreach entry $blocks {
  lassign $entry iterm root
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  set box [$iterm getBBox]
  set insertion [expr {[block_insertion [[$inst getMaster] getName] $pin_name SS] + [setting CTS_BLOCK_INSERTION_OFFSET] + 0.0}]
  lappend sinks [list $iterm $root $insertion $::env(CTS_BLOCK_BUFFER) clkbuf_block \
    "[$inst getName]_${pin_name}_clock" [um [$box xMin]] [um [$box yMin]] "[$inst getName]/$pin_name"]
}
foreach entry $forwarded {
  lassign $entry bterm above
  set box [$bterm getBBox]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set y [expr {min(max([um [$box yMin]], $core_y0), $core_y1 - 1.0)}]
  lappend sinks [list $bterm [tree_root $above] 0.0 $::env(CTS_FORWARD_BUFFER) clkbuf_forward \
    [$bterm getName] [um [$box xMin]] $y {}]
}

# Root buffers
# A root driven by a port or by the bypass mux gets a strong buffer beside
# its driver, which then feeds the register tree and the sinks above.
set root_of {}
set count 0
foreach sink $sinks {
  set root [lindex $sink 1]
  if {[dict exists $root_of $root]} {
    continue
  }
  set driver {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne {} && [is_tree_buffer $driver]} {
    dict set root_of $root $root
    continue
  }
  if {$driver ne {}} {
    lassign [lmap value [$driver getLocation] {um $value}] x y
  } else {
    set box [[lindex [$root getBTerms] 0] getBBox]
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set x [expr {min(max([um [$box xMin]], $core_x0), $core_x1 - 1.0)}]
    set y [expr {min(max([um [$box yMin]], $core_y0), $core_y1 - 1.0)}]
  }
  set buffer [new_buffer $::env(CTS_BLOCK_BUFFER) clkbuf_root_$count $x $y]
  dict set root_of $root [split_net $root $buffer [$root getName]_root]
  puts "[$root getName] buffered by [$buffer getName]"
  incr count
}

# Sink buffers, first all on the root
set count 0
set sink_buffers {}
set hung {}
foreach sink $sinks {
  lassign $sink term root insertion master prefix net_name x y pin_name
  set buffer [new_buffer $master ${prefix}_$count $x $y]
  set net [new_clock_net $net_name]
  [$buffer findITerm Y] connect $net
  $term connect $net
  [$buffer findITerm A] connect [dict get $root_of $root]
  if {$pin_name eq {}} {
    set pin_name [$buffer getName]/Y
  }
  lappend sink_buffers [$buffer getName]
  lappend hung [list $buffer [dict get $root_of $root] $insertion $pin_name]
  incr count
}
set tolerance [setting CTS_BALANCE_TOLERANCE]
if {[llength $hung]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Delay ahead of the register trees
# A block's own insertion delay can exceed what the top's tree takes below
# its root, so that its pin would have to be clocked before the root. The
# register tree then gets a chain of buffers ahead of it, long enough that
# every block pin can be tapped at or after the root. The margin leaves
# room for the loads that the sinks add to the tree later.
# The roots are taken in the order of their names. Sorted as odb handles,
# whose text is a memory address, their order and so the delay nets' names
# changed from run to run, and with them the placement that follows.
set count 0
foreach root_name [lsort -unique [lmap entry $hung { [lindex $entry 1] getName }]] {
  set root [[block] findNet $root_name]
  set registers [tree_registers [tree_taps $root $sink_buffers]]
  set late 0.0
  foreach entry $hung {
    lassign $entry buffer net insertion pin_name
    if {$net eq $root && $insertion > 0} {
      set error [expr {[corner_arrival $pin_name ss] + $insertion - [mean_arrival $registers ss]}]
      set late [expr {max($late, $error)}]
    }
  }
  if {$late <= $tolerance} {
    continue
  }
  set tops [lmap iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $sink_buffers} {
      [$iterm getInst] getName
    } else continue
  }]
  lassign [lmap value [[[block] findInst [lindex $tops 0]] getLocation] {um $value}] x y
  set before [mean_arrival $registers ss]
  set links 0
  set shift 0.0
  while {$shift < $late + $::env(CTS_DELAY_MARGIN) && $links < 20} {
    set buffer [new_buffer $::env(CTS_DELAY_BUFFER) delaybuf_block_$count $x $y]
    split_net $root $buffer delaynet_block_$count $sink_buffers
    incr count
    incr links
    estimate_parasitics -placement
    set shift [expr {[mean_arrival $registers ss] - $before}]
  }
  puts [format "%s: %d delay buffers ahead of the register tree, %.1f ps for %.1f ps" \
    [$root getName] $links $shift $late]
}

# Taps
# Each sink tries the tap whose arrival plus the delay seen in its last
# trial comes nearest the target, then the buffer sizes on that tap and on
# its neighbour toward the target, which gives steps finer than one tree
# level. A forwarded
# port takes taps near it only, since a long wire from a high tree level
# slows every register below that level. A second round corrects for the
# loads that the later sinks added.
proc try_tap {buffer net master pin_name insertion registers} {
  if {[[$buffer getMaster] getName] ne $master} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  connect_tap $buffer $net
  estimate_parasitics -placement
  set arrival [corner_arrival $pin_name ss]
  set reference [mean_arrival $registers ss]
  return [list [expr {$arrival + $insertion - $reference}] $arrival $reference]
}

set reach [setting CTS_TAP_REACH]
foreach round {1 2} {
  foreach entry $hung {
    lassign $entry buffer root insertion pin_name
    lassign [lmap value [$buffer getLocation] {um $value}] sink_x sink_y
    set taps {}
    foreach tap [tree_taps $root $sink_buffers] {
      lassign [net_driver_location [lindex $tap 0]] x y
      if {$insertion > 0 || $reach eq "" || abs($x - $sink_x) + abs($y - $sink_y) <= $reach} {
        lappend taps $tap
      }
    }
    set registers [tree_registers [tree_taps $root $sink_buffers]]
    if {$round > 1 && abs([corner_arrival $pin_name ss] + $insertion - [mean_arrival $registers ss]) <= $tolerance} {
      continue
    }
    set arrivals [lmap tap $taps { corner_arrival [lindex $tap 1] ss }]
    set order [lsort -real -indices $arrivals]
    set master [[$buffer getMaster] getName]
    set current [[[$buffer findITerm A] getNet] getName]
    set guess 20.0
    foreach index $order {
      if {[[lindex $taps $index 0] getName] eq $current} {
        set guess [expr {[corner_arrival $pin_name ss] - [lindex $arrivals $index]}]
      }
    }
    set tried {}
    set best {}
    for {set trial 0} {$trial < 4} {incr trial} {
      set target [expr {[mean_arrival $registers ss] - $insertion}]
      set pick -1
      set nearest 1e9
      foreach index $order {
        set miss [expr {abs([lindex $arrivals $index] + $guess - $target)}]
        if {"$index $master" ni $tried && $miss < $nearest} {
          set nearest $miss
          set pick $index
        }
      }
      if {$pick < 0} {
        break
      }
      lappend tried "$pick $master"
      lassign [try_tap $buffer [lindex $taps $pick 0] $master $pin_name $insertion $registers] error arrival reference
      if {$best eq {} || abs($error) < abs([lindex $best 0])} {
        set best [list $error $pick $master $arrival $reference]
      }
      set guess [expr {$arrival - [lindex $arrivals $pick]}]
      if {abs($error) <= $tolerance} {
        break
      }
    }
    if {abs([lindex $best 0]) > $tolerance} {
      set position [lsearch $order [lindex $best 1]]
      set side [expr {[lindex $best 0] > 0 ? -1 : 1}]
      set near [lsort -unique [list [lindex $order $position] [lindex $order [expr {max(0, $position + $side)}]]]]
      foreach size $::env(CTS_BUFFERS) {
        foreach index $near {
          if {"$index $size" in $tried} {
            continue
          }
          lappend tried "$index $size"
          lassign [try_tap $buffer [lindex $taps $index 0] $size $pin_name $insertion $registers] error arrival reference
          if {abs($error) < abs([lindex $best 0])} {
            set best [list $error $index $size $arrival $reference]
          }
        }
      }
    }
    lassign $best error pick master arrival reference
    if {[[$buffer getMaster] getName] ne $master} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    connect_tap $buffer [lindex $taps $pick 0]
    estimate_parasitics -placement
    puts [format "round %d: %s on %s (%s) from %s: arrival %.1f + insertion %.1f against registers at %.1f ps (%+.1f ps)" \
      $round $pin_name [$buffer getName] $master [[lindex $taps $pick 0] getName] $arrival $insertion $reference $error]
  }
}
foreach entry $hung {
  lassign $entry buffer root insertion pin_name
  set reference [mean_arrival [tree_registers [tree_taps $root $sink_buffers]] ss]
  set arrival [corner_arrival $pin_name ss]
  puts [format "balanced %s: arrival %.1f + insertion %.1f against registers at %.1f ps (%+.1f ps)" \
    $pin_name $arrival $insertion $reference [expr {$arrival + $insertion - $reference}]]
}

global_connect
if {[llength $hung]} {
  estimate_parasitics -placement
}
repair_clock_nets

# Constraints on the built tree
# Port budgets now count from the registers' mean arrival, so the
# constraints are read again with the tree marked as built.
if {$::env(CTS_MODE) ne "func"} {
  unset ::env(SIGNOFF_MODE)
  delete_clock -all

  # The test modes cut the clock switch's gate arcs and hold the PLL output
  # constant, and reading the func constraints does not undo either.
  unset_disable_timing -from CLK -to GCLK [get_cells -quiet -filter "ref_name =~ ICG*" *]
  foreach pin $::env(CTS_MODE_CASE_PINS) {
    unset_case_analysis [get_pins $pin]
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew > [report_file cts_skew.rpt]
report_stage "tree built"

# Repair
# The scan enable is left free, as in placement, so that the shift paths
# get their hold repair.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 \
  -max_utilization $::env(CTS_MAX_UTILIZATION)
report_stage "setup repair"

# The kit's HB delay cells are barred with the other xp cells. They are
# freed for hold, where they take the place of several buffers.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin 0 \
  -max_utilization $::env(CTS_MAX_UTILIZATION) -max_buffer_percent 20
report_stage "hold repair"

detailed_placement

# Mirroring, in a session of its own
# optimize_mirroring breaks ties between equal choices in an order that is
# not the same from one run of this session to the next: after the same
# log, two runs on one database (R4, R4b) mirrored the one or the other of
# two stacked delay buffers on pll_ref_clk, and the top's routing differed
# from there on. On the database read afresh it chose the same in 16 of 16
# sessions, and at the partition the same as in this session. So the
# database is written here, mirrored in a new session (mirror.tcl), and
# the orientations it chose are set on the instances here;
# setLocationOrient keeps each cell's outline where it was, as the
# mirroring does.
set mirror_db $::env(BUILD)/12_cts_premirror.odb
set mirror_list $::env(BUILD)/reports/cts_mirror.txt
write_db $mirror_db
set ::env(MIRROR_INPUT) $mirror_db
set ::env(MIRROR_OUTPUT) $mirror_list
exec openroad -no_init -no_splash -threads 1 -exit [file dirname [info script]]/mirror.tcl >@stdout 2>@1
file delete $mirror_db
set mirror_in [open $mirror_list]
set mirrored 0
foreach line [split [string trim [read $mirror_in]] \n] {
  set k [string last " " $line]
  set name [string range $line 0 [expr {$k - 1}]]
  set orient [string range $line [expr {$k + 1}] end]
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "mirroring: no instance $name"
  }
  if {[$inst getOrient] ne $orient} {
    $inst setLocationOrient $orient
    incr mirrored
  }
}
close $mirror_in
set listed [llength [split [string trim [exec cat $mirror_list]] \n]]
if {$listed != [llength [[block] getInsts]]} {
  error "mirroring: $listed instances listed, [llength [[block] getInsts]] in the database"
}
puts "mirroring: $mirrored instances take the orientation of the session of their own"

global_connect
check_placement -verbose
estimate_parasitics -placement
report_stage "placed again"

report_clock_skew >> [report_file cts_skew.rpt]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > [report_file cts_timing.rpt]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> [report_file cts_timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file cts_electrical.rpt]

save_stage

# Clock-pin slew and balance, one corner a session
# Sign-off judges clock-pin slew at TT, which this session does not load,
# so the saved database is read again alone at each corner. The stage fails
# on a clock pin over the limit.
set limit [setting CTS_CLOCK_SLEW_LIMIT]
if {$limit ne ""} {
  set ::env(CHECK_DATABASE) $::env(STAGE_OUTPUT)
  set ::env(CHECK_PARASITICS) placement
  set ::env(CHECK_STAGE) cts
  set ::env(CHECK_BLOCK_MASTERS) [setting CTS_BLOCK_MASTERS]
  set ::env(CHECK_BLOCK_CLOCK_PINS) [setting CTS_BLOCK_CLOCK_PINS]
  set ::env(CHECK_FORWARDED_PORTS) $::env(CTS_FORWARDED_PORTS)
  set ::env(CHECK_INSERTION_OFFSET) [setting CTS_BLOCK_INSERTION_OFFSET]
  foreach corner {TT SS FF} {
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_SLEW_LIMIT) [expr {$corner eq "TT" ? $limit : ""}]
    set failed [catch {exec openroad -no_init -no_splash -threads 1 -exit \
      [file dirname [info script]]/clock_check.tcl 2>@1} output]
    foreach line [split $output \n] {
      if {[regexp {^(clock |FAIL|Error)} $line]} {
        puts $line
      }
    }
    if {$failed} {
      error "clock check at $corner failed"
    }
  }
}
