# LEF abstract against the routed database and the pin order file
#
# openroad -exit scripts/check_lef.tcl, with CHECK_LEF, CHECK_ODB and CHECK_PIN_ORDER in the environment.

set failures 0
set shown [dict create]
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

# One failing pin per line, at most ten lines for each check
proc fail_item {name detail} {
  global failures shown
  incr failures
  dict incr shown $name
  if {[dict get $shown $name] <= 10} {
    puts "FAIL $name: $detail"
  }
}

proc to_dbu {text} {
  if {![string is double -strict $text]} {
    error "not a number: $text"
  }
  set value [expr {$text * $::dbu}]
  if {abs($value - round($value)) > 1e-6} {
    error "$text um is off the [expr {1.0 / $::dbu}] um grid"
  }
  return [expr {round($value)}]
}

proc rect_text {rect} {
  return [join [lmap value [lrange $rect 1 end] {format %.3f [expr {double($value) / $::dbu}]}]]
}

# LEF reader for the statements an abstract contains
# Anything else stops the check, because a statement it does not read could hide a fault.
proc read_lef {path} {
  global lef_size lef_units lef_pins lef_obstructions lef_header
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set lef_header [lindex $lines 0]
  set lef_size {}
  set lef_units {}
  set lef_pins [dict create]
  set lef_obstructions {}
  set section top
  set number 0
  foreach line $lines {
    incr number
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
      continue
    }
    set keyword [lindex $words 0]
    switch -- $section/$keyword {
      top/VERSION - top/BUSBITCHARS - top/DIVIDERCHAR - top/UNITS - units/END - macro/FOREIGN - macro/CLASS
        - macro/SYMMETRY - pin/SHAPE {
        if {$keyword eq "UNITS"} {
          set section units
        } elseif {$section eq "units"} {
          set section top
        }
      }
      units/DATABASE {
        set lef_units [lindex $words 2]
      }
      top/MACRO {
        set macro [lindex $words 1]
        set section macro
      }
      top/END {
        if {[lindex $words 1] ne "LIBRARY"} {
          error "line $number: unexpected END"
        }
      }
      macro/ORIGIN {
        if {[to_dbu [lindex $words 1]] != 0 || [to_dbu [lindex $words 2]] != 0} {
          error "line $number: origin is not 0 0"
        }
      }
      macro/SIZE {
        set lef_size [list [to_dbu [lindex $words 1]] [to_dbu [lindex $words 3]]]
      }
      macro/PIN {
        set pin [lindex $words 1]
        if {[dict exists $lef_pins $pin]} {
          error "line $number: pin $pin written twice"
        }
        dict set lef_pins $pin [dict create direction {} use {} shapes {}]
        set section pin
      }
      pin/DIRECTION - pin/USE {
        dict set lef_pins $pin [string tolower $keyword] [lindex $words 1]
      }
      pin/PORT {
        set section port
        set layer {}
      }
      port/LAYER - obstruction/LAYER {
        set layer [lindex $words 1]
      }
      port/RECT - obstruction/RECT {
        if {$layer eq "" || [llength $words] != 6} {
          error "line $number: cannot read $line"
        }
        set rect [list $layer {*}[lmap value [lrange $words 1 4] {to_dbu $value}]]
        if {$section eq "port"} {
          dict with lef_pins $pin {
            lappend shapes $rect
          }
        } else {
          lappend lef_obstructions $rect
        }
      }
      port/END {
        set section pin
      }
      pin/END {
        if {[lindex $words 1] ne $pin} {
          error "line $number: END [lindex $words 1] inside pin $pin"
        }
        set section macro
      }
      macro/OBS {
        set section obstruction
        set layer {}
      }
      obstruction/END {
        set section macro
      }
      macro/END {
        set section top
      }
      default {
        error "line $number: cannot read $line"
      }
    }
  }
  if {$section ne "top" || ![llength $lef_size]} {
    error "no complete MACRO"
  }
}

# Shapes of a database pin, in the die's frame
proc bterm_shapes {bterm {layer_name ""}} {
  set die [[ord::get_db_block] getDieArea]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer_name eq "" || $layer eq $layer_name} {
        lappend shapes [list $layer [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
          [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
  }
  return [lsort -unique $shapes]
}

# Parts of the die that no rectangle covers, as a total area and one example
proc uncovered {width height rects} {
  set ys [list 0 $height]
  foreach rect $rects {
    lappend ys [lindex $rect 2] [lindex $rect 4]
  }
  set ys [lsort -integer -unique $ys]
  set area 0
  set example {}
  for {set index 1} {$index < [llength $ys]} {incr index} {
    set bottom [lindex $ys [expr {$index - 1}]]
    set top [lindex $ys $index]
    if {$bottom < 0 || $top > $height} {
      continue
    }
    set spans {}
    foreach rect $rects {
      lassign $rect layer x1 y1 x2 y2
      if {$y1 < $top && $y2 > $bottom} {
        lappend spans [list $x1 $x2]
      }
    }
    set x 0
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $width $width]]] {
      lassign $span x1 x2
      set x1 [expr {min($x1, $width)}]
      if {$x1 > $x} {
        set area [expr {$area + ($x1 - $x) * ($top - $bottom)}]
        if {![llength $example]} {
          set example [list gap $x $bottom $x1 $top]
        }
      }
      set x [expr {max($x, $x2)}]
    }
  }
  return [list $area $example]
}

proc main {} {
  global lef_size lef_units lef_pins lef_obstructions lef_header

  # Routed database
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ::dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]

  read_lef $::env(CHECK_LEF)
  result [string match "# Written by scripts/view_lef.tcl *" $lef_header] header $lef_header
  result [expr {$lef_units == $::dbu}] units "DATABASE MICRONS $lef_units, database $::dbu"

  # Size
  result [expr {$lef_size eq [list $width $height]}] size \
    "LEF [rect_text [list - 0 0 {*}$lef_size]], die [rect_text [list - 0 0 $width $height]] um"

  # Pin names
  set supply_names {}
  set signal_names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supply_names [$bterm getName]
    } else {
      lappend signal_names [$bterm getName]
    }
  }
  set missing {}
  foreach name [concat $signal_names $supply_names] {
    if {![dict exists $lef_pins $name]} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name [dict keys $lef_pins] {
    if {$name ni $signal_names && $name ni $supply_names} {
      lappend extra $name
    }
  }
  result [expr {![llength $missing]}] pins/missing \
    [string trimright "[llength $missing] database pins not in the LEF [lrange $missing 0 9]"]
  result [expr {![llength $extra]}] pins/extra \
    [string trimright "[llength $extra] LEF pins not in the database [lrange $extra 0 9]"]

  # Pin order file
  set order [dict create]
  set order_edges [dict create south {} north {}]
  set stream [open $::env(CHECK_PIN_ORDER)]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6 || [lindex $line 0] ni {south north} || ![string is integer -strict [lindex $line 1]]} {
      error "$::env(CHECK_PIN_ORDER) line $number: cannot read $line"
    }
    lassign $line edge index name layer x y
    if {[dict exists $order $name]} {
      error "$::env(CHECK_PIN_ORDER) line $number: $name listed twice"
    }
    dict set order $name [list $edge $index $layer [to_dbu $x] [to_dbu $y]]
    dict lappend order_edges $edge [list $index $name]
  }
  close $stream

  # Signal pins: direction, use, shape and edge
  set edges [dict create south {} north {}]
  set layers {}
  foreach name $signal_names {
    if {![dict exists $lef_pins $name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    set pin [dict get $lef_pins $name]
    if {[dict get $pin direction] ne [$bterm getIoType] || [dict get $pin use] ne [$bterm getSigType]} {
      fail_item pins/direction "$name is [dict get $pin direction] [dict get $pin use] in the LEF,\
        [$bterm getIoType] [$bterm getSigType] in the database"
    }
    set shapes [lsort [dict get $pin shapes]]
    set expected [bterm_shapes $bterm]
    if {$shapes ne $expected} {
      fail_item pins/shape "$name is [join [lmap shape $shapes {list [lindex $shape 0] [rect_text $shape]}] ,]\
        in the LEF, [join [lmap shape $expected {list [lindex $shape 0] [rect_text $shape]}] ,] in the database"
    }
    if {[llength $shapes] != 1} {
      fail_item pins/edge "$name has [llength $shapes] shapes, one expected"
      continue
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    if {$layer ni $layers} {
      lappend layers $layer
    }
    if {$y1 == 0 && $y2 < $height} {
      set edge south
    } elseif {$y2 == $height && $y1 > 0} {
      set edge north
    } else {
      fail_item pins/edge "$name at [rect_text [lindex $shapes 0]] is on neither the south nor the north edge"
      continue
    }
    dict lappend edges $edge [list [expr {$x1 + $x2}] $name]

    if {![dict exists $order $name]} {
      fail_item pins/order "$name is not in the pin order file"
      continue
    }
    lassign [dict get $order $name] order_edge index order_layer order_x order_y
    if {$order_edge ne $edge || $order_layer ne $layer || 2 * $order_x != $x1 + $x2 || 2 * $order_y != $y1 + $y2} {
      fail_item pins/order "$name is $edge $layer centred at [rect_text [list - [expr {($x1 + $x2) / 2.0}]\
        [expr {($y1 + $y2) / 2.0}]]] in the LEF, $order_edge $order_layer at [rect_text [list - $order_x $order_y]]\
        in the pin order file"
    }
  }
  foreach name [dict keys $order] {
    if {$name ni $signal_names} {
      fail_item pins/order "$name is in the pin order file but is no signal pin of the database"
    }
  }
  foreach check {pins/direction pins/shape pins/edge pins/order} {
    if {![dict exists $::shown $check]} {
      result 1 $check "[llength $signal_names] signal pins agree"
    }
  }

  # Pin order along each edge, west to east
  foreach edge {south north} {
    set lef_order [lmap entry [lsort -integer -index 0 [dict get $edges $edge]] {lindex $entry 1}]
    set file_order [lmap entry [lsort -integer -index 0 [dict get $order_edges $edge]] {lindex $entry 1}]
    set first -1
    for {set index 0} {$index < max([llength $lef_order], [llength $file_order])} {incr index} {
      if {[lindex $lef_order $index] ne [lindex $file_order $index]} {
        set first $index
        break
      }
    }
    result [expr {$first < 0}] pins/$edge [expr {$first < 0 ? "[llength $lef_order] pins in file order from west to east" :
      "position $first from west is [lindex $lef_order $first] in the LEF, [lindex $file_order $first] in the pin order file"}]
  }

  # Supply pins
  set supply_layer M9
  foreach name $supply_names {
    if {![dict exists $lef_pins $name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    set pin [dict get $lef_pins $name]
    set shapes [lsort -unique [dict get $pin shapes]]
    set expected [bterm_shapes $bterm $supply_layer]
    set off_layer {}
    foreach shape $shapes {
      if {[lindex $shape 0] ne $supply_layer && [lindex $shape 0] ni $off_layer} {
        lappend off_layer [lindex $shape 0]
      }
    }
    result [expr {[dict get $pin use] eq [$bterm getSigType] && [dict get $pin direction] eq "INOUT"}] supply/$name/use \
      "USE [dict get $pin use] DIRECTION [dict get $pin direction], database [$bterm getSigType]"
    result [expr {![llength $off_layer] && [llength $shapes]}] supply/$name/layer \
      "[llength $shapes] shapes, [expr {[llength $off_layer] ? "some on $off_layer" : "all on $supply_layer"}]"
    set lost {}
    foreach shape $expected {
      if {$shape ni $shapes} {
        lappend lost [rect_text $shape]
      }
    }
    set added {}
    foreach shape $shapes {
      if {$shape ni $expected} {
        lappend added "[lindex $shape 0] [rect_text $shape]"
      }
    }
    set detail "[llength $expected] $supply_layer straps in the database, [llength $lost] missing from the LEF,\
      [llength $added] extra in the LEF"
    if {[llength $lost] || [llength $added]} {
      append detail ", first [lindex [concat $lost $added] 0]"
    }
    result [expr {![llength $lost] && ![llength $added]}] supply/$name/shapes $detail
  }
  foreach use {POWER GROUND} {
    set found {}
    foreach name $supply_names {
      if {[[$block findBTerm $name] getSigType] eq $use && [dict exists $lef_pins $name]} {
        lappend found $name
      }
    }
    result [expr {[llength $found] > 0}] supply/[string tolower $use] "[llength $found] $use pins ($found)"
  }

  # Pin access windows
  # A pin keeps the wide-metal spacing at its run length, and at least one track, clear. A supply window spans
  # the die along its strap.
  set wide [expr {max($width, $height)}]
  set windows [dict create]
  set window_count 0
  dict for {name pin} $lef_pins {
    foreach shape [dict get $pin shapes] {
      lassign $shape layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      set shape_length [expr {max($x2 - $x1, $y2 - $y1)}]
      set margin [expr {max([$layer getPitch], [$layer getSpacing $wide $shape_length])}]
      set window [list $layer_name [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
        [expr {$y2 + $margin}]]
      if {$name in $supply_names && [$layer getDirection] eq "VERTICAL"} {
        lset window 2 0
        lset window 4 $height
      } elseif {$name in $supply_names} {
        lset window 1 0
        lset window 3 $width
      }
      dict lappend windows $layer_name $window
      incr window_count
    }
  }

  # Obstructions: every routing layer up to the supply pins covers the die apart from the windows
  set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
  set blocked {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $supply_level} {
      continue
    }
    set name [$layer getName]
    set rects {}
    set outside {}
    foreach rect $lef_obstructions {
      lassign $rect layer_name x1 y1 x2 y2
      if {$layer_name ne $name} {
        continue
      }
      lappend rects $rect
      if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height || $x1 >= $x2 || $y1 >= $y2} {
        lappend outside $rect
      }
    }
    set layer_windows [expr {[dict exists $windows $name] ? [dict get $windows $name] : {}}]
    lassign [uncovered $width $height [concat $rects $layer_windows]] area example
    result [expr {[llength $rects] && $area == 0 && ![llength $outside]}] obstruction/$name [format \
      "%d rectangles, %d pin windows, %.4f um2 open outside the windows%s%s" [llength $rects] [llength $layer_windows] \
      [expr {double($area) / $::dbu / $::dbu}] [expr {[llength $example] ? ", first at [rect_text $example]" : ""}] \
      [expr {[llength $outside] ? ", [llength $outside] rectangles outside the die or empty" : ""}]]
    if {[llength $rects]} {
      lappend blocked $name
    }
  }

  # Pins left open: no obstruction inside a pin access window
  set crowded {}
  dict for {layer_name layer_windows} $windows {
    foreach window $layer_windows {
      lassign $window - x1 y1 x2 y2
      foreach rect $lef_obstructions {
        lassign $rect obstruction_layer ox1 oy1 ox2 oy2
        if {$obstruction_layer eq $layer_name && $ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
          lappend crowded "$layer_name [rect_text $rect]"
          break
        }
      }
    }
  }
  result [expr {![llength $crowded]}] pins/access [string trimright \
    "[llength $crowded] of $window_count pin access windows reach into an obstruction [lrange $crowded 0 0]"]

  # Summary
  set straps {}
  foreach name $supply_names {
    if {[dict exists $lef_pins $name]} {
      lappend straps "$name [llength [dict get $lef_pins $name shapes]]"
    }
  }
  puts "summary: die [rect_text [list - 0 0 $width $height]] um, [llength [dict get $edges south]] south and\
    [llength [dict get $edges north]] north signal pins on [join $layers ,],\
    supply shapes [join $straps ", "], obstructions on [join $blocked ,]"
  dict for {name count} $::shown {
    if {$count > 10} {
      puts "FAIL $name: [expr {$count - 10}] more pins not shown"
    }
  }
}

if {[catch main message]} {
  incr failures
  puts "FAIL check-lef: cannot check: $message"
}
if {$failures} {
  puts "FAIL check-lef: $failures failed"
  exit 1
}
puts "PASS check-lef: $::env(CHECK_LEF) matches the routed database and the pin order file"
