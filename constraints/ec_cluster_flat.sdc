# ec_cluster, the partition's own constraints for flat timing of both levels

# This file is read after constraints/ec_cluster.sdc, which names the core
# domain's clock for the mode in core_domain_clock.
if {![info exists core_domain_clock]} {
  error "ec_cluster_flat.sdc: read constraints/ec_cluster.sdc first"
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
# with the registers.
foreach clock [list ring_clk $core_domain_clock] {
  foreach cell [all_registers -cells -clock $clock] {
    if {[regexp {^(u_part[0-3])/} [get_full_name $cell] -> partition]} {
      lappend flat_registers($partition,$clock) $cell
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
  foreach clock [list ring_clk $core_domain_clock] {
    if {![info exists flat_registers($partition,$clock)]} {
      error "ec_cluster_flat.sdc: $partition has no register on $clock"
    }
  }
  set ring_registers $flat_registers($partition,ring_clk)
  set core_registers $flat_registers($partition,$core_domain_clock)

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
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $core_domain_clock] -to $ring_registers
  set_false_path -hold -from [get_clocks $core_domain_clock] -to $ring_registers
}
