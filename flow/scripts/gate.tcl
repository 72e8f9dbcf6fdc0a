# Placement gate: macros and supplies of a placed level
# Constraints are judged by the sign-off tool's early run on the same
# database, and every stage already stops on a constraint that names
# nothing, so this script covers what neither of those reads.
read_db $::env(GATE_DATABASE)

set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# Macros placed, fixed, inside the core, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macros in [$block getName]"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# Supply pins on supply nets
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    } elseif {[$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "supply pins: $supply_pins checked"

# Each supply net in one piece
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || ![$net isSpecial]} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "supply net [$net getName] does not pass the grid check: $message"
  }
}

if {$failures > 0} {
  puts "gate: $failures failures"
  exit 1
}
puts "gate: pass"
