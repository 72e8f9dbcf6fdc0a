# Mirroring of the tree stage's placement, in a session of its own
# The tree stage writes its database ahead of mirroring and reads back the
# orientation that this session chooses for each instance, by name (see
# cts.tcl for why).
read_db $::env(MIRROR_INPUT)
optimize_mirroring
set items {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend items "[$inst getName] [$inst getOrient]"
}
set out [open $::env(MIRROR_OUTPUT) w]
puts $out [join [lsort $items] \n]
close $out
