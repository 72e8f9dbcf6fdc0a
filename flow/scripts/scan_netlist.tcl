# Verilog netlist of a placed database, for netlist simulation
read_db $::env(NETLIST_INPUT)
set block [ord::get_db_block]

# Physical-only cells carry no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# A net left behind with a port's name, but no longer on that port, would
# be written under the port's own name and short it in the netlist.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    set cells [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    error "net $name is not on port $name (cells: $cells)"
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
