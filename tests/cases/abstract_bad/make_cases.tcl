# Writes two bad abstracts from a good one, which the abstract check must
# reject: rect_only.lef blocks the whole bounding box on every layer, as
# write_abstract_lef does, and pin_moved.lef has the first primitive pin on
# the west edge, mask_bits[0] on M8 and VDD on M8.
#   tclsh tests/cases/abstract_bad/make_cases.tcl GOOD.lef FOLDER

lassign $argv good folder
file mkdir $folder
set stream [open $good]
set lines [split [read -nonewline $stream] \n]
close $stream

proc write_case {file lines} {
  set stream [open $file w]
  puts $stream [join $lines \n]
  close $stream
}

# whole box on every layer
set size {}
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [list $width $height]
  }
}
set output {}
set in_obstructions 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*RECT\s} $line]} {
    continue
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s} $line]} {
    lappend output $line "     RECT  0 0 [lindex $size 0] [lindex $size 1] ;"
    continue
  }
  lappend output $line
}
write_case $folder/rect_only.lef $output

# a pin on the wrong edge, one on the wrong layer, supply off the top layer
set output {}
set pin ""
set moved ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    if {$moved eq "" && [string match prim_* $pin]} {
      set moved $pin
    }
  } elseif {$pin eq $moved && [regexp {^(\s*)RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;} $line -> indent y0 y1]} {
    set line "${indent}RECT  0 $y0 0.5 $y1 ;"
  } elseif {$pin eq "mask_bits\[0\]" && [regexp {^\s*LAYER\s} $line]} {
    regsub {LAYER\s+\S+} $line {LAYER M8} line
  } elseif {$pin eq "VDD" && [regexp {^\s*LAYER\s+M9\s} $line]} {
    regsub {M9} $line {M8} line
  } elseif {[regexp {^\s*END\s+\S+} $line]} {
    set pin ""
  }
  lappend output $line
}
write_case $folder/pin_moved.lef $output
