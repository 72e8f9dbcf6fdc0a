# Detailed placement and the placed reports
source [file dirname [info script]]/common.tcl
open_stage
set_routing_layers -signal M2-$::env(DETAIL_TOP_LAYER) -clock M4-$::env(DETAIL_TOP_LAYER)

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement

# Timing at SS with ideal clocks
report_worst_slack -max > [report_file placed_timing.rpt]
report_tns >> [report_file placed_timing.rpt]
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> [report_file placed_timing.rpt]
report_checks -path_delay max -format end -group_path_count 100 -sort_by_slack > [report_file placed_endpoints.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file placed_electrical.rpt]

# Area, utilisation and Vt mix
array set vt_count {R 0 L 0 SL 0}
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  }
}
set report [open [report_file placed_summary.rpt] w]
puts $report "level              $::env(LEVEL)"
puts $report [format "worst slack        %.1f ps" [worst_slack -max]]
puts $report [format "total neg. slack   %.1f ps" [total_negative_slack -max]]
puts $report "cells (no taps)    $cells"
puts $report [format "cell area          %.1f um2" [cell_area]]
puts $report [format "core               %s" [core_box]]
puts $report [format "macro area         %.1f um2" [macro_area]]
puts $report [format "utilisation        %.2f%%" [utilisation]]
puts $report [format "Vt mix             RVT %d LVT %d SLVT %d (SLVT %.1f%%)" \
  $vt_count(R) $vt_count(L) $vt_count(SL) [expr {100.0 * $vt_count(SL) / max($cells, 1)}]]
close $report

# First static IR estimate
# Fed from every top strap, with the flow's default switching, so this only
# ranks grid pitches; the sign-off figure comes from the real supplies.
set_power_activity -input -activity 0.2
foreach net $::env(DETAIL_IR_NETS) {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file [report_file ir_$net.csv]
}
puts [exec cat [report_file placed_summary.rpt]]

save_stage
