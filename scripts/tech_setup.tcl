# Technology set-up of hzc on the installed ASAP7 kit

# The aging derate, the hold rule and the transition limits are in the mode
# SDCs, because sign-off reads only the SDC on top of the kit. They tighten
# the kit as follows, and every flow stage reads them from there too:
#   late cell delay 1.05 x 1.06 (kit 1.0), SRAM views 1.10 x 1.06
#   early delay 0.95, SRAM views 0.90, with no aging credit (kit 1.0)
#   80 ps on data and 50 ps on clock paths (kit 320 ps, SRAM views 227 ps)
# The timer and the resizer take the smaller of a Liberty and an SDC limit,
# so no kit limit is loosened. This file sets what the flow needs besides,
# in an openroad session that has read the kit's LEF, Liberty and RC.

set kit_tech [ord::get_db_tech]
if {$kit_tech eq "NULL"} {
  error "tech_setup: no technology loaded; read the kit's LEF first"
}

# clock layers
# The kit lets clock nets use M4 to M7. Above the leaf level they are held
# to M5 and M6 here, and the global router applies this range only to clock
# nets that drive no register, so leaf nets keep the signal range.
set clock_layers {M5 M6}
set levels {}
foreach name $clock_layers {
  set layer [$kit_tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "tech_setup: the kit has no routing layer $name"
  }
  lappend levels [$layer getRoutingLevel]
}
if {[lindex $levels 1] != [lindex $levels 0] + 1} {
  error "tech_setup: $clock_layers are not adjacent routing layers in the kit"
}
set_routing_layers -clock [join $clock_layers -]

# clock wire estimate
# The kit estimates every clock wire at 51 ohm/um, a blend over all layers.
# The tree builder and the resizer size non-leaf clock nets with this
# figure, so we take it from M5 for vertical and M6 for horizontal runs,
# where those nets are routed. Leaf nets keep the signal estimate.
set_wire_rc -clock -layers $clock_layers
