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

# Parasitics of the routed wires: the flow's extraction, read back into
# the timer through a SPEF in a file of its own, which is removed after.
# Fails unless the driver of every net of the list that has a load is
# annotated, so that no slew or arrival is timed without its wire.
source flow/extract.tcl
proc annotate_wires {nets} {
  set channel [file tempfile spef /tmp/hzc_clock_check.spef]
  close $channel
  extract_block $spef {}
  file delete $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "no parasitic annotation report"
  }
  set unannotated {}
  foreach line [split $report "\n"] {
    dict set unannotated [string trim $line] 1
  }
  set missed 0
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $unannotated [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
        incr missed
      }
    }
    foreach bterm [$net getBTerms] {
      if {[dict exists $unannotated [$bterm getName]]} {
        incr missed
      }
    }
  }
  if {$missed > 0} {
    error "$missed clock net drivers have no parasitics"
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
