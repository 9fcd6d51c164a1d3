# L-shaped die, rows, macros and taps

source flow/setup.tcl
read_verilog $build_dir/1_synth.v
link_design $design

# outline
# The die and the core are both six-point polygons, so the notch gets no
# rows, and the grid and the placer see the L itself.
proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set core_west $core_margin
set core_south $core_margin
set core_east [expr {$core_margin + [snap_down [expr {$die_width - 2 * $core_margin}] $site_width]}]
set core_north [expr {$core_margin + [snap_down [expr {$die_height - 2 * $core_margin}] $row_height]}]
set core_notch_x [expr {$core_margin + [snap_down [expr {$notch_x - 2 * $core_margin}] $site_width]}]
set core_notch_y [expr {$core_margin + [snap_down [expr {$notch_y - 2 * $core_margin}] $row_height]}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $core_west $core_south $core_east $core_south $core_east $core_notch_y \
                $core_notch_x $core_notch_y $core_notch_x $core_north $core_west $core_north]
source $platform_dir/openRoad/make_tracks.tcl

# macros by master
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}

# level-0 banks
# One row under the north edge, from the west edge: MY, R0, MY, R0. Each
# pair faces across a channel that holds its lanes, and the middle two
# banks meet back to back. place_macro puts a macro's y on a 48 nm grid,
# so we round down to stay inside the core.
lassign [macro_size fakeram_256x128] bank_width bank_height
set banks [instances_of fakeram_256x128]
set y [snap_down [expr {$core_north - $bank_height}] 0.048]
set second_pair [expr {$core_west + 2 * $bank_width + $channel_width}]
set positions [list $core_west [expr {$core_west + $bank_width + $channel_width}] \
  $second_pair [expr {$second_pair + $bank_width + $channel_width}]]
foreach bank $banks orient {MY R0 MY R0} x $positions {
  place_macro -macro_name $bank -location [list $x $y] -orientation $orient
}
set strip_west [expr {[lindex $positions end] + $bank_width}]

# level-1 macro
# Under the notch at the inner corner, pins west toward the bank row.
lassign [macro_size fakeram7_256x32] level1_width level1_height
foreach level1 [instances_of fakeram7_256x32] {
  set y [snap_down [expr {$core_notch_y - $level1_height}] 0.048]
  place_macro -macro_name $level1 -location [list $core_notch_x $y] -orientation R0
}

# survivor banks
# Two facing pairs on the south edge, one in each arm. The west pair leaves
# two channels' width for the register block, the east pair ends on the
# east edge.
lassign [macro_size fakeram_256x64] survivor_width survivor_height
set survivors [instances_of fakeram_256x64]
set west_pair [expr {$core_west + 2 * $channel_width}]
set east_pair [expr {$core_east - 2 * $survivor_width - $channel_width}]
set positions [list $west_pair [expr {$west_pair + $survivor_width + $channel_width}] \
  $east_pair [expr {$east_pair + $survivor_width + $channel_width}]]
foreach survivor $survivors orient {MY R0 MY R0} x $positions {
  place_macro -macro_name $survivor -location [list $x $core_south] -orientation $orient
}

foreach name [concat $banks [instances_of fakeram7_256x32] $survivors] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

puts [format "core polygon west %.3f south %.3f east %.3f north %.3f notch %.3f %.3f" \
  $core_west $core_south $core_east $core_north $core_notch_x $core_notch_y]
puts [format "input strip %.3f um from the bank row to the notch" [expr {$core_notch_x - $strip_west}]]
write_db $build_dir/2_1_floorplan.odb
