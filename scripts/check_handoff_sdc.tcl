# Hand-off SDC of one mode and corner against sign-off's slacks, in bare sta
#   MODE=func CORNER=slow [STAGE_DIR=build/hzc] [SIGNOFF_DIR=build/signoff_full] \
#     [HANDOFF_SDC=...] sta -no_splash -exit scripts/check_handoff_sdc.tcl
# It reads only the hand-off netlist, SPEF and SDC and the kit's Liberty,
# and exits 1 when a slack is more than 1 ps from sign-off's.

set tolerance_ps 1.0

proc fail {message} {
  puts "check_handoff_sdc: FAIL $message"
  exit 1
}

if {[catch {
  source flow/config.tcl
  if {[info exists ::env(STAGE_DIR)]} {
    set build_dir $::env(STAGE_DIR)
  }
  set handoff_dir $build_dir/handoff
  set signoff_dir build/signoff_full
  if {[info exists ::env(SIGNOFF_DIR)]} {
    set signoff_dir $::env(SIGNOFF_DIR)
  }
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set sdc $handoff_dir/${mode}_$corner.sdc
  if {[info exists ::env(HANDOFF_SDC)]} {
    set sdc $::env(HANDOFF_SDC)
  }
} message]} {
  fail "settings: $message"
}

# sign-off's figures
# The worst slacks come from the report, and the worst path to every
# endpoint from the timing step's own table, where a port path is the one
# whose start or end is a port.
set report $signoff_dir/report.json
set table $signoff_dir/timing/$mode/$tag/sta.tsv
foreach file [list $report $table] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set stream [open $report]
set text [read $stream]
close $stream
set expected {}
foreach {check side} {setup max hold min} {
  if {![regexp "\"${check}_slack_${mode}_${tag}_ns\":\\s*(-?\[0-9.eE+-\]+)" $text -> figure]} {
    fail "$report has no ${check}_slack_${mode}_${tag}_ns"
  }
  dict set expected $side [expr {$figure * 1000.0}]
}

set stream [open $table]
set signoff_paths {max {} min {}}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack"} {
    lassign $fields - side role is_port slack end start
    dict lappend signoff_paths $side [list $end $start [expr {$slack * 1000.0}]]
  }
}
close $stream
foreach side {max min} {
  if {[llength [dict get $signoff_paths $side]] == 0} {
    fail "$table holds no $side slack"
  }
}

# nothing outside the hand-off
# The SDC may read only tech.sdc from its own folder, and nothing of the
# sign-off command, which an integrator's timer does not have.
if {![file readable $sdc]} {
  fail "$sdc is missing"
}
set stream [open $sdc]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  set beside {[file join [file dirname [info script]] tech.sdc]}
  if {[regexp {^\s*(source|read_sdc|include)\s+(.*?)\s*$} $line -> command argument] && $argument ne $beside} {
    fail "$sdc:$number reads $argument"
  }
  if {[regexp {/opt/|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
    fail "$sdc:$number names the clock arrival procedures of sign-off: $line"
  }
}
close $stream

# hand-off views
if {[catch {
  sta::set_thread_count $threads
  foreach lib [string map [list _SS_ _${tag}_] $libs(slow)] {
    read_liberty $lib
  }
  read_verilog $handoff_dir/hzc.v
  link_design $design
  read_spef $handoff_dir/hzc.spef
  read_sdc $sdc
} message]} {
  fail "hand-off views not read: $message"
}
puts "check_handoff_sdc: $mode $corner, $sdc"

# Sign-off also times recovery, removal and clock gating checks.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# port paths by port and side
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] 1
}

proc port_slacks {paths} {
  set worst {}
  foreach path $paths {
    lassign $path end start slack
    foreach pin [list $start $end] {
      if {[dict exists $::ports $pin]
          && (![dict exists $worst $pin] || $slack < [dict get $worst $pin])} {
        dict set worst $pin $slack
      }
    }
  }
  return $worst
}

set handoff_paths {max {} min {}}
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    dict lappend handoff_paths $side [list [get_full_name [$path_end pin]] \
      [get_full_name [get_property $path_end startpoint]] [sta::time_sta_ui [$path_end slack]]]
  }
}

# comparison
set failures 0
proc ps {value {sign ""}} {
  if {$value eq ""} {
    return none
  }
  format %${sign}.3f $value
}

proc row {check signoff handoff difference note} {
  set ok [expr {$difference ne "" && abs($difference) <= $::tolerance_ps}]
  puts [format "%-6s %-7s %-11s %10s %10s %10s  %-4s %s" $::mode $::tag $check \
    [ps $signoff] [ps $handoff] [ps $difference +] [expr {$ok ? "pass" : "FAIL"}] $note]
  if {!$ok} {
    incr ::failures
  }
}

puts [format "%-6s %-7s %-11s %10s %10s %10s" mode corner check sign-off hand-off difference]
foreach {check side} {setup max hold min} {
  set signoff [dict get $expected $side]
  set handoff [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  row $check $signoff $handoff [expr {$handoff - $signoff}] "worst, ps"
}

foreach {check side} {setup max hold min} {
  set signoff [port_slacks [dict get $signoff_paths $side]]
  set handoff [port_slacks [dict get $handoff_paths $side]]
  set largest 0.0
  set worst_port ""
  set missing {}
  foreach port [lsort -unique [concat [dict keys $signoff] [dict keys $handoff]]] {
    if {![dict exists $signoff $port] || ![dict exists $handoff $port]} {
      lappend missing $port
      continue
    }
    set difference [expr {[dict get $handoff $port] - [dict get $signoff $port]}]
    if {abs($difference) >= abs($largest)} {
      set largest $difference
      set worst_port $port
    }
  }
  set signoff_worst [tcl::mathfunc::min {*}[dict values $signoff]]
  set handoff_worst [tcl::mathfunc::min {*}[dict values $handoff]]
  set note "[dict size $signoff] ports, largest difference at $worst_port"
  if {[llength $missing] > 0} {
    row "port $check" $signoff_worst $handoff_worst "" "[llength $missing] ports on one side only: [lrange $missing 0 3]"
  } else {
    row "port $check" $signoff_worst $handoff_worst $largest $note
  }
}

if {$failures > 0} {
  puts "check_handoff_sdc: $mode $corner, $failures failed"
  exit 1
}
puts "check_handoff_sdc: $mode $corner, all passed"
