# ec_cluster, the partition's own constraints for flat timing of both levels

# This file is read after constraints/ec_cluster.sdc, with every clock
# propagated. It takes the clocks from what that file creates.
if {![llength [get_clocks -quiet ring_clk]]} {
  error "ec_cluster_flat.sdc: read constraints/ec_cluster.sdc first"
}

# Clock gates
# OpenSTA disables the only rising CLK to GCLK arc of an ICG whose SE or
# ENA is held at 1, so the registers behind the gate get no clock. In shift
# the level's case analysis on scan_en reaches the gates' SE pins through
# buffers. We take such a constant off its source and set it on every other
# sink of the source's cone, so the scan flops' SE pins stay at 1 and the
# gates' pins are left free. The gates then pass the clock as in capture,
# and their enable checks are timed as in capture, which only adds checks.
set flat_held_gate_pins {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {SE ENA} && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend flat_held_gate_pins $pin
    }
  }
}
set flat_case_sources {}
if {[llength $flat_held_gate_pins]} {
  foreach pin [get_fanin -to $flat_held_gate_pins -flat -trace_arcs all] {
    if {[sta::pin_case_logic_value $pin] in {0 1}} {
      lappend flat_case_sources $pin
    }
  }
}
foreach source $flat_case_sources {
  set cone [get_fanout -from $source -flat -trace_arcs all]
  set held {}
  foreach pin $cone {
    dict set held [get_full_name $pin] [sta::pin_sim_logic_value $pin]
  }
  unset_case_analysis $source

  # A load keeps its constant unless the gate's own pin is at stake or its
  # cell passes the value on, in which case the loads further on take it.
  set changed {}
  foreach pin $cone {
    set value [dict get $held [get_full_name $pin]]
    if {$value in {0 1} && [sta::pin_sim_logic_value $pin] ne $value} {
      dict set changed [get_full_name $pin] $value
    }
  }
  set loads {0 {} 1 {}}
  foreach pin $cone {
    set name [get_full_name $pin]
    if {![dict exists $changed $name] || [get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] in {SE ENA}} continue
    set passes 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[dict exists $changed [get_full_name $output]]} {
        set passes 1
      }
    }
    if {!$passes} {
      dict lappend loads [dict get $changed $name] $pin
    }
  }
  foreach value {0 1} {
    if {[llength [dict get $loads $value]]} {
      set_case_analysis $value [dict get $loads $value]
    }
  }
  puts "ec_cluster_flat.sdc: case analysis moved from [get_full_name $source] to [llength [dict get $loads 0]] loads at 0 and [llength [dict get $loads 1]] at 1, clock gate pins left free"
}
foreach pin $flat_held_gate_pins {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    puts "ec_cluster_flat.sdc: [get_full_name $pin] is still held at 1"
  }
}

# SRAM derates
# The kit's SRAMs come with a typical view only, so they take 10% each way,
# as in the partition's sign-off.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# Registers and clock gates of each partition by domain
# The clock gates end paths at their gating check, so they are counted
# with the registers. Every clock but ring_clk that reaches a partition's
# registers belongs to its core domain, whichever clock the mode or the
# top's clock switch brings.
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    if {[regexp {^(u_part[0-3])/} [get_full_name $cell] -> partition]} {
      lappend flat_registers($partition,[get_name $clock]) $cell
    }
  }
}
foreach partition {u_part0 u_part1 u_part2 u_part3} {
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" $partition/*] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      foreach clock [get_property $pin clocks] {
        lappend flat_registers($partition,[get_name $clock]) $gate
      }
    }
  }
}

foreach partition {u_part0 u_part1 u_part2 u_part3} {
  set core_clocks {}
  set core_registers {}
  foreach key [array names flat_registers $partition,*] {
    set clock [lindex [split $key ,] 1]
    if {$clock ne "ring_clk"} {
      lappend core_clocks $clock
      lappend core_registers {*}$flat_registers($key)
    }
  }
  if {![info exists flat_registers($partition,ring_clk)] || ![llength $core_clocks]} {
    error "ec_cluster_flat.sdc: $partition lacks registers on ring_clk or on a core clock"
  }
  set ring_registers $flat_registers($partition,ring_clk)

  # Resets
  # rst_n, ring_rst_n and core_rst_n assert asynchronously into the
  # partition's ec_reset_sync and, in test modes, pass its bypass to every
  # flop. Inside the partition their delay is bounded to one core cycle and
  # their hold is not checked, and the same holds from wherever the top
  # drives them.
  set reset_pins [get_pins [list $partition/rst_n $partition/ring_rst_n $partition/core_rst_n]]
  set_max_delay 1000 -ignore_clock_latency -through $reset_pins
  set_false_path -hold -through $reset_pins

  # Crossings between the ring and core domains
  # Every path between them that ends in the partition ends at an ec_sync
  # first stage or at held data that a synchronized toggle qualifies, so it
  # only needs a bounded delay. The top's constraints already bound the
  # ring to core direction, and both are repeated here per partition.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_registers
  set_false_path -hold -from [get_clocks ring_clk] -to $core_registers
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $core_clocks] -to $ring_registers
  set_false_path -hold -from [get_clocks $core_clocks] -to $ring_registers
}
