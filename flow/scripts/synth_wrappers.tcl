# Wrapper mapping ahead of synthesis

# The RTL clock gate is a latch and an AND gate for simulation. Synthesis
# takes the kit's ICG in its place, so that the tree builder and STA see a
# real clock gating cell. The SystemVerilog frontend gives every instance
# its own copy of the module (ec_clock_gate$path), and each is retyped.
set gate_modules [tee -q -s result.string select -list-mod ec_clock_gate*]
if {[llength $gate_modules] > 0} {
  read_verilog -sv [file dirname [info script]]/ec_clock_gate_icg.v
  foreach module $gate_modules {
    chtype -map $module ec_clock_gate
    delete $module
  }
  hierarchy -check -top $::env(DESIGN_NAME)
}
