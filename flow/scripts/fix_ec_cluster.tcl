# Post-route fixes of the top, on the ECO's routed database
#
# 0. Partition clock pins. The tree stage balances each partition's clock
#    pin on placement estimates, and routing moves them apart: on run R2's
#    routed top the four core_clk pins arrived at 204.5 to 217.7 ps at SS,
#    which put u_part0's port registers 32.8 ps after the mean of all
#    registers in the flat run (limit 30 ps). Each pin of FIX_BLOCK_CLOCK_PINS
#    that arrives more than FIX_BLOCK_TOLERANCE before the latest of its
#    name gets its sink buffer resized (FIX_BLOCK_BUFFERS), or a buffer of
#    FIX_BLOCK_DELAYS after it, whichever comes nearest the latest pin, on
#    placement estimates counted as a change from the extracted arrival.
#    The partitions are mirrored copies of one block with one set of views,
#    so equal pin arrivals give equal arrivals at their registers. After
#    routing, a second round balances the pins toward their mean on the
#    extracted level (see below).
# 1. Port-register balance. The flat run measures each port register's
#    clock arrival against the mean of all port registers of its clock, and
#    the tree builder leaves a few of the top's own registers 30 to 40 ps
#    off it (run T5). Each top port register more than FIX_PORT_TOLERANCE
#    before the mean at SS gets its clock pin moved: to a buffer of its own on
#    its leaf net, or straight onto the net above its leaf, or to a buffer
#    there, whichever comes nearest the mean. The choice is made on
#    placement estimates, counted as a change from the register's
#    extracted arrival.
#    A moved register near a hold miss at SS on the extracted level then
#    gets a delay cell on its data pin, since the moves come after the
#    ECO's hold repair, and the level is routed again.
#    A tree buffer that a move leaves without a load is removed, with its
#    net (run R2: clkbuf_branch_leaf_1 was left driving nothing, and the
#    flat run found its output without parasitics).
# 2. Router markers. Where the ECO's routing left markers (run T5: one M2
#    spacing to the PLL keep-out's obstruction), or clock pins moved, the
#    level is routed again, and once more with another seed if markers
#    remain.
#
# A database with nothing to fix is saved unchanged.
source [file dirname [info script]]/late.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}
set tolerance [setting FIX_PORT_TOLERANCE]
set masters [setting FIX_CLOCK_BUFFERS]
set top [setting FIX_TOP_LAYER]
set marker_report [setting FIX_MARKER_REPORT]
set block_clock_pins [setting FIX_BLOCK_CLOCK_PINS]
set block_buffers [setting FIX_BLOCK_BUFFERS]
set block_delays [setting FIX_BLOCK_DELAYS]
set block_tolerance [setting FIX_BLOCK_TOLERANCE]

# SS alone, as the flat run and the clock check take each corner
read_db $::env(STAGE_INPUT)
read_corner_libraries {SS}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top -clock M4-$top

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef [report_file $name]
  write_spef $spef
  read_spef $spef
}

# Clock arrival midway between early and late, as the flat run takes it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e9 || abs($late) > 1e9} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Port registers of the top
# Registers that launch or capture a timed path of a top port, or of a
# partition's signal pin on the top's side, as in the clock check.
set block_pins {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "ec_partition"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend block_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {![llength $block_pins]} {
  error "no partition signal pin found"
}
set register_cells {}
foreach pin [all_registers -clock_pins] {
  dict set register_cells [get_full_name [get_cells -of_objects $pin]] $pin
}
proc port_clock_pins {} {
  global block_pins register_cells
  set candidates {}
  set found {}
  foreach points [list [list -from [all_inputs]] [list -to [all_outputs]] [list -through [get_pins $block_pins]]] {
    foreach end [find_timing_paths -path_delay max {*}$points -group_path_count 100000 \
        -endpoint_path_count 64 -unique_paths_to_endpoint] {
      if {[$end is_path_delay] || [$end is_unconstrained]} {
        continue
      }
      set cells [lmap pin [[$end path] pins] { get_full_name [$pin instance] }]
      if {[$end is_check]} {
        lappend cells [get_full_name [[$end pin] instance]]
      }
      foreach cell $cells {
        if {[dict exists $register_cells $cell]} {
          dict set candidates $cell [dict get $register_cells $cell]
        }
      }
    }
  }
  # Clocks are read once the path ends are no longer needed, since a
  # property query may update the search and free them.
  dict for {cell pin} $candidates {
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] core_clk] >= 0} {
      dict set found $cell $pin
    }
  }
  return $found
}

extract fix_before.spef
puts "parasitics read"
set port_pins [port_clock_pins]
puts "[dict size $port_pins] port registers"
if {![dict size $port_pins]} {
  error "no port register of core_clk found"
}
set before {}
dict for {cell pin} $port_pins {
  dict set before $cell [arrival $pin]
}
set target [mean [dict values $before]]
set report [open [report_file fix.rpt] w]
puts $report [format "port registers of core_clk at SS: %d, mean %.1f ps, %.1f to %.1f ps, tolerance %.1f ps" \
  [dict size $before] $target [tcl::mathfunc::min {*}[dict values $before]] \
  [tcl::mathfunc::max {*}[dict values $before]] $tolerance]

# Only early registers are moved, each onto a delay. On R1's top the
# estimates predicted late registers on a gated clock net 10 ps earlier with
# a buffer of their own and they came out 30 ps later, while every delay
# for an early register came within 3 ps of its prediction.
set outliers {}
set late {}
dict for {cell time} $before {
  if {$time < $target - $tolerance} {
    lappend outliers $cell
  } elseif {$time > $target + $tolerance} {
    lappend late $cell
  }
}
puts $report "[llength $outliers] port registers more than [format %.1f $tolerance] ps before the mean, moved"
puts $report "[llength $late] port registers more than [format %.1f $tolerance] ps after the mean, left as they are"
foreach cell $late {
  puts $report [format "  %-60s %7.1f ps" $cell [dict get $before $cell]]
}
puts "[llength $outliers] port registers more than [format %.1f $tolerance] ps before the mean [format %.1f $target] ps"

# Partition clock pins at SS, extracted
set block_before {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "ec_partition"} {
    continue
  }
  foreach pin_name $block_clock_pins {
    if {[$inst findITerm $pin_name] eq "NULL"} {
      error "[$inst getName] has no pin $pin_name"
    }
    dict set block_before [$inst getName]/$pin_name [arrival [get_pins [$inst getName]/$pin_name]]
  }
}
if {[dict size $block_before] != 4 * [llength $block_clock_pins]} {
  error "[dict size $block_before] partition clock pins found, not [expr {4 * [llength $block_clock_pins]}]"
}
set block_target {}
set block_early {}
foreach pin_name $block_clock_pins {
  set times [dict values [dict filter $block_before key */$pin_name]]
  dict set block_target $pin_name [tcl::mathfunc::max {*}$times]
  puts $report [format "partition pins %s at SS: %.1f to %.1f ps, tolerance %.1f ps" $pin_name \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $block_tolerance]
  dict for {name time} [dict filter $block_before key */$pin_name] {
    set early [expr {$time < [dict get $block_target $pin_name] - $block_tolerance}]
    puts $report [format "  %-20s %7.1f ps%s" $name $time [expr {$early ? ", moved" : ""}]]
    if {$early} {
      lappend block_early $name
    }
  }
}
flush $report

# Router markers of the ECO's routing
set marker_nets {}
if {![file exists $marker_report]} {
  error "no router report $marker_report"
}
set text [exec cat $marker_report]
set markers [llength [regexp -all -inline {violation type} $text]]
foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
  if {[lsearch -exact $marker_nets $name] < 0} {
    lappend marker_nets $name
  }
}
puts $report "$markers router markers in [file tail $marker_report], nets: [join $marker_nets {, }]"
if {$markers && ![llength $marker_nets]} {
  error "router markers without a net in $marker_report"
}

if {![llength $outliers] && ![llength $marker_nets] && ![llength $block_early]} {
  puts $report "nothing to fix"
  close $report
  puts [exec cat [report_file fix.rpt]]
  save_stage
  return
}

# Clock pin moves, judged on placement estimates
global_route -start_incremental
estimate_parasitics -placement

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

set count 0
set new_insts {}

# Partition clock pins
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}
set block_count 0
# Each pin of names gets its driver resized among masters, or a buffer of
# FIX_BLOCK_DELAYS after it, whichever comes nearest its goal, on placement
# estimates counted as a change from its extracted arrival. The driver is
# a tree buffer, or in the second round a buffer that the first added.
proc balance_block_pins {names goals extracted_arrivals masters} {
  global report block_delays new_insts block_count
  foreach name $names {
    set pin [get_pins $name]
    set pin_iterm [sta::sta_to_db_pin $pin]
    set pin_net [$pin_iterm getNet]
    set driver_iterm [net_driver_iterm $pin_net]
    if {$driver_iterm eq {}} {
      error "$name has no driver"
    }
    set driver [$driver_iterm getInst]
    if {!([is_tree_buffer $driver] || [string match fix_blockbuf_* [$driver getName]])
        || [$driver findITerm A] eq "NULL"} {
      error "$name: driver [$driver getName] is no tree buffer"
    }
    set original [[$driver getMaster] getName]
    set location [$driver getLocation]
    set goal [dict get $goals [lindex [split $name /] 1]]
    estimate_parasitics -placement
    set base_estimate [arrival $pin]
    set extracted [dict get $extracted_arrivals $name]
    set best {}
    foreach master $masters {
      foreach delay [concat {{}} $block_delays] {
        $driver swapMaster [[ord::get_db] findMaster $master]
        set buffer {}
        if {$delay ne {}} {
          set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $delay] fix_blockbuf_try]
          set buffer_net [odb::dbNet_create [block] fix_block_try]
          $buffer_net setSigType CLOCK
          $pin_iterm disconnect
          [$buffer findITerm A] connect $pin_net
          [$buffer findITerm Y] connect $buffer_net
          $pin_iterm connect $buffer_net
          $buffer setLocation {*}$location
          $buffer setPlacementStatus PLACED
        }
        estimate_parasitics -placement
        set predicted [expr {$extracted + [arrival $pin] - $base_estimate}]
        if {$best eq {} || abs($predicted - $goal) < abs([lindex $best 2] - $goal)} {
          set best [list $master $delay $predicted]
        }
        if {$buffer ne {}} {
          $pin_iterm disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $buffer_net
          $pin_iterm connect $pin_net
        }
      }
    }
    lassign $best master delay predicted
    $driver swapMaster [[ord::get_db] findMaster $master]
    if {$master ne $original} {
      lappend new_insts $driver
    }
    if {$delay ne {}} {
      set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $delay] fix_blockbuf_$block_count]
      set buffer_net [odb::dbNet_create [block] fix_block_net_$block_count]
      $buffer_net setSigType CLOCK
      $pin_iterm disconnect
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm Y] connect $buffer_net
      $pin_iterm connect $buffer_net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      lappend new_insts $buffer
      incr block_count
    }
    puts $report [format "%-20s %7.1f ps, sink buffer %s %s -> %s%s, %.1f ps predicted (goal %.1f ps)" $name $extracted \
      [$driver getName] $original $master [expr {$delay eq {} ? "" : ", then $delay"}] $predicted $goal]
    puts [format "%s: %.1f ps, %s %s, %.1f ps predicted" $name $extracted $master $delay $predicted]
  }
}
balance_block_pins $block_early $block_target $block_before $block_buffers
flush $report

set left_leaves {}
foreach cell $outliers {
  set pin [dict get $port_pins $cell]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clock_iterm [sta::sta_to_db_pin $pin]
  if {$inst eq "NULL" || $clock_iterm eq "NULL"} {
    error "$cell: no instance or clock pin in the database"
  }
  set leaf [$clock_iterm getNet]
  set driver [leaf_driver $leaf]
  set options [list [list $leaf {}]]
  foreach master $masters {
    lappend options [list $leaf $master]
  }
  if {$driver ne {} && [is_tree_buffer $driver] && [$driver findITerm A] ne "NULL"} {
    set parent [[$driver findITerm A] getNet]
    lappend options [list $parent {}]
    foreach master $masters {
      lappend options [list $parent $master]
    }
  }
  # Every arrival of the comparison is taken on fresh estimates, since a
  # net whose pins change loses its extracted parasitics.
  estimate_parasitics -placement
  set base_estimate [arrival $pin]
  set extracted [dict get $before $cell]
  set best {}
  set location [$inst getLocation]
  foreach option $options {
    lassign $option net master
    set buffer {}
    set buffer_net {}
    $clock_iterm disconnect
    if {$master eq {}} {
      $clock_iterm connect $net
    } else {
      set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] fix_clkbuf_try]
      set buffer_net [odb::dbNet_create [block] fix_clk_try]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      $clock_iterm connect $buffer_net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    set predicted [expr {$extracted + [arrival $pin] - $base_estimate}]
    set slew [get_property $pin slew_max_rise]
    # A move must delay the register, never make it earlier.
    if {$best eq {} || ($predicted >= $extracted && abs($predicted - $target) < abs([lindex $best 2] - $target))} {
      set best [list [$net getName] $master $predicted $slew]
    }
    $clock_iterm disconnect
    if {$buffer ne {}} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
    }
    $clock_iterm connect $leaf
  }
  lassign $best net_name master predicted slew
  puts [format "%s: %.1f ps, best %s %s %.1f ps" $cell $extracted $net_name $master $predicted]
  set net [[block] findNet $net_name]
  if {$net eq [$clock_iterm getNet] && $master eq {}} {
    puts $report [format "%-60s %7.1f ps, left on its leaf (best choice)" $cell [dict get $before $cell]]
    continue
  }
  if {[lsearch -exact $left_leaves [$leaf getName]] < 0} {
    lappend left_leaves [$leaf getName]
  }
  $clock_iterm disconnect
  if {$master eq {}} {
    $clock_iterm connect $net
  } else {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] fix_clkbuf_$count]
    set buffer_net [odb::dbNet_create [block] fix_clk_$count]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $clock_iterm connect $buffer_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    incr count
  }
  puts $report [format "%-60s %7.1f ps, to %s%s, %.1f ps predicted" $cell [dict get $before $cell] \
    $net_name [expr {$master eq {} ? "" : " through $master"}] $predicted]
}

# Tree buffers left without a load, and the buffers above them that this
# leaves without one
set removed {}
foreach name $left_leaves {
  set net [[block] findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      break
    }
    set driver_iterm [net_driver_iterm $net]
    if {$driver_iterm eq {}} {
      error "[$net getName] has neither driver nor load"
    }
    set driver [$driver_iterm getInst]
    if {![is_tree_buffer $driver] || [$driver findITerm A] eq "NULL"} {
      error "[$net getName] has no load, and its driver [$driver getName] is no tree buffer"
    }
    set above [[$driver findITerm A] getNet]
    lappend removed "[$driver getName] ([$net getName])"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}
puts $report "[llength $removed] tree buffers left without a load, removed: [join $removed {, }]"
estimate_parasitics -placement

# Only the new cells move in legalisation.
proc legalise {new_insts} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
legalise $new_insts
global_route -end_incremental

foreach name $marker_nets {
  if {[[block] findNet $name] eq "NULL"} {
    error "marker net $name not in the database"
  }
}

# The router routes every net that has a guide, and would lay the touched
# nets beside the old wires of the rest (run of this stage on T5's database:
# 93,000 violations in its first pass), so the whole level is routed again
# on the updated guides, as in the ECO. Should markers be left, the level is
# routed once more from scratch with another seed of the router's
# optimisation.
proc route_level {seed} {
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set drc [report_file fix_drc_$seed.rpt]
  detailed_route -output_drc $drc -droute_end_iter $::env(FIX_ROUTE_END_ITERATION) -or_seed $seed -verbose 1
  if {![file exists $drc]} {
    error "the router wrote no report $drc"
  }
  return [llength [regexp -all -inline {violation type} [exec cat $drc]]]
}
puts $report "$count buffers added at port registers and $block_count at partition pins; the level is routed again"
set left [route_level 1]
puts $report "router markers after routing with seed 1: $left"
if {$left} {
  set left [route_level 2]
  puts $report "router markers after routing with seed 2: $left"
}
flush $report

# The database is written before extraction, as in the ECO.
save_stage
extract fix.spef
set after {}
dict for {cell pin} $port_pins {
  dict set after $cell [arrival $pin]
}
set after_mean [mean [dict values $after]]
set worst 0.0
foreach time [dict values $after] {
  set worst [expr {max($worst, abs($time - $after_mean))}]
}
puts $report [format "after: mean %.1f ps, %.1f to %.1f ps, worst %.1f ps off the mean" $after_mean \
  [tcl::mathfunc::min {*}[dict values $after]] [tcl::mathfunc::max {*}[dict values $after]] $worst]
foreach cell $outliers {
  puts $report [format "%-60s %7.1f -> %7.1f ps" $cell [dict get $before $cell] [dict get $after $cell]]
}
dict for {name time} $block_before {
  puts $report [format "%-60s %7.1f -> %7.1f ps" $name $time [arrival [get_pins $name]]]
}

# Partition clock pins, second round
# The first round predicts each pin on placement estimates, and routing can
# put a pin well off its prediction: in run R4b a resized sink buffer on
# u_part3 came out 8.3 ps after its prediction, and u_part0, not touched,
# 3.4 ps later than before, so the pins ended 214.3 to 223.2 ps apart and
# u_part3's port registers 33.6 ps after the flat mean (limit 30 ps). So
# the pins are read again on the extracted level, and every pin more than
# FIX_BLOCK_TOLERANCE off the mean of its name is balanced once more toward
# that mean, with the first round's buffers among the drivers that may be
# resized (a larger one speeds a late pin), and the level is routed and
# extracted again. The mean, not the latest pin, is the goal: tried toward
# the latest on R4b's database (run R4c), the round moved the partitions
# later as a whole against the top's registers, and the flat skew stayed
# at 31.6 ps.
set block_after {}
dict for {name time} $block_before {
  dict set block_after $name [arrival [get_pins $name]]
}
set block_target_2 {}
set block_early_2 {}
foreach pin_name $block_clock_pins {
  set times [dict values [dict filter $block_after key */$pin_name]]
  dict set block_target_2 $pin_name [mean $times]
  dict for {name time} [dict filter $block_after key */$pin_name] {
    if {abs($time - [dict get $block_target_2 $pin_name]) > $block_tolerance} {
      lappend block_early_2 $name
    }
  }
}
puts $report "[llength $block_early_2] partition pins more than [format %.1f $block_tolerance] ps off their mean after the first round"
if {[llength $block_early_2]} {
  global_route -start_incremental
  estimate_parasitics -placement
  set new_insts {}
  balance_block_pins $block_early_2 $block_target_2 $block_after \
    [lsort -unique [concat $block_buffers $block_delays]]
  legalise $new_insts
  global_route -end_incremental
  set left [route_level 3]
  puts $report "router markers after routing with seed 3: $left"
  if {$left} {
    set left [route_level 4]
    puts $report "router markers after routing with seed 4: $left"
  }
  save_stage
  extract fix_block.spef
  dict for {name time} $block_after {
    puts $report [format "%-60s %7.1f -> %7.1f ps, second round" $name $time [arrival [get_pins $name]]]
  }
}
flush $report

# Hold after the moves, on the extracted level
# A register moved onto a delay captures later, and the ECO's hold repair
# came before the move: in run R2 a station register on a delay missed hold
# from its port by 0.8 ps in the test modes at SS. Neither repair_timing
# nor a check on placement estimates at this stage saw it (estimates gave
# over +10 ps where the extraction gives -5.1 ps on these func constraints,
# whose minimum port delays also count from the mean arrival as the test
# modes' do). So each moved register whose data pin is within
# FIX_HOLD_MARGIN of a hold miss on the extracted level gets a delay cell of
# its own on that pin.
# The moves and the partition pins also shift the arrivals that the ECO's
# hold repair saw at FF: in run R3's first fix stage a station register
# that was not moved, g_channel[3].u_ref_station.out_data[16], missed hold
# from ref3_data[16] by 1.9 ps at FF in shift and capture. So a session of
# its own (fix_hold_ff.tcl) reads the saved database at FF and lists every
# endpoint within the margin there, and those get a delay cell too.
# Endpoints within FIX_HOLD_FF_MARGIN at FF are taken, but for synchronizer
# stages (FIX_HOLD_SKIP), which keep no cell between them and must not miss.
# The cell is the first of FIX_HOLD_CELLS whose change on estimates at SS
# lifts the extracted slack over FIX_HOLD_MARGIN at both corners, a change
# at FF counted as FIX_HOLD_FF_RATIO of that at SS, unless it would take
# setup at SS under that margin; then the one before it.
# The level is then routed and extracted again.
proc pin_slack {pin kind} {
  set value [get_property $pin slack_$kind]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return 1e9
  }
  return $value
}
set hold_margin [setting FIX_HOLD_MARGIN]
set hold_cells [setting FIX_HOLD_CELLS]
set ff_ratio [setting FIX_HOLD_FF_RATIO]

# Each mode of FIX_HOLD_MODES in a session of its own, with the mode's
# constraints as sign-off reads them (forwarded clocks as generated clocks,
# one corner loaded); the worst slack of each pin over the modes.
proc hold_at_ff {name} {
  set found {}
  set saved_input $::env(STAGE_INPUT)
  set saved_margin $::env(FIX_HOLD_MARGIN)
  set ::env(FIX_HOLD_MARGIN) [setting FIX_HOLD_FF_MARGIN]
  unset ::env(STAGE_INPUT)
  foreach mode [setting FIX_HOLD_MODES] {
    set ::env(SIGNOFF_MODE) $mode
    set ::env(FIX_HOLD_DB) $::env(STAGE_OUTPUT)
    set ::env(FIX_HOLD_OUT) [report_file ${name}_$mode.txt]
    file delete $::env(FIX_HOLD_OUT)
    if {[catch {exec openroad -no_init -no_splash -threads [setting FIX_HOLD_THREADS] -exit \
        $::fix_hold_script > [report_file ${name}_$mode.log] 2>@1} message]} {
      set ::env(STAGE_INPUT) $saved_input
      set ::env(FIX_HOLD_MARGIN) $saved_margin
      unset ::env(SIGNOFF_MODE)
      error "hold session $mode at FF failed: $message"
    }
    set lines [split [string trim [exec cat $::env(FIX_HOLD_OUT)]] \n]
    if {[lindex $lines end] ne "end"} {
      error "$::env(FIX_HOLD_OUT) does not end with its end line"
    }
    foreach line [lrange $lines 0 end-1] {
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        error "unread line in $::env(FIX_HOLD_OUT): $line"
      }
      lassign $line pin slack
      if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
        dict set found $pin $slack
      }
    }
  }
  unset ::env(SIGNOFF_MODE)
  set ::env(STAGE_INPUT) $saved_input
  set ::env(FIX_HOLD_MARGIN) $saved_margin
  return $found
}
set ::fix_hold_script [file dirname [info script]]/fix_hold_ff.tcl
if {![file exists $::fix_hold_script]} {
  error "no $::fix_hold_script"
}

# Data pins: pin -> {SS hold, FF hold}; an unknown figure is 1e9.
set short {}
foreach cell $outliers {
  set data_pin [get_pins -quiet $cell/D]
  if {$data_pin eq {}} {
    error "$cell has no data pin D"
  }
  set hold [pin_slack $data_pin min]
  if {$hold < $hold_margin} {
    dict set short [get_full_name $data_pin] [list $hold 1e9]
  }
}
puts $report "[dict size $short] moved registers within [format %.1f $hold_margin] ps of a hold miss at SS, extracted"
set ff_short [hold_at_ff fix_hold_ff]
puts $report "[dict size $ff_short] endpoints within [format %.1f [setting FIX_HOLD_FF_MARGIN]] ps of a hold miss at FF in [join [setting FIX_HOLD_MODES] {, }], extracted (fix_hold_ff_MODE.txt)"
dict for {name ff} $ff_short {
  if {[get_pins -quiet $name] eq {}} {
    if {$ff < 0} {
      error "$name misses hold at FF by [expr {-$ff}] ps and is no pin of a cell"
    }
    puts $report [format "%-60s hold %.1f ps FF, a port, left as it is" $name $ff]
    continue
  }
  set skip 0
  foreach pattern [setting FIX_HOLD_SKIP] {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    if {$ff < 0} {
      error "$name misses hold at FF by [expr {-$ff}] ps and matches FIX_HOLD_SKIP"
    }
    puts $report [format "%-60s hold %.1f ps FF, a synchronizer stage, left as it is" $name $ff]
    continue
  }
  set hold [expr {[dict exists $short $name] ? [lindex [dict get $short $name] 0] : [pin_slack [get_pins $name] min]}]
  dict set short $name [list $hold $ff]
}
if {[dict size $short]} {
  global_route -start_incremental
  estimate_parasitics -placement
  set hold_insts {}
  set hold_count 0
  dict for {name figures} $short {
    lassign $figures hold ff
    set data_pin [get_pins $name]
    set setup [pin_slack $data_pin max]
    set base_hold [pin_slack $data_pin min]
    set base_setup $setup
    set owner [get_cells -of_objects $data_pin]
    set buffer_name fix_holdbuf_$hold_count
    # insert_buffer appends a number to the names that it is given.
    set made [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $data_pin -buffer_name $buffer_name \
      -net_name fix_hold_net_$hold_count]
    set buffer [sta::sta_to_db_inst $made]
    if {$buffer eq "NULL" || ![string match $buffer_name* [$buffer getName]]} {
      error "insert_buffer made no $buffer_name"
    }
    $buffer setLocation {*}[[sta::sta_to_db_inst $owner] getLocation]
    $buffer setPlacementStatus PLACED
    lappend hold_insts $buffer
    foreach master $hold_cells {
      if {[[$buffer getMaster] getName] ne $master} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
      }
      estimate_parasitics -placement
      set gain [expr {[pin_slack $data_pin min] - $base_hold}]
      set predicted_hold [expr {$hold + $gain}]
      set predicted_ff [expr {$ff + $ff_ratio * $gain}]
      set predicted_setup [expr {$setup + [pin_slack $data_pin max] - $base_setup}]
      if {$predicted_setup < $hold_margin && $master ne [lindex $hold_cells 0]} {
        # This cell costs too much setup: the one before it stays.
        set master $previous
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set gain [expr {[pin_slack $data_pin min] - $base_hold}]
        set predicted_hold [expr {$hold + $gain}]
        set predicted_ff [expr {$ff + $ff_ratio * $gain}]
        set predicted_setup [expr {$setup + [pin_slack $data_pin max] - $base_setup}]
        break
      }
      if {$predicted_hold >= $hold_margin && $predicted_ff >= $hold_margin} {
        break
      }
      set previous $master
    }
    puts $report [format "%-60s hold %.1f ps SS, %s FF, %.1f ps and %s predicted through %s, setup %.1f ps predicted" \
      $name $hold [expr {$ff == 1e9 ? "-" : [format "%.1f ps" $ff]}] $predicted_hold \
      [expr {$ff == 1e9 ? "-" : [format "%.1f ps" $predicted_ff]}] $master $predicted_setup]
    if {$predicted_hold < 0 || $predicted_ff < 0 || $predicted_setup < 0} {
      error "$name: hold $predicted_hold ps SS and $predicted_ff ps FF, setup $predicted_setup ps predicted with its delay cell"
    }
    incr hold_count
  }
  legalise $hold_insts
  global_route -end_incremental
  set left [route_level 1]
  puts $report "$hold_count delay cells added; router markers after routing again with seed 1: $left"
  if {$left} {
    set left [route_level 2]
    puts $report "router markers after routing with seed 2: $left"
  }
  save_stage
  extract fix_hold.spef
  set ff_after [hold_at_ff fix_hold_ff_after]
  dict for {name figures} $short {
    puts $report [format "%-60s hold %.1f ps SS, %s FF, setup %.1f ps SS, extracted" $name \
      [pin_slack [get_pins $name] min] [expr {[dict exists $ff_after $name] ? [format "%.1f ps" [dict get $ff_after $name]] : "over the margin"}] \
      [pin_slack [get_pins $name] max]]
  }
  puts $report "[dict size $ff_after] endpoints within [format %.1f [setting FIX_HOLD_FF_MARGIN]] ps of a hold miss at FF after the delay cells (fix_hold_ff_after_MODE.txt)"
}
close $report
puts [exec cat [report_file fix.rpt]]
report_stage "post-route fix"
