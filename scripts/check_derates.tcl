# Aging derates and transition limits of one mode SDC, run in sta:
#   HZC_SDC=constraints/func.sdc [HZC_NETLIST=build/hzc/synth.v] sta -no_splash -exit scripts/check_derates.tcl

set ocv 0.05
set aging 0.06
set typical_ocv 0.10
set data_limit_ps 80
set clock_limit_ps 50

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc close_to {value expected} {
  expr {abs($value - $expected) < 1e-4}
}

# design and constraints
# Anything that cannot be read ends the check as a failure.
if {![info exists ::env(HZC_SDC)]} {
  puts "FAIL  HZC_SDC names no SDC"
  exit 1
}
set sdc $::env(HZC_SDC)
set netlist build/hzc/synth.v
if {[info exists ::env(HZC_NETLIST)]} {
  set netlist $::env(HZC_NETLIST)
}
set written [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_derates.[pid].sdc]
if {[catch {
  source flow/config.tcl
  foreach lib $libs(slow) {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $design
  read_sdc $sdc
  write_sdc -digits 6 $written
} message]} {
  puts "FAIL  could not read $sdc on $netlist: $message"
  exit 1
}
puts "sdc   $sdc on $netlist"

# units
# Every number below is in ps, which holds only while a ps library is read
# first.
verdict [close_to [expr {[sta::time_ui_sta 1] * 1e12}] 1.0] "SDC time unit is 1 ps"

# derates as the timer holds them
# write_sdc gives one line per distinct factor. A line without a delay kind
# covers cell and net delays, and one without -clock or -data both paths.
set derates [dict create]
set limits {}
set file [open $written]
foreach line [split [read $file] \n] {
  if {[regexp {^set_timing_derate (.*) ([0-9.]+)( \[.*\])?$} $line -> flags factor target]} {
    set kinds [lsearch -all -inline -regexp $flags {^-(cell_delay|net_delay|cell_check)$}]
    if {$kinds eq ""} {
      set kinds {-cell_delay -net_delay}
    }
    set paths [lsearch -all -inline -regexp $flags {^-(clock|data)$}]
    if {$paths eq ""} {
      set paths {-clock -data}
    }
    set side [lsearch -inline -regexp $flags {^-(early|late)$}]
    set object global
    if {[regexp {get_lib_cells \{?([^\}\]]+)} $target -> name]} {
      set object [lindex [split $name /] end]
    } elseif {$target ne ""} {
      set object "instance [string trim $target { []}]"
    }
    foreach kind $kinds {
      foreach path $paths {
        dict set derates $object $side$kind$path $factor
      }
    }
  } elseif {[string match set_max_transition* $line]} {
    lappend limits $line
  }
}
close $file
file delete $written

# A view without its own factor takes the global one.
proc derate {object key} {
  foreach scope [list $object global] {
    if {[dict exists $::derates $scope $key]} {
      return [dict get $::derates $scope $key]
    }
  }
  return 1.0
}

proc expect_derate {object side kind expected} {
  foreach path {-clock -data} {
    set factor [derate $object $side$kind$path]
    verdict [close_to $factor $expected] \
      [format "%-16s %s %s %s %.4f (want %.4f)" $object $side $kind $path $factor $expected]
  }
}

# standard cells and wires
# Aging only slows cells, so it rides on the late side. Early delays keep
# plain OCV, which is the hold check without aging credit.
expect_derate global -late -cell_delay [expr {(1 + $ocv) * (1 + $aging)}]
expect_derate global -late -net_delay [expr {1 + $ocv}]
expect_derate global -early -cell_delay [expr {1 - $ocv}]
expect_derate global -early -net_delay [expr {1 - $ocv}]

# typical-only views
# A library read for the slow corner whose own conditions are the kit's
# typical ones (25 C) has no slow view, so its cells take the wider OCV.
set typical_cells {}
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
  set library [$libraries next]
  set conditions [$library default_operating_conditions]
  if {$conditions ne "NULL" && [close_to [$conditions temperature] 25.0]} {
    foreach cell [get_lib_cells [$library name]/*] {
      lappend typical_cells [get_name $cell]
    }
  }
}
$libraries finish
verdict [expr {[llength $typical_cells] > 0}] "typical-only views found: [lsort -unique $typical_cells]"
foreach cell [lsort -unique $typical_cells] {
  expect_derate $cell -late -cell_delay [expr {(1 + $typical_ocv) * (1 + $aging)}]
  expect_derate $cell -early -cell_delay [expr {1 - $typical_ocv}]
}

# instance derates
# The specification's derates are global and by view only.
foreach object [dict keys $derates] {
  if {[string match "instance *" $object]} {
    verdict 0 "derate on $object"
  }
}

# transition limits
set design_limit [lsearch -inline -regexp $limits {^set_max_transition [0-9.]+ \[current_design\]$}]
verdict [expr {[regexp {^set_max_transition ([0-9.]+)} $design_limit -> value] && [close_to $value $data_limit_ps]}] \
  "data transition limit on the design: [expr {$design_limit eq "" ? "none" : $design_limit}]"
set clock_limits [dict create]
foreach line $limits {
  if {[regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{?([^\}\]]+)} $line -> value names]} {
    foreach name $names {
      dict set clock_limits $name $value
    }
  }
}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set value [expr {[dict exists $clock_limits $name] ? [dict get $clock_limits $name] : "none"}]
  verdict [expr {$value ne "none" && [close_to $value $clock_limit_ps]}] \
    "clock path transition limit on $name: $value (want $clock_limit_ps)"
}
foreach line $limits {
  if {[regexp {^set_max_transition (?:-\S+ )*([0-9.]+) } $line -> value] && $value > $data_limit_ps} {
    verdict 0 "limit looser than $data_limit_ps ps: $line"
  }
}

if {$failures} {
  puts "check_derates: $failures failed in $sdc"
  exit 1
}
puts "check_derates: $sdc passes"
exit 0
