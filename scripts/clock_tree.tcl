# Loading and clock tree tracing shared by the clock checks

source flow/config.tcl

# The flow's LEFs, one corner's Liberty and a database or DEF.
proc load_views {input corner} {
  set tags {slow SS fast FF typical TT}
  if {![dict exists $tags $corner] || ![file exists $input]} {
    error "cannot load corner '$corner' of '$input'"
  }
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [string map [list _SS_ _[dict get $tags $corner]_] $::libs(slow)] {
    read_liberty $lib
  }
  if {[file extension $input] eq ".def"} {
    read_def $input
  } else {
    read_db $input
  }
}

# Every net of the clock trees, from each clock's source port through
# buffers, inverters and clock gates.
proc tree_nets {{clocks ""}} {
  if {$clocks eq ""} {
    set clocks [all_clocks]
  }
  set block [ord::get_db_block]
  set nets {}
  set queue {}
  foreach clock $clocks {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  dict keys $nets
}

proc sta_pin {iterm} {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A net is a leaf when it clocks a register or a macro directly.
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [sta_pin $iterm] is_register_clock]} {
      return 1
    }
  }
  return 0
}

# Nets of the list that have a load and no routed wire.
proc unrouted {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
