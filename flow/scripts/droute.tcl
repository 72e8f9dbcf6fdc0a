# Detailed routing
source [file dirname [info script]]/late.tcl
read_db $::env(STAGE_INPUT)
set top $::env(DROUTE_TOP_LAYER)
set_routing_layers -signal M2-$top -clock M4-$top

detailed_route \
  -output_drc [report_file droute_drc.rpt] -drc_report_iter_step 5 \
  -droute_end_iter $::env(DROUTE_END_ITERATION) -or_seed 1 -verbose 1

set violations 0
if {[file exists [report_file droute_drc.rpt]]} {
  set violations [llength [regexp -all -inline {violation type} [exec cat [report_file droute_drc.rpt]]]]
}
puts "router violations $violations"

save_stage
