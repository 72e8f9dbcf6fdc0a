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

# Forwarded clock ports off the tree builder
# Its latency balancer fails on a port among the sinks. Each port is driven
# after the tree by a buffer of its own at the depth of the flop leaves, so
# it leaves the die at about the arrival of the stations beside it.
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
  lappend forwarded [list $bterm [$bterm getNet]]
  $bterm disconnect
}

# Tree
# LVT buffers keep the insertion short and its corner spread small. The
# builder finds no layout master for its dummy loads once two corners are
# read (CTS-0118), so it builds without them.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets -dont_use_dummy_load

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

# Forwarded clock ports onto the tree
set count 0
foreach entry $forwarded {
  lassign $entry bterm root
  set box [$bterm getBBox]
  set port_x [um [$box xMin]]
  set port_y [um [$box yMin]]
  set nearest {}
  set best 1e9
  foreach leaf [clock_leaves $root] {
    lassign [net_driver_location $leaf] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set leaf_driver {}
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set parent [expr {$leaf_driver ne {} ? [[$leaf_driver findITerm A] getNet] : $root}]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(CTS_FORWARD_BUFFER)] clkbuf_forward_$count]
  set net [odb::dbNet_create [block] [$bterm getName]_tree]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $bterm connect $net
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set y [expr {min(max($port_y, $core_y0), $core_y1 - 1.0)}]
  $buffer setLocation [dbu $port_x] [dbu $y]
  $buffer setPlacementStatus PLACED
  puts [format "%s from %s, leaf driver %.1f um away" [$bterm getName] [$parent getName] $best]
  incr count
}
global_connect
repair_clock_nets

# Constraints on the built tree
# Port budgets now count from the registers' mean arrival, so the
# constraints are read again with the tree marked as built.
if {$::env(CTS_MODE) ne "func"} {
  unset ::env(SIGNOFF_MODE)
  delete_clock -all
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
optimize_mirroring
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
