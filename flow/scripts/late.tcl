# Procs of the stages from the clock tree on
source [file dirname [info script]]/common.tcl

# Slow and fast corners in one session
# Setup is repaired at SS and hold at both. The SRAMs and the partition
# abstract are read per corner where they have a view for it.
# The kit ships a second, later SIMPLE library for RVT at FF. Sign-off
# reads the first release of each group, so the flow does too.
proc release_libraries {corner} {
  global platform_dir
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      set lib $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
      if {![file exists $lib]} {
        error "missing cell library $lib"
      }
      lappend libs $lib
    }
  }
  return $libs
}

proc read_corner_libraries {corners} {
  define_corners {*}[lmap corner $corners {string tolower $corner}]
  foreach corner $corners {
    set name [string tolower $corner]
    foreach lib [release_libraries $corner] {
      read_liberty -corner $name $lib
    }
    foreach lib $::env(VIEW_LIBS) {
      read_liberty -corner $name [string map [list CORNER $name] $lib]
    }
  }
}

proc open_late_stage {{corners {SS FF}}} {
  read_db $::env(STAGE_INPUT)
  read_corner_libraries $corners
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells */SDFH*]
}

# One line of figures per stage, kept in reports/stages.rpt
proc report_stage {label} {
  set line [format "%-14s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  cells %d  utilisation %.2f%%" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [llength [[block] getInsts]] [utilisation]]
  set report [open [report_file stages.rpt] a]
  puts $report $line
  close $report
  puts $line
}

# Clock buffers of the tree, named by the tree builder
proc is_tree_buffer {inst} {
  return [regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]
}

# Nets of a clock's subtree that drive no further tree buffer
proc clock_leaves {net} {
  set below {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend below [$output getNet]
        }
      }
    }
  }
  if {$below eq {}} {
    return [list $net]
  }
  set leaves {}
  foreach child $below {
    lappend leaves {*}[clock_leaves $child]
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lmap value [[$iterm getInst] getLocation] {um $value}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [um [$box xMin]] [um [$box yMin]]]
  }
  error "net [$net getName] has no driver"
}
