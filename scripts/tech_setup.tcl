# Technology set-up of hzc, derived from the installed kit
# Usage: openroad -no_init -exit scripts/tech_setup.tcl (make tech)

source flow/config.tcl
set tech_dir $build_dir/tech
if {[info exists ::env(TECH_DIR)]} {
  set tech_dir $::env(TECH_DIR)
}

# variation and aging
# Late cell delays carry 6% end-of-life aging on top of 5% OCV. Early
# delays get no aging credit, so hold is checked against fresh cells.
set ocv 0.05
set aging 0.06
set late_cell [expr {(1 + $ocv) * (1 + $aging)}]
set late_net [expr {1 + $ocv}]
set early_cell [expr {1 - $ocv}]
set early_net [expr {1 - $ocv}]

# typical-only views
# A view that serves both corners has no slow or fast version, so its
# cells get 10% each way in place of 5%, with the same aging when late.
set typical_ocv 0.10
set typical_late [expr {(1 + $typical_ocv) * (1 + $aging)}]
set typical_early [expr {1 - $typical_ocv}]

# transition limits (ps)
set data_limit 80
set clock_limit 50

# clock layers
set clock_layers {M5 M6}

# settings of a test case
if {[info exists ::env(TECH_SETTINGS)]} {
  source $::env(TECH_SETTINGS)
}

set errors {}
proc refuse {text} {
  lappend ::errors $text
  puts "tech_setup: $text"
}

# kit derates
# The platform's own scripts and SDCs could set derates of their own. Each
# of ours must then be at least as wide as the widest of them.
proc kit_files {dir} {
  set files [glob -nocomplain -type f -directory $dir *.sdc *.tcl]
  foreach folder [glob -nocomplain -type d -directory $dir *] {
    lappend files {*}[kit_files $folder]
  }
  return $files
}

set kit_late 1.0
set kit_early 1.0
set kit_scripts [lsort [kit_files $platform_dir]]
foreach file $kit_scripts {
  set stream [open $file]
  set number 0
  foreach line [split [read $stream] \n] {
    incr number
    if {![regexp {^\s*set_timing_derate\s} $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set factor [lsearch -inline -regexp $words {^[0-9]*\.?[0-9]+$}]
    if {$factor eq ""} {
      refuse "cannot read the kit's derate at $file:$number"
    } elseif {"-early" in $words} {
      set kit_early [expr {min($kit_early, $factor)}]
    } else {
      set kit_late [expr {max($kit_late, $factor)}]
    }
  }
  close $stream
}
puts "kit derates: late $kit_late, early $kit_early, from [llength $kit_scripts] scripts and SDCs"

foreach {name value} [list "late cell" $late_cell "late net" $late_net "typical late cell" $typical_late] {
  if {$value < $kit_late} {
    refuse "$name derate [format %.6g $value] loosens the kit, whose late derate is $kit_late"
  }
}
foreach {name value} [list "early cell" $early_cell "early net" $early_net "typical early cell" $typical_early] {
  if {$value > $kit_early} {
    refuse "$name derate [format %.6g $value] loosens the kit, whose early derate is $kit_early"
  }
}

# Aging slows every cell, so each late cell derate must stay above the
# kit's by the aging at least, whatever its OCV.
set aged_late [expr {$kit_late * (1 + $aging)}]
foreach {name value} [list "late cell" $late_cell "typical late cell" $typical_late] {
  if {$value < $aged_late - 1e-9} {
    refuse "$name derate [format %.6g $value] drops the aging, as it is below the kit's $kit_late times [expr {1 + $aging}]"
  }
}

# Liberty views
# Every view read at the slow, fast and typical corners. The typical set is
# the slow one with TT files, as the hand-off views read it.
set typical_libs [string map {_SS_ _TT_} $libs(slow)]
set views [lsort -unique [concat $libs(slow) $libs(fast) $typical_libs]]
set typical_views {}
foreach view $libs(slow) {
  if {$view in $libs(fast)} {
    lappend typical_views $view
  }
}

# kit transition limits
# The kit gives clock and data pins the same kind of limit, so both of ours
# are held to the smallest limit of any pin in any view. Units differ from
# view to view (ps for the cells, ns for the SRAMs).
set kit_limit ""
set typical_cells {}
foreach view $views {
  set stream [open $view rb]
  if {[string match *.gz $view]} {
    zlib push gunzip $stream
  }
  set text [read $stream]
  close $stream

  if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
    refuse "no time unit of 1 ps or 1 ns in $view"
    continue
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  set at 0
  set count 0
  while {[set at [string first max_transition $text $at]] >= 0} {
    if {[regexp -start $at {\Amax_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
      set limit [expr {$value * $scale}]
      incr count
      if {$kit_limit eq "" || $limit < $kit_limit} {
        set kit_limit $limit
        set kit_limit_view [file tail $view]
      }
    }
    incr at [string length max_transition]
  }
  if {$count == 0} {
    refuse "no transition limit in $view"
  }

  if {$view in $typical_views} {
    foreach {match cell} [regexp -all -inline {\mcell\s*\(\s*"?(\w+)"?\s*\)} $text] {
      lappend typical_cells $cell
    }
  }
}
puts "typical-only views: $typical_cells"

if {$kit_limit ne ""} {
  set kit_limit [format %g $kit_limit]
  puts "kit transition limit: $kit_limit ps ($kit_limit_view), [llength $views] views"
  foreach {name value} [list data $data_limit clock $clock_limit] {
    if {$value > $kit_limit} {
      refuse "$name transition limit $value ps loosens the kit, whose smallest limit is $kit_limit ps ($kit_limit_view)"
    }
  }
}
if {[llength $typical_cells] == 0} {
  refuse "no view serves both corners, yet the SRAM views are typical only"
}

# routing layers
# The signal range must be routing layers of the technology LEF, and the
# clock layers must lie inside it.
read_lef $tech_lef
set tech [ord::get_db_tech]
proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    refuse "the kit has no routing layer $name"
    return 0
  }
  return [$layer getRoutingLevel]
}
lassign [lmap name $signal_layers {routing_level $name}] lowest highest
foreach name $clock_layers {
  set level [routing_level $name]
  if {$level > 0 && ($level < $lowest || $level > $highest)} {
    refuse "clock layer $name lies outside the signal range [join $signal_layers { to }]"
  }
}

if {[llength $errors]} {
  puts "tech_setup: [llength $errors] settings refused, nothing written"
  exit 1
}

# timing set-up for the mode SDCs
file mkdir $tech_dir
set header "# Generated by scripts/tech_setup.tcl through make tech. Do not edit."
set stream [open $tech_dir/tech.sdc w]
puts $stream $header
puts $stream "# ps"
puts $stream ""
puts $stream "# cells and wires"
puts $stream "set_timing_derate -early -cell_delay [format %.6g $early_cell]"
puts $stream "set_timing_derate -early -net_delay [format %.6g $early_net]"
puts $stream "set_timing_derate -late -cell_delay [format %.6g $late_cell]"
puts $stream "set_timing_derate -late -net_delay [format %.6g $late_net]"
puts $stream ""
puts $stream "# typical-only views"
foreach cell $typical_cells {
  puts $stream "set_timing_derate -early -cell_delay [format %.6g $typical_early] \[get_lib_cells */$cell\]"
  puts $stream "set_timing_derate -late -cell_delay [format %.6g $typical_late] \[get_lib_cells */$cell\]"
}
puts $stream ""
puts $stream "# transition limits"
puts $stream "set_max_transition [format %g $data_limit] \[current_design\]"
puts $stream "set_max_transition -clock_path [format %g $clock_limit] \[all_clocks\]"
close $stream

# clock layers for the flow stages
# The global router applies the clock range only to clock nets that drive
# no register, so leaf nets keep the signal range. The kit estimates every
# clock wire at 51 ohm/um, a blend over all layers, and the tree builder
# and the resizer size non-leaf clock nets with it, so the estimate is
# taken from the two clock layers instead.
set stream [open $tech_dir/tech_flow.tcl w]
puts $stream $header
puts $stream "set_routing_layers -clock [join $clock_layers -]"
puts $stream "set_wire_rc -clock -layers {$clock_layers}"
close $stream

puts "tech_setup: wrote $tech_dir/tech.sdc and $tech_dir/tech_flow.tcl"
