# Technology set-up of hzc on the installed ASAP7 kit

# aging, hold and transition limits
# These are in the mode SDCs, because sign-off reads only the SDC on top of
# the kit, and every flow stage reads them there too. Each tightens the
# kit: late cell delays 1.05 x 1.06, and 1.10 x 1.06 on the SRAM views,
# where the kit has none; early delays 0.95 and 0.90 with no aging credit;
# 80 ps on data and 50 ps on clock paths against the kit's 320 ps (227 ps
# on the SRAM views). The timer takes the smaller of a Liberty and an SDC
# limit, so no kit limit is loosened.

set kit_tech [ord::get_db_tech]
if {$kit_tech eq "NULL"} {
  error "tech_setup: no technology loaded; read the kit's LEF first"
}

# clock layers
# Clock nets otherwise share the signal range (M2 to M7 in this flow, M4 to
# M7 in the kit's own flow). Above the leaf level they are held to M5 and
# M6, which must lie inside that range. The global router applies the
# clock range only to clock nets that drive no register, so leaf nets keep
# the signal range.
set clock_layers {M5 M6}
set levels {}
foreach name $clock_layers {
  set layer [$kit_tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "tech_setup: the kit has no routing layer $name"
  }
  lappend levels [$layer getRoutingLevel]
}
set block [ord::get_db_block]
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
if {$lowest > 0 && $highest > 0 && ([lindex $levels 0] < $lowest || [lindex $levels 1] > $highest)} {
  error "tech_setup: $clock_layers lie outside the signal layers $lowest to $highest"
}
set_routing_layers -clock [join $clock_layers -]

# clock wire estimate
# The kit estimates every clock wire at 51 ohm/um, a blend over all layers.
# The tree builder and the resizer size non-leaf clock nets with this
# figure, so we take it from M5 for vertical and M6 for horizontal runs,
# where those nets are routed. Leaf nets keep the signal estimate.
set_wire_rc -clock -layers $clock_layers
