# Copy of a placed database with one scan chain cut
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set chain $::env(FAULT_CHAIN)
set cut_at $::env(FAULT_FLOP)

# Walk the chain from its port to the flop whose SI is then disconnected.
# From each net the next flop is searched breadth first through buffers and
# hold delay cells, since a flop's output can feed its functional loads and
# the next SI through separate buffers (on R2's top, chain 12 after its third
# flop).
proc next_scan_flop {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return $inst
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {([string match BUF* $master] || [string match HB* $master]) && [$iterm isInputSignal]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return {}
}

set bterm [$block findBTerm "scan_in\[$chain\]"]
if {$bterm eq "NULL"} {
  error "no port scan_in\[$chain\]"
}
set net [$bterm getNet]
set flops 0
while {$flops < $cut_at} {
  set flop [next_scan_flop $net]
  if {$flop eq {}} {
    error "chain $chain ends after $flops flops, short of $cut_at"
  }
  incr flops
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "chain $chain: [$flop getName] drives nothing"
  }
}

[$flop findITerm SI] disconnect
puts "chain $chain cut at SI of [$flop getName], flop $flops"

write_db $::env(FAULT_OUTPUT)
