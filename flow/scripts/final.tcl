# Fill, final checks and the final database, DEF and netlist
source [file dirname [info script]]/late.tcl
open_late_stage {SS}

# Keep-out routing blockages
# They were only there to steer the router, and they would overlap the
# PLL's own supply straps in the final layout.
foreach obstruction [[block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

filler_placement $::env(FINAL_FILL_CELLS)
global_connect
check_placement -verbose

set final [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $final.def

# Netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final.v
