# Start cells of an ECO keep their places
#
# Sourced by flow/eco.tcl (ECO_AFTER_REPAIR) after the repair and before the
# legalizer. A start cell that the repair gave another size stays where it
# is if the new size fits there, and is locked for the legalizer. If it
# would overlap another start cell it goes back to its old size, since the
# legalizer would otherwise move it. New cells are placed around them.

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
}
foreach row [dict keys $rows] {
  dict set rows $row [lsort -integer -index 0 [dict get $rows $row]]
}

set kept 0
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  set old_master [lindex [dict get $before $name] 0]
  if {[[$inst getMaster] getName] eq $old_master} {
    continue
  }
  set box [$inst getBBox]
  set overlaps 0
  foreach span [dict get $rows [$box yMin]] {
    lassign $span low high other
    if {$other ne $name && $low < [$box xMax] && $high > [$box xMin]} {
      set overlaps 1
      break
    }
  }
  if {$overlaps} {
    $inst swapMaster [[ord::get_db] findMaster $old_master]
    incr restored
  } else {
    $inst setPlacementStatus LOCKED
    incr kept
  }
}
puts "ECO: $kept resized start cells fit in place, $restored go back to their old size"
