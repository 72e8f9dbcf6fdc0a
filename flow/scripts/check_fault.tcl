# Bad copy of a placed partition, which the target check must reject
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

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
    # The port and some links are buffered, so a buffer's output is
    # followed when no SI pin hangs on the net.
    set net [[$block findBTerm {scan_in[0]}] getNet]
    set flops 0
    while {$flops < 100} {
      set next_net NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set flop $inst
          set next_net [[$inst findITerm QN] getNet]
          incr flops
          break
        }
        if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
          set next_net [[$inst findITerm Y] getNet]
        }
      }
      if {$next_net eq "NULL"} {
        error "chain 0 ends after $flops flops"
      }
      set net $next_net
    }
    [$flop findITerm SI] disconnect
  }
  default {
    error "unknown fault $::env(FAULT_KIND)"
  }
}

write_db $::env(FAULT_OUTPUT)
