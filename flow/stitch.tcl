# Scan chains by location: seven on clk_core, one on clk_reg

set block [ord::get_db_block]

# clock port of a flop, traced back through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

set flops(clk_core) {}
set flops(clk_reg) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![info exists flops($port)]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  lappend flops($port) [list $inst $x $y]
}

# Folds a chain into a U: east along its southern half and back west along
# its northern half, so both ends sit at the west edge with the scan pins.
proc fold {entries} {
  set middle [lindex [lsort -integer -index 2 $entries] [expr {[llength $entries] / 2}] 2]
  set south {}
  set north {}
  foreach entry $entries {
    if {[lindex $entry 2] < $middle} {
      lappend south $entry
    } else {
      lappend north $entry
    }
  }
  set ordered {}
  foreach entry [concat [lsort -integer -index 1 $south] [lsort -integer -decreasing -index 1 $north]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# clk_core flops in seven bands of equal count, south to north
set core_order [lsort -integer -index 2 $flops(clk_core)]
set size [expr {int(ceil([llength $core_order] / double($scan_chains_core)))}]
set chains {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  lappend chains [fold [lrange $core_order [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
}
lappend chains [fold $flops(clk_reg)]

# stitch
# A chain never ends on a synchronizer's first stage, because its scan-out
# path would then start at a flop that samples another domain.
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "chain flops inversions first last"
set chain 0
foreach members $chains {
  set last [llength $members]
  while {[string match $sync_first_stage [[lindex $members [incr last -1]] getName]]} {}
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_[$flop getName]"]
      [$flop findITerm QN] connect $net
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net

  # the tie-low driver and its buffer that held the port in the RTL
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $next
  }

  set parity [expr {[llength $members] % 2 ? "odd" : "even"}]
  puts $report "$chain [llength $members] $parity [[lindex $members 0] getName] [[lindex $members end] getName]"
  incr chain
}
close $report
