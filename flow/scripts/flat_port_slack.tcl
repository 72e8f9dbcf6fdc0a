# Worst flat slack through each partition instance's port groups, one mode
# and corner. The design is read as flat_timing.tcl reads it: both
# netlists linked flat, the partition SPEF under each instance's path, the
# top's constraints with propagated clocks, then the flat constraints.
# Writes $FLAT_OUT/port_slack.txt, one line per instance and group:
#   instance group check slack_ps|none endpoint
# where none means that no constrained path passes the group's pins.
source [file dirname [info script]]/common.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set check $::env(PORT_SLACK_CHECK)
set partitions {u_part0 u_part1 u_part2 u_part3}
file mkdir $out

if {$check ni {setup hold}} {
  error "PORT_SLACK_CHECK must be setup or hold, not $check"
}
set delay [expr {$check eq "setup" ? "max" : "min"}]

foreach library [cell_libraries $corner] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
read_liberty views/ec_pll_[string tolower $corner].lib
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes ec_cluster
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_sdc $::env(FLAT_PARTITION_SDC)

# Port groups of the partition, as the plan's budget tables group them
set groups {
  rx       {rx_valid rx_data*}
  ref      {ref_valid ref_data*}
  sel      {sel_* norm_grant}
  out      {out_valid out_data*}
  norm     {norm_req norm_valid norm_data*}
  ring_in  {ring_in_*}
  ring_out {ring_out_*}
  scan_in  {scan_in*}
  scan_out {scan_out*}
}

set lines {}
foreach partition $partitions {
  foreach {group patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      set found [get_pins -quiet $partition/$pattern]
      if {![llength $found]} {
        error "no pin $partition/$pattern"
      }
      lappend pins {*}$found
    }
    set worst ""
    set worst_end ""
    foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1] {
      if {[$end is_unconstrained]} {
        continue
      }
      set slack [expr {[sta::time_sta_ui [$end slack]]}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [$end pin]]
      }
    }
    if {$worst eq ""} {
      lappend lines "$partition $group $check none -"
    } else {
      lappend lines [format "%s %s %s %.1f %s" $partition $group $check $worst $worst_end]
    }
  }
}

set file [open $out/port_slack.txt w]
puts $file "# $mode $corner $check, worst flat slack in ps through each port group"
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "port slack written: [llength $lines] lines"
