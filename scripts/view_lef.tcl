# LEF abstract of the final block, with VIEW_ODB and VIEW_DIR in the environment

read_db $::env(VIEW_ODB)
set out $::env(VIEW_DIR)
file mkdir $out
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set macro [$block getName]
set die [$block getDieArea]

proc microns {value} {
  set text [format %.4f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return [string trimright [string trimright $text 0] .]
}

proc rect_line {indent box} {
  lassign $box x1 y1 x2 y2
  return "${indent}RECT  [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}

# Tool abstract
# We keep its header, size and signal pins, and write the supply pins and obstructions ourselves.
set raw $out/$macro.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw
set stream [open $raw]
set raw_lines [split [string trimright [read $stream] \n] \n]
close $stream
file delete $raw

# Supply pins on the top strap layer
# pdngen also marks the M8 straps as pins. Only the M9 straps are given to the chip, because the chip
# grid lands on the top layer and the M8 straps stay behind the obstruction.
set supply_layer M9
set supply_names {}
set supply_lines {}
foreach use {POWER GROUND} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne $use} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set boxes [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $boxes]]]
    if {![llength $boxes]} {
      error "supply pin [$bterm getName] has no shape on $supply_layer"
    }
    lappend supply_names [$bterm getName]
    lappend supply_lines "  PIN [$bterm getName]" "    DIRECTION INOUT ;" "    USE $use ;"
    foreach box $boxes {
      lappend supply_lines "    PORT" "      LAYER $supply_layer ;" [rect_line "        " $box] "    END"
    }
    lappend supply_lines "  END [$bterm getName]"
  }
}

# Pin access windows
# The kit has USEMINSPACING OBS OFF, so the router spaces a wire from an obstruction by the obstruction's own width.
# Each pin therefore keeps the wide-metal spacing at its own run length, and at least one routing track, clear.
# A supply window runs across the whole die along its strap, so the chip can run its own straps over ours.
set wide [expr {max([$die dx], [$die dy])}]
set windows [dict create]
foreach bterm [$block getBTerms] {
  set supply [expr {[lsearch -exact $supply_names [$bterm getName]] >= 0}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne $supply_layer} {
        continue
      }
      set length [expr {max([$box getDX], [$box getDY])}]
      set margin [expr {max([$layer getPitch], [$layer getSpacing $wide $length])}]
      set x1 [expr {max([$box xMin] - $margin, [$die xMin])}]
      set y1 [expr {max([$box yMin] - $margin, [$die yMin])}]
      set x2 [expr {min([$box xMax] + $margin, [$die xMax])}]
      set y2 [expr {min([$box yMax] + $margin, [$die yMax])}]
      if {$supply && [$layer getDirection] eq "VERTICAL"} {
        set y1 [$die yMin]
        set y2 [$die yMax]
      } elseif {$supply} {
        set x1 [$die xMin]
        set x2 [$die xMax]
      }
      dict lappend windows [$layer getName] [list $x1 $y1 $x2 $y2]
    }
  }
}

# Die less the windows, as rows of rectangles between the window edges
proc cover {die windows} {
  set ys [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend ys [lindex $window 1] [lindex $window 3]
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  for {set index 1} {$index < [llength $ys]} {incr index} {
    set bottom [lindex $ys [expr {$index - 1}]]
    set top [lindex $ys $index]
    set spans {}
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {$y1 < $top && $y2 > $bottom} {
        lappend spans [list $x1 $x2]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend rects [list $x $bottom $x1 $top]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [list $x $bottom [$die xMax] $top]
    }
  }
  return $rects
}

# Obstructions on every routing layer up to the supply pins
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set obstruction_lines {"  OBS"}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $supply_level} {
    continue
  }
  set name [$layer getName]
  set layer_windows [expr {[dict exists $windows $name] ? [dict get $windows $name] : {}}]
  lappend obstruction_lines "    LAYER $name ;"
  foreach rect [cover $die $layer_windows] {
    lappend obstruction_lines [rect_line "     " $rect]
  }
}
lappend obstruction_lines "  END"

# Tool supply pins and obstructions replaced
set lines [list "# Written by scripts/view_lef.tcl from the routed block $macro"]
set skip ""
set replaced {}
foreach line $raw_lines {
  if {$skip ne ""} {
    if {$line eq $skip} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> name] && [lsearch -exact $supply_names $name] >= 0} {
    set skip "  END $name"
    lappend replaced $name
    continue
  }
  if {$line eq "  OBS"} {
    set skip "  END"
    lappend replaced OBS
    continue
  }
  if {$line eq "END $macro"} {
    lappend lines {*}$supply_lines {*}$obstruction_lines
  }
  lappend lines $line
}
if {[lsort $replaced] ne [lsort [concat $supply_names OBS]] || $skip ne ""
    || [lsearch -exact $lines "END $macro"] < 0} {
  error "unexpected abstract from write_abstract_lef: replaced [lsort $replaced], expected [lsort [concat $supply_names OBS]]"
}

set stream [open $out/$macro.lef w]
fconfigure $stream -translation lf
puts $stream [join $lines \n]
close $stream
puts "LEF abstract written to $out/$macro.lef"
