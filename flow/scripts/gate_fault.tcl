# Bad copy for the placement gate: one cell's supply pin left open
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}
write_db $::env(FAULT_OUTPUT)
