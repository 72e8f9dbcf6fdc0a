# ECO on the routed database
# Fixes what sign-off found after routing, with extracted parasitics, and
# routes the touched nets again.
source [file dirname [info script]]/late.tcl
read_db $::env(STAGE_INPUT)
read_corner_libraries {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
unset_dont_use [get_lib_cells */HB*]
set top $::env(ECO_TOP_LAYER)
set_routing_layers -signal M2-$top -clock M4-$top

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef [report_file eco.spef]
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
extract
report_stage "routed"

global_route -start_incremental

# Forwarded clock leftovers
# The tree step moves each forwarded clock port onto a net of its own. The
# port's old net keeps its output buffer, which then drives nothing but
# still bears the port's name.
foreach name $::env(ECO_FORWARDED_PORTS) {
  set bterm [[block] findBTerm $name]
  set old [[block] findNet $name]
  if {$old eq "NULL" || [$bterm getNet] eq $old} {
    continue
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      puts "removing [$inst getName], which drives only the old net $name"
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $old
  [$bterm getNet] rename $name
}

# Slew and capacitance
# Global routing leaves margin below the limits for the long stream nets,
# so the level normally needs no repair here.
if {$::env(ECO_REPAIR_DESIGN)} {
  repair_clock_nets
  repair_design
  report_stage "design repair"
}

# SRAM clock pins on their own buffers
# A leaf that drives an SRAM clock pin carries the pin and the wire out to
# the macro's edge beside its flops, which slows the edge at every sink on
# it. Each SRAM gets a buffer of its own, fed from the net above the leaf,
# so it keeps one buffer level like the flops.
set touched {}
set count 0
foreach pattern $::env(ECO_SRAM_MASTERS) {
  foreach inst [macro_insts $pattern] {
    set iterm [$inst findITerm $::env(ECO_SRAM_CLOCK_PIN)]
    set leaf [$iterm getNet]
    set leaf_driver {}
    foreach other [$leaf getITerms] {
      if {[$other isOutputSignal]} {
        set leaf_driver [$other getInst]
      }
    }
    if {$leaf_driver eq {} || ![is_tree_buffer $leaf_driver]} {
      puts "[$inst getName]: clock pin not on a tree leaf, left as it is"
      continue
    }
    set parent [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(ECO_SRAM_CLOCK_BUFFER)] eco_sram_clkbuf_$count]
    set net [odb::dbNet_create [block] eco_sram_clk_$count]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $parent
    set pin [$iterm getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    lappend touched $leaf $parent $net
    puts "[$inst getName] on [$buffer getName] from [$parent getName]"
    incr count
  }
}
global_connect

# Setup, then hold with the test paths in
# The scan inputs are false in the functional mode, so the flow's hold
# repair never saw the path from scan_in to the first flop of each chain.
# Freeing the test controls and those exceptions times the shift paths on
# the same clock, which is what the test modes see for hold. Their 4 ns
# budget cannot meet setup on a 1 ns clock, so the hold pass is allowed to
# leave setup misses, and only those paths miss hold here.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap
report_stage "setup repair"
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
report_stage "hold repair"
read_sdc $::env(SDC)

detailed_placement
check_placement -verbose
global_route -end_incremental

# The router routes every net that has a guide, and old wires left beside
# the new ones show as shorts, so every signal wire is removed and the
# whole level is routed again on the updated guides.
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -or_seed 1 -verbose 1

# The database is written before extraction, which drops the router's
# patches from it, and the GDS would then lack shapes that the database has.
save_stage
extract
report_stage "routed again"
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco_electrical.rpt]
puts [format "electrical     slew %d  capacitance %d  fanout %d violators" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
