# SLVT share of the placed standard cells
#
# Usage: CHECK_DB=build/hzc/final.odb openroad -no_init -exit scripts/check_vt_share.tcl
# Fill, tap and decap cells and the macros are not counted. The exit status
# is 1 when the share is over the limit or no cell is found.

source flow/config.tcl
set limit_pct 25.0
set input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/hzc/final.odb"}]
if {![file exists $input]} {
  puts "vt_share FAIL cannot run: no database '$input'"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[file extension $input] eq ".def"} {
  read_def $input
} else {
  read_db $input
}

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
    puts "vt_share FAIL cannot run: no flavor in [$master getName]"
    exit 1
  }
  dict incr counts $flavor
}
set all [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$all == 0} {
  puts "vt_share FAIL cannot run: no standard cell in '$input'"
  exit 1
}
dict for {flavor count} $counts {
  puts [format "  %-3s %6d cells %5.1f%%" $flavor $count [expr {100.0 * $count / $all}]]
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $all}]
set verdict [expr {$share <= $limit_pct ? "pass" : "FAIL"}]
puts [format "vt_share %s: %d of %d cells SLVT, %.1f%% (limit %.0f%%)" $verdict $slvt $all $share $limit_pct]
if {$verdict ne "pass"} {
  exit 1
}
