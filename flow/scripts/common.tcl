# Procs used by several placement stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Kit and macro views

proc cell_lefs {} {
  global platform_dir
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $lefs
}

proc cell_libraries {corner} {
  global platform_dir
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    }
  }
  return $libs
}

# VIEW_LIBS names each macro view with CORNER where it has one per corner.
proc read_libraries {corner} {
  foreach lib [cell_libraries $corner] {
    read_liberty $lib
  }
  foreach lib $::env(VIEW_LIBS) {
    read_liberty [string map [list CORNER [string tolower $corner]] $lib]
  }
}

# Stage database in and out

proc open_stage {} {
  read_db $::env(STAGE_INPUT)
  read_libraries SS
  read_sdc $::env(SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  # Scan flops are barred from mapping only. Repair may size them, or a
  # station flop is left driving a long wire from a x1 output.
  unset_dont_use [get_lib_cells */SDFH*]
}

proc save_stage {} {
  write_db $::env(STAGE_OUTPUT)
}

proc report_file {name} {
  file mkdir $::env(BUILD)/reports
  return $::env(BUILD)/reports/$name
}

# Geometry

proc block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc core_box {} {
  set core [[block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

# Snap a coordinate down onto the placement grid of the core rows.
proc snap_x {x} {
  set site [[lindex [[block] getRows] 0] getSite]
  set width [um [$site getWidth]]
  set origin [lindex [core_box] 0]
  return [expr {$origin + floor(($x - $origin) / $width + 1e-6) * $width}]
}

proc snap_y {y} {
  set site [[lindex [[block] getRows] 0] getSite]
  set height [um [$site getHeight]]
  set origin [lindex [core_box] 1]
  return [expr {$origin + floor(($y - $origin) / $height + 1e-6) * $height}]
}

proc macro_insts {master_pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Area figures

proc cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    if {[string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc core_area {} {
  lassign [core_box] x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc utilisation {} {
  return [expr {100.0 * [cell_area] / ([core_area] - [macro_area])}]
}

# Pins

# Spread pins evenly over a stretch of one die edge, in the order given,
# each on the nearest routing track of its layer.
proc place_pin_row {names side low high layer} {
  set die [[block] getDieArea]
  set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$side in {left right}} {
    set tracks [lmap value [$grid getGridY] {um $value}]
    set size {0.192 0.024}
  } else {
    set tracks [lmap value [$grid getGridX] {um $value}]
    set size {0.024 0.192}
  }
  set step [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2.0}]
  foreach name $names {
    set track [lindex $tracks 0]
    foreach candidate $tracks {
      if {abs($candidate - $position) < abs($track - $position)} {
        set track $candidate
      }
    }
    switch $side {
      left { set location [list [um [$die xMin]] $track] }
      right { set location [list [um [$die xMax]] $track] }
      bottom { set location [list $track [um [$die yMin]]] }
      top { set location [list $track [um [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

# Macro placement

# place_macro moves a macro so that its pins sit on routing tracks, which
# can take it off the site and row grid. Step along the sites and rows from
# the wanted place until a position is on both, staying inside the core.
proc place_on_grid {inst x y orientation} {
  set site [[lindex [[block] getRows] 0] getSite]
  set site_width [um [$site getWidth]]
  set row_height [um [$site getHeight]]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set steps {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8}
  foreach row_step $steps {
    foreach site_step $steps {
      set try_x [expr {$x + $site_step * $site_width}]
      set try_y [expr {$y + $row_step * $row_height}]
      if {$try_x < $core_x0 - 1e-6 || $try_x + $width > $core_x1 + 1e-6
          || $try_y < $core_y0 - 1e-6 || $try_y + $height > $core_y1 + 1e-6} {
        continue
      }
      if {[$inst isPlaced]} {
        $inst setPlacementStatus NONE
      }
      place_macro -macro_name [$inst getName] -location [list $try_x $try_y] -orientation $orientation
      set box [$inst getBBox]
      if {abs([um [$box xMin]] - $try_x) < 1e-4 && abs([um [$box yMin]] - $try_y) < 1e-4} {
        $inst setPlacementStatus LOCKED
        return
      }
    }
  }
  error "no position on both the placement grid and the pin tracks for [$inst getName] near $x $y"
}

# The PLL keep-out is the one hard placement blockage at the top.
proc keepout_box {} {
  foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  error "no keep-out blockage found"
}
