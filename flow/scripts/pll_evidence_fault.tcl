# Bad copy of the routed top for the PLL evidence: the PLL clock's first
# load moved into the keep-out, and a core VDD shape laid onto a VDD_PLL strap
source [file dirname [info script]]/common.tcl

read_db $::env(FAULT_INPUT)
set block [block]

set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set load ""
foreach iterm [[[$pll findITerm clk_out] getNet] getITerms] {
  if {[$iterm getInst] ne $pll} {
    set load [$iterm getInst]
  }
}
if {$load eq ""} {
  error "u_pll/clk_out has no load"
}
$load setLocation [expr {[$pll_box xMin] - [dbu 5.0]}] [expr {[$pll_box yMin] + [dbu 5.0]}]
puts "moved [$load getName] to [um [expr {[$pll_box xMin] - [dbu 5.0]}]] [um [expr {[$pll_box yMin] + [dbu 5.0]}]]"

# Core shape across the first VDD_PLL strap on M7, north of the PLL
set strap ""
foreach swire [[$block findNet VDD_PLL] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && $strap eq ""} {
      set strap [list [$box xMin] [$box xMax]]
    }
  }
}
if {$strap eq ""} {
  error "no M7 strap on VDD_PLL"
}
lassign $strap x0 x1
set y [expr {[$pll_box yMax] + [dbu 5.0]}]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer M7] [expr {$x0 - [dbu 1.0]}] $y [expr {$x1 + [dbu 1.0]}] [expr {$y + [dbu 0.5]}] STRIPE
puts "VDD on M7 at [um [expr {$x0 - [dbu 1.0]}]] [um $y] across the VDD_PLL strap at [um $x0]"

write_db $::env(FAULT_OUTPUT)
