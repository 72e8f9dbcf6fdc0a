# Copy of a placed database with one scan chain cut
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set chain $::env(FAULT_CHAIN)
set cut_at $::env(FAULT_FLOP)

# Walk the chain from its port, through buffers and hold delay cells where
# no SI pin hangs on the net, to the flop whose SI is then disconnected
set bterm [$block findBTerm "scan_in\[$chain\]"]
if {$bterm eq "NULL"} {
  error "no port scan_in\[$chain\]"
}
set net [$bterm getNet]
set flops 0
while {$flops < $cut_at} {
  set next_net NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      set flop $inst
      set next_net [[$inst findITerm QN] getNet]
      incr flops
      break
    }
    if {([string match BUF* $master] || [string match HB* $master]) && [$iterm isInputSignal]} {
      set next_net [[$inst findITerm Y] getNet]
    }
  }
  if {$next_net eq "NULL"} {
    error "chain $chain ends after $flops flops, short of $cut_at"
  }
  set net $next_net
}

[$flop findITerm SI] disconnect
puts "chain $chain cut at SI of [$flop getName], flop $flops"

write_db $::env(FAULT_OUTPUT)
