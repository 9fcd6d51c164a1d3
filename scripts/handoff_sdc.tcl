# Hand-off SDC of one mode at one corner, with the port budgets as numbers
#   MODE=func CORNER=slow [STAGE_DIR=build/hzc] [HANDOFF_DIR=...] \
#     openroad -no_init -no_splash -exit scripts/handoff_sdc.tcl

source flow/config.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set build_dir $::env(STAGE_DIR)
}
set handoff_dir $build_dir/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir $::env(HANDOFF_DIR)
}
set mode $::env(MODE)
set corner $::env(CORNER)
set tags {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
  error "corner must be one of [dict keys $tags]"
}
set tag [dict get $tags $corner]
set source_sdc $sdc_dir/$mode.sdc
set_thread_count $threads

# routed block at this corner alone
# Sign-off times each corner in an openroad run of its own, and
# at_mean_arrival picks the register nearest the mean arrival over the
# corners loaded, so this run loads exactly one.
source $platform_dir/liberty_suppressions.tcl
foreach lib [string map [list _SS_ _${tag}_] $libs(slow)] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# mode constraints as sign-off reads them
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $tag
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# reference registers
# at_mean_arrival leaves the register that it chose for each clock in
# ::clock_arrival::chosen, keyed "clock,pin".
proc pin_arrival {pin clock side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tagged] || $tagged ne $clock} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || [tcl::mathfunc::$side $arrival $found] == $arrival} {
      set found $arrival
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no $side arrival of $clock at [get_full_name $pin]"
  }
  return $found
}

# The search runs only on demand, so a slack query fills the arrivals first.
sta::worst_slack_cmd max
set references {}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  set pin $::clock_arrival::chosen($key)
  if {[dict exists $references $clock]} {
    error "two reference registers for $clock"
  }
  dict set references $clock [list $label [pin_arrival $pin $clock min] [pin_arrival $pin $clock max]]
}
if {[dict size $references] == 0} {
  error "$source_sdc asked for no reference register"
}

# rewrite
# Each delay that counted from a reference register gets that register's
# clock arrival: added to an input delay and taken from an output delay,
# the late arrival for -max and the early one for -min. The timer reads
# the reference pin on the path's own side for outputs too, and gives such
# a path no pessimism removal, so the numbers time exactly as the pin did.
set stream [open $source_sdc]
set lines [split [read -nonewline $stream] \n]
close $stream

set clock_words {}
set output {}
set rewritten 0
foreach line $lines {
  if {[llength $output] == 0 && [regexp {^# hzc (.*) \(ps, fF\)$} $line -> title]} {
    lappend output "# hzc $title at $tag (ps, fF), resolved from $source_sdc on the routed block"
    continue
  }
  if {[regexp {^\s*source\s+/opt/signoff/} $line]} {
    lappend output \
      "# Budgets count from the register nearest the mean clock arrival at the" \
      "# $tag corner, which is a different register at each corner and arrives" \
      "# at a different time, so the hand-off has one SDC for each mode and" \
      "# corner. Each delay below is the budget plus that register's arrival" \
      "# for an input and less it for an output, the late arrival for -max and" \
      "# the early one for -min. Arrivals in ps from the clock edge:" \
      "#   clock       early     late  register"
    dict for {clock reference} $references {
      lassign $reference label early late
      lappend output [format "#   %-8s %8.3f %8.3f  %s" $clock $early $late $label]
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    if {![dict exists $references $clock]} {
      error "$source_sdc: no reference register for $clock"
    }
    dict set clock_words $name $clock
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\[[^\]]*\]|\S+)\s+(.*)$} \
         $line -> indent command name side value objects]} {
    if {![dict exists $clock_words $name]} {
      error "$source_sdc: \$$name is no reference clock: $line"
    }
    set clock [dict get $clock_words $name]
    lassign [dict get $references $clock] label early late
    set budget [expr {double([subst $value])}]
    set arrival [expr {$side eq "max" ? $late : $early}]
    if {$command eq "set_input_delay"} {
      set figure [expr {$budget + $arrival}]
    } else {
      set figure [expr {$budget - $arrival}]
    }
    lappend output [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock $side $figure $objects]
    incr rewritten
    continue
  }
  foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_arrival} {
    if {[string first $word $line] >= 0} {
      error "$source_sdc: line left with $word: $line"
    }
  }
  foreach name [dict keys $clock_words] {
    if {[regexp "\\\$$name\\M" $line]} {
      error "$source_sdc: \$$name used in a line that is not rewritten: $line"
    }
  }
  lappend output $line
}

# routed clocks
lappend output "" \
  "# routed clock tree" \
  "# The figures above hold for the propagated tree under on-chip variation," \
  "# as the block was signed off." \
  "set_propagated_clock \[all_clocks\]" \
  "set_operating_conditions -analysis_type on_chip_variation"

file mkdir $handoff_dir
set written $handoff_dir/${mode}_$corner.sdc
set stream [open $written w]
puts $stream [join $output \n]
close $stream
puts "handoff_sdc: $written, $rewritten port delays resolved"
dict for {clock reference} $references {
  lassign $reference label early late
  puts [format "handoff_sdc: %s from %s, %.3f ps early, %.3f ps late" $clock $label $early $late]
}
