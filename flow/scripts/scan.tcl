# Scan flop swap, DFFHQN to SDFH of the same drive and Vt
source [file dirname [info script]]/common.tcl
read_db $::env(STAGE_INPUT)

set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
set kept {}
array set left_out {}

foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|ICG)} $master_name]} {
      incr left_out($master_name)
    }
    continue
  }

  # Synchronizer first stages stay out of the chains, so that no shift
  # path ends on a flop that also samples an asynchronous input.
  set name [$inst getName]
  if {[string match *first_stage* $name]} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

set report [open [report_file scan_swap.rpt] w]
puts $report "swapped to SDFH         $swapped"
puts $report "first stages kept       [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
puts $report "other flops, latches and clock gates"
foreach master [lsort [array names left_out]] {
  puts $report [format "  %-28s %d" $master $left_out($master)]
}
close $report
puts [exec cat [report_file scan_swap.rpt]]

save_stage
