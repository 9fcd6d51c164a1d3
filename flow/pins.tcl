# Pins by interface on their own edges

source flow/setup.tcl
load_stage 2_2_pdn
set block [ord::get_db_block]

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# supply straps on the pin layers, which a pin must miss
set strap_spans {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer_horizontal_edge} {
        lappend strap_spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
}

# Spreads pins evenly over one edge segment, on the layer's tracks. On the
# south edge a pin that would touch a strap moves to the next free track.
proc spread_pins {names edge fixed from to} {
  set pitch 0.048
  set offset 0.012
  set clearance [expr {0.024 + 0.024}]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    if {$edge eq "south"} {
      foreach span $::strap_spans {
        lassign $span low high
        if {$track > $low - $clearance && $track < $high + $clearance} {
          set track [expr {$offset + ceil(($high + $clearance - $offset) / $pitch) * $pitch}]
        }
      }
      place_pin -pin_name $name -layer $::pin_layer_horizontal_edge \
        -location [list $track [expr {$fixed + $::pin_depth / 2}]] \
        -pin_size [list 0.024 $::pin_depth]
    } else {
      set x [expr {$edge eq "west" ? $fixed + $::pin_depth / 2 : $fixed - $::pin_depth / 2}]
      place_pin -pin_name $name -layer $::pin_layer_vertical_edge \
        -location [list $x $track] -pin_size [list $::pin_depth 0.024]
    }
    set position [expr {$position + $step}]
  }
}

set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]

# primitive input on the notch's inner edge
spread_pins [ports_like {prim_valid prim_ready prim_data*}] notch $notch_x \
  [expr {$notch_y + 2.0}] [expr {$die_height - 2.0}]

# mask output on the south edge, between the two survivor pairs
set west_pair_east 0
set east_pair_west $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    set west [ord::dbu_to_microns [$box xMin]]
    set east [ord::dbu_to_microns [$box xMax]]
    if {$east < $notch_x && $east > $west_pair_east} {
      set west_pair_east $east
    }
    if {$west > $notch_x && $west < $east_pair_west} {
      set east_pair_west $west
    }
  }
}
spread_pins [ports_like {mask_valid mask_ready mask_tag* mask_bits*}] south 0 \
  [expr {$west_pair_east + 2.0}] [expr {$east_pair_west - 2.0}]

# register port, clocks, resets and scan on the west edge, below the bank row
set bank_row_south $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank_row_south [expr {min($bank_row_south, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
# Listed from the top down, so the core clock sits right under the bank
# row, nearest the middle of the edge.
set west_pins [ports_like {clk_core rst_core_n clk_reg rst_reg_n reg_req reg_write reg_ack
  reg_addr* reg_wdata* reg_rdata* scan_en scan_in* scan_out*}]
spread_pins [lreverse $west_pins] west 0 [expr {$core_margin + 1.0}] [expr {$bank_row_south - 1.0}]

write_db $build_dir/2_3_pins.odb
