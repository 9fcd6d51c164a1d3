# DEF of the routed block with only the non-leaf clock wires, for clock_image.py
#
# Usage: CHECK_DB=build/hzc/final.odb IMAGE_DEF=build/hzc/clock_image.def \
#          openroad -no_init -exit scripts/clock_image.tcl

source scripts/clock_tree.tcl
load_views $::env(CHECK_DB) slow
read_sdc constraints/func.sdc
set block [ord::get_db_block]

set keep {}
foreach net [tree_nets] {
  if {![is_leaf $net]} {
    dict set keep $net 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  } elseif {![dict exists $keep $net] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  odb::dbInst_destroy $inst
}
write_def $::env(IMAGE_DEF)
