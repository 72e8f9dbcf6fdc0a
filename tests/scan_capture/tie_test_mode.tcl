# Copy of a placed database with test_mode tied low behind its port, or
# only at the test_mode pins of the instances in FAULT_INSTANCES
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
if {$tie_master eq "NULL"} {
  error "no TIELOx1_ASAP7_75t_R in the database"
}
set tie [odb::dbInst_create $block $tie_master test_mode_fault_tie]
set tie_net [odb::dbNet_create $block test_mode_fault]
[$tie findITerm L] connect $tie_net

if {[info exists ::env(FAULT_INSTANCES)]} {
  set pins {}
  foreach name $::env(FAULT_INSTANCES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    lappend pins [$inst findITerm test_mode]
  }
} else {
  set pins [[[$block findBTerm test_mode] getNet] getITerms]
}

set moved 0
foreach iterm $pins {
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "not an input pin on test_mode"
  }
  $iterm disconnect
  $iterm connect $tie_net
  incr moved
}
if {$moved == 0} {
  error "test_mode drives nothing"
}
puts "test_mode tied low at $moved pins"

write_db $::env(FAULT_OUTPUT)
