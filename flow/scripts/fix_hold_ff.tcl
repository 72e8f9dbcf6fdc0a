# Hold at FF on a saved top database, for the post-route fix stage
# The fix stage works at SS alone, since the flat run and the clock check
# take one corner a session. This session reads the database that it saved
# with the FF libraries alone, extracts it, and writes every endpoint whose
# hold slack at FF is under FIX_HOLD_MARGIN, one per line: pin, slack in
# ps. The list ends with a line "end", so that a cut-off file is seen.
source [file dirname [info script]]/late.tcl

foreach name {FIX_HOLD_DB FIX_HOLD_OUT FIX_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(FIX_HOLD_DB)
read_corner_libraries {FF}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
set spef $::env(FIX_HOLD_OUT).spef
write_spef $spef
read_spef $spef

set out [open $::env(FIX_HOLD_OUT) w]
set count 0
foreach end [find_timing_paths -path_delay min -slack_max $::env(FIX_HOLD_MARGIN) \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [$end slack]
  if {![string is double -strict $slack]} {
    error "unreadable slack $slack"
  }
  puts $out [format "%s %.2f" [get_full_name [$end pin]] [sta::time_sta_ui $slack]]
  incr count
}
puts $out end
close $out
puts "hold at FF: $count endpoints under $::env(FIX_HOLD_MARGIN) ps, worst [format %.1f [worst_slack -min]] ps"
