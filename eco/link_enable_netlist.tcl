# Link-enable netlist patch on the routed block of release 1.0
# The patch is made at the smallest point: in each link unit the enable select, its held flop and one
# gate each on the acceptance net and on the rate check, and in the register block the 0x0C decode, the
# eight register flops and an OR into bits 7:0 of the read data. Every existing cell keeps its place.
# The new cells go into free sites, the new flops into the clk scan chains and onto the nearest leaf of
# the clock tree. Nets whose connections change lose their wires; the route stage routes them again.

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set out_dir $::env(ECO_OUT_DIR)
file mkdir $out_dir

# Lookup
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "ECO: no master $name"
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# The nets of a buffer and inverter tree below a root, each with its polarity against the root
proc tree {root} {
  set result [list [list $root 0]]
  set queue [list [list $root 0]]
  while {$queue ne {}} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set next [list $output [expr {$polarity ^ [is_inverter $inst]}]]
      lappend result $next
      lappend queue $next
    }
  }
  return $result
}

# The first gate above a net through buffers and inverters, with the polarity of the net against its output
proc source_gate {net} {
  set polarity 0
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} {
      error "ECO: [$net getName] has no driver"
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      return [list $iterm $polarity]
    }
    set polarity [expr {$polarity ^ [is_inverter $inst]}]
    set net [pin_net $inst A]
  }
}

# The tree net of the wanted polarity whose driver is nearest to a point
proc nearest {tree polarity point} {
  set best ""
  set best_distance 0
  foreach entry $tree {
    lassign $entry net net_polarity
    if {$net_polarity != $polarity} {
      continue
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      continue
    }
    set here [distance [center [$iterm getInst]] $point]
    if {$best eq "" || $here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  if {$best eq ""} {
    error "ECO: no tree net of polarity $polarity"
  }
  return $best
}

# The tree net of the wanted polarity with the fewest pins among those whose driver is within a radius
# of a point, else the nearest. A tap on a net routes the whole net again, so a small net is cheaper.
proc lightest {tree polarity point radius} {
  set best ""
  set best_pins 0
  foreach entry $tree {
    lassign $entry net net_polarity
    if {$net_polarity != $polarity} {
      continue
    }
    set iterm [driver $net]
    if {$iterm eq "" || [distance [center [$iterm getInst]] $point] > $radius} {
      continue
    }
    set pins [llength [$net getITerms]]
    if {$best eq "" || $pins < $best_pins} {
      set best $net
      set best_pins $pins
    }
  }
  if {$best eq ""} {
    return [nearest $tree $polarity $point]
  }
  return $best
}

# Edits
# Each net whose connections change is recorded, and loses its wire before the route stage.
set changed_nets [dict create]
set new_cells {}

proc touch {net} {
  dict set ::changed_nets [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "ECO: cannot create net $name"
  }
  $net setSigType SIGNAL
  touch $net
  return $net
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A new cell, with its pins given as pin net pairs and its output net created here. A net may not take
# the name of a cell, so such a net gets a suffix.
proc cell {name master_name pins output {output_pin Y}} {
  if {$output eq $name} {
    set output "${name}_out"
  }
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name"
  }
  foreach {pin net} $pins {
    attach [$inst findITerm $pin] $net
  }
  set net [new_net $output]
  attach [$inst findITerm $output_pin] $net
  lappend ::new_cells $inst
  return $net
}

# A new cell between the driver of a net and all its loads
proc insert_at_driver {net name master_name input_pin other_pins} {
  set source [driver $net]
  set raw [new_net "${name}_in"]
  attach $source $raw
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  attach [$inst findITerm $input_pin] $raw
  foreach {pin other} $other_pins {
    attach [$inst findITerm $pin] $other
  }
  attach [$inst findITerm Y] $net
  lappend ::new_cells $inst
  return $inst
}

# A new cell in front of one load pin
proc insert_at_load {iterm name master_name input_pin other_pins} {
  set net [$iterm getNet]
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  attach [$inst findITerm $input_pin] $net
  foreach {pin other} $other_pins {
    attach [$inst findITerm $pin] $other
  }
  set output [new_net "${name}_out"]
  attach [$inst findITerm Y] $output
  attach $iterm $output
  lappend ::new_cells $inst
  return $inst
}

# Signals of release 1.0
set reset_tree [tree [$block findNet core_rst]]
set sync_in [instance {u_event.sync_in$_SDFF_PN0_}]
set age_top [instance {u_event.age\[6\]$_SDFFE_PN1N_}]

# The window's first cycle is accept_sync of event control, the gate fed by sync_in and age[6].
set window_first_root ""
foreach iterm [[pin_net $sync_in QN] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [is_repeater $inst] || [string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? [$other getNet] : "NULL"}}]
  if {[pin_net $age_top QN] in $inputs} {
    set window_first_root [[$inst findITerm Y] getNet]
  }
}
if {$window_first_root eq ""} {
  error "ECO: accept_sync not found"
}
# The gate is an OR of sync_in's and age[6]'s inverted outputs and the reset, so its output is the
# inverted window_first.
set window_first_tree [lmap entry [tree $window_first_root] {list [lindex $entry 0] [expr {1 - [lindex $entry 1]}]}]

set vt_fast SL
set vt L
proc cell_name {base vt} {
  return "${base}_ASAP7_75t_$vt"
}

# Register block
set request_sync [instance {u_regs.u_request_sync.q$_DFF_P_}]
set ack_core [instance {u_regs.ack_core$_SDFFE_PN0P_}]
set we_held [instance {u_port.we_held$_DFFE_PP_}]
set reset_pins {}

# Address 0x0C from the inverted outputs of addr_held
for {set bit 0} {$bit < 8} {incr bit} {
  set address_inverted($bit) [pin_net [instance "u_port.addr_held\\\[$bit\\\]\$_DFFE_PP_"] QN]
}
set high_zero [cell link_enable_decode_high AND4x1_ASAP7_75t_$vt \
  [list A $address_inverted(7) B $address_inverted(6) C $address_inverted(5) D $address_inverted(4)] link_enable_decode_high]
set bits_3_2 [cell link_enable_decode_middle NOR2x1_ASAP7_75t_$vt \
  [list A $address_inverted(3) B $address_inverted(2)] link_enable_decode_middle]
set bits_1_0 [cell link_enable_decode_low AND2x2_ASAP7_75t_$vt \
  [list A $address_inverted(1) B $address_inverted(0)] link_enable_decode_low]
set address_match [cell link_enable_decode AND3x1_ASAP7_75t_$vt \
  [list A $high_zero B $bits_3_2 C $bits_1_0] link_enable_address]

# Access as in the register block: the synchronized request, no acknowledge yet and address 0x0C. The
# write needs no reset term, because the reset forces the next value anyway; the read does, because a
# read in reset must leave the read data alone.
set request_inverted [pin_net $request_sync QN]
set match_inverted [cell link_enable_match NAND2x1_ASAP7_75t_$vt \
  [list A [pin_net $ack_core QN] B $address_match] link_enable_match_n]
set write_enable [cell link_enable_write NOR3x2_ASAP7_75t_$vt \
  [list A $request_inverted B [pin_net $we_held QN] C $match_inverted] link_enable_write]
set write_inverted [cell link_enable_write_n OR3x2_ASAP7_75t_$vt \
  [list A $request_inverted B [pin_net $we_held QN] C $match_inverted] link_enable_write_n]
set we_true [cell link_enable_we INVx1_ASAP7_75t_$vt [list A [pin_net $we_held QN]] link_enable_we]
set read_blocked [cell link_enable_read_reset OR2x2_ASAP7_75t_$vt [list A $match_inverted] link_enable_read_reset]
set read_inverted [cell link_enable_read_n OR3x2_ASAP7_75t_$vt \
  [list A $request_inverted B $we_true C $read_blocked] link_enable_read_n]
lappend reset_pins [[$block findInst link_enable_read_reset] findITerm B]

# Register flops: reset to 1, loaded with wdata_held on a write to 0x0C. The next value is
# rst | (write ? wdata : link_enable), built from the flops' inverted outputs.
set scan_flop SDFHx1_ASAP7_75t_L
set register_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [odb::dbInst_create $block [master $scan_flop] "u_regs.link_enable\\\[$bit\\\]\$_SDFFE_PN1P_"]
  lappend new_cells $flop
  lappend register_flops $flop
  set enable_inverted($bit) [new_net "u_regs.link_enable_n\\\[$bit\\\]"]
  attach [$flop findITerm QN] $enable_inverted($bit)
}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [lindex $register_flops $bit]
  set data_inverted [pin_net [instance "u_port.wdata_held\\\[$bit\\\]\$_DFFE_PP_"] QN]
  set kept [cell "link_enable_hold_$bit" AOI22x1_ASAP7_75t_$vt \
    [list A1 $write_enable A2 $data_inverted B1 $write_inverted B2 $enable_inverted($bit)] "link_enable_hold_$bit"]
  set next [cell "link_enable_next_$bit" OR2x2_ASAP7_75t_$vt [list A $kept] "link_enable_next_$bit"]
  lappend reset_pins [[$block findInst "link_enable_next_$bit"] findITerm B]
  attach [$flop findITerm D] $next

  # Read data: an OR into bit 0 to 7, since 0x0C read 0 in release 1.0
  set capture [instance "u_regs.rdata_core\\\[$bit\\\]\$_SDFFCE_PN0P_"]
  set read_bit [cell "link_enable_read_$bit" NOR2x1_ASAP7_75t_$vt \
    [list A $read_inverted B $enable_inverted($bit)] "link_enable_read_$bit"]
  insert_at_load [$capture findITerm D] "link_enable_read_or_$bit" OR2x2_ASAP7_75t_$vt A [list B $read_bit]
}

# Link units
set link_flops {}
for {set link 0} {$link < 8} {incr link} {
  set prefix "g_link\\\[$link\\\].u_link"
  set offset_flop [instance "$prefix.window_offset\\\[0\\\]\$_DFFE_PP_"]
  set link_point [center $offset_flop]

  # window_first from the nearest net of its tree, and its inverse from a new inverter
  set first_true [lightest $window_first_tree 0 $link_point [expr {30 * $units}]]
  set first_inverted [cell "link_enable_first_n_$link" INVx1_ASAP7_75t_$vt_fast [list A $first_true] "link_enable_first_n_$link"]

  # Held enable: enabled = window_first ? link_enable : window_enable, and the flop holds it
  set flop [odb::dbInst_create $block [master $scan_flop] "$prefix.window_enable\$_DFF_P_"]
  lappend new_cells $flop
  lappend link_flops $flop
  set held_inverted [new_net "$prefix.window_enable_n"]
  attach [$flop findITerm QN] $held_inverted
  set disabled [cell "link_enable_select_$link" AO22x1_ASAP7_75t_$vt_fast \
    [list A1 $first_true A2 $enable_inverted($link) B1 $first_inverted B2 $held_inverted] "$prefix.disabled"]
  set enabled [cell "link_enable_enabled_$link" INVx1_ASAP7_75t_$vt_fast [list A $disabled] "$prefix.enabled"]
  attach [$flop findITerm D] $enabled

  # Acceptance: the gate above the bus valid register, through buffers and inverters
  set bus_flop [instance "$prefix.bus_valid\$_DFF_P_"]
  lassign [source_gate [pin_net $bus_flop D]] accept_source polarity
  set accept_gate [$accept_source getInst]
  set in_valid_inverted [pin_net [instance "$prefix.in_valid\$_SDFF_PN0_"] QN]
  set inputs [lmap iterm [$accept_gate getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}}]
  if {$in_valid_inverted ni $inputs} {
    error "ECO: link $link: [$accept_gate getName] does not take in_valid"
  }
  set accept_net [$accept_source getNet]
  if {$polarity} {
    # The gate gives the inverted accept.
    insert_at_driver $accept_net "link_enable_accept_$link" OR2x2_ASAP7_75t_$vt_fast A [list B $disabled]
  } else {
    insert_at_driver $accept_net "link_enable_accept_$link" AND2x2_ASAP7_75t_$vt_fast A [list B $enabled]
  }
  puts "ECO link $link: window_first [$first_true getName], acceptance [$accept_gate getName] [[$accept_gate getMaster] getName] (inverted $polarity)"

  # Rate check
  set rate_flop [instance "$prefix.rate_error\$_DFF_P_"]
  insert_at_load [$rate_flop findITerm D] "link_enable_rate_$link" AND2x2_ASAP7_75t_$vt A [list B $enabled]
}

# Supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

puts "ECO netlist: [llength $new_cells] new cells"

# Placement
# Each new cell starts at the mean of the cells it connects to over nets of at most six pins, and of the
# new cells it connects to, in a few rounds so that chains of new cells settle. Wide nets (reset,
# address, scan enable) would pull a cell across the die, so they count only where a cell has nothing
# else. The fill cells are taken out,
# every other cell is fixed while the new cells are legalized with a site of padding on each side for
# pin access, and the fill cells that the new cells do not overlap go back unchanged.
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set targets [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set points {}
    set wide_points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wide [expr {[llength [$net getITerms]] > 6}]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {![dict exists $is_new [$neighbour getName]]} {
          if {$wide} {
            lappend wide_points [center $neighbour]
          } else {
            lappend points [center $neighbour]
          }
        } elseif {[dict exists $targets [$neighbour getName]]} {
          lappend points [dict get $targets [$neighbour getName]]
        }
      }
    }
    if {$points eq {}} {
      set points $wide_points
    }
    if {$points eq {}} {
      if {$round == 3} {
        error "ECO: [$inst getName] connects to no placed cell"
      }
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    dict set targets [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
}

set spacers {}
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend spacers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    continue
  }
  lappend statuses [list $inst [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus FIRM
  }
}
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $new_cells {
  dpl::set_padding_inst $inst 0 0
}
check_placement
foreach entry $statuses {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

set new_boxes [lmap inst $new_cells {$inst getBBox}]
set restored 0
set removed_spacers {}
foreach entry $spacers {
  lassign $entry name master_name x y orient
  set master [master $master_name]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $new_boxes {
    if {$x < [$box xMax] && [$box xMin] < $x2 && $y < [$box yMax] && [$box yMin] < $y2} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend removed_spacers $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "ECO placement: [llength $spacers] fill cells taken out, $restored put back, [llength $removed_spacers] overlapped by new cells"

# Reset: each reset pin of a new cell from the nearest net of the reset tree
foreach iterm $reset_pins {
  set net [lightest $reset_tree 0 [center [$iterm getInst]] [expr {30 * $units}]]
  attach $iterm $net
  puts "ECO reset: [[$iterm getInst] getName] on [$net getName]"
}

# Clock: each new flop on the nearest leaf of the register tree that no clock gate drives and that
# clocks no input port register. Its wire is routed again, which moves the arrival at its sinks by a
# few picoseconds, and the port registers have the least hold margin of the block.
proc gated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return 1
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      return 1
    }
    set net [pin_net $inst A]
  }
  return 1
}
proc port_register {inst} {
  foreach pin {D SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return 1
        }
      }
      set source [driver $net]
      if {$source eq "" || ![is_repeater [$source getInst]]} {
        break
      }
      set net [pin_net [$source getInst] A]
    }
  }
  return 0
}
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_regs [$net getName]] || [gated $net]} {
    continue
  }
  set ports 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [port_register [$iterm getInst]]} {
      incr ports
    }
  }
  if {$ports == 0} {
    lappend leaves [list $net [center [[driver $net] getInst]]]
  }
}
if {$leaves eq {}} {
  error "ECO: no ungated leaf of the register clock tree"
}
set new_flops [concat $register_flops $link_flops]
foreach flop $new_flops {
  set point [center $flop]
  set best [lindex $leaves 0]
  foreach leaf $leaves {
    if {[distance [lindex $leaf 1] $point] < [distance [lindex $best 1] $point]} {
      set best $leaf
    }
  }
  attach [$flop findITerm CLK] [lindex $best 0]
  puts "ECO clock: [$flop getName] on [[lindex $best 0] getName], [expr {[distance [lindex $best 1] $point] / double($units)}] um from its driver"
}

# Scan: each new flop goes into a clk chain (0 to 14) just ahead of the nearest chain flop, and takes
# its scan enable from a small net of the scan_en buffer tree nearby
set scan_enable_tree [tree [[$block findBTerm scan_en] getNet]]
set stream [open $::env(ECO_CHAINS_IN)]
set chains [dict create]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^([0-9]+) ([0-9]+) (\S+)$} $line -> chain position name]} {
    error "ECO: unparsed chain file line: $line"
  }
  dict lappend chains $chain $name
}
close $stream
# A chain flop on the new flop's clock leaf, whose chain predecessor is on it too, is preferred, so that
# neither new scan path crosses between leaves.
foreach flop $new_flops {
  set point [center $flop]
  set leaf [pin_net $flop CLK]
  set best ""
  dict for {chain names} $chains {
    if {$chain == 15} {
      continue
    }
    set previous ""
    foreach name $names {
      set candidate $previous
      set previous $name
      if {[dict exists $is_new $name]} {
        continue
      }
      set inst [instance $name]
      set rank 2
      if {[pin_net $inst CLK] eq $leaf} {
        set rank 1
        if {$candidate ne "" && [pin_net [instance $candidate] CLK] eq $leaf} {
          set rank 0
        }
      }
      set here [distance [center $inst] $point]
      if {$best eq "" || $rank < [lindex $best 3] || ($rank == [lindex $best 3] && $here < [lindex $best 2])} {
        set best [list $chain $name $here $rank]
      }
    }
  }
  lassign $best chain next_name
  set next [instance $next_name]
  set scan_net [pin_net $next SI]
  attach [$flop findITerm SI] $scan_net
  attach [$flop findITerm SE] [lightest $scan_enable_tree 0 $point [expr {30 * $units}]]
  attach [$next findITerm SI] [pin_net $flop QN]
  set names [dict get $chains $chain]
  set index [lsearch -exact $names $next_name]
  dict set chains $chain [linsert $names $index [$flop getName]]
  puts "ECO scan: [$flop getName] into chain $chain ahead of $next_name (rank [lindex $best 3])"
}
set stream [open $out_dir/menkib_srt.scan_chains w]
puts $stream "# Generated by eco/link_enable_netlist.tcl: chain, position from scan_in, flop"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $stream "$chain $position $name"
    incr position
  }
}
close $stream

# Records for the route stage and the sign-off configuration
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: changed net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed_nets] nets to route"
write_db $out_dir/patched.odb
write_def $out_dir/patched.def
set stream [open $out_dir/changed_nets.txt w]
puts $stream [join [lsort [dict keys $changed_nets]] "\n"]
close $stream
set stream [open $out_dir/new_cells.txt w]
foreach inst $new_cells {
  puts $stream "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $stream
set stream [open $out_dir/removed_cells.txt w]
puts $stream [join [lsort $removed_spacers] "\n"]
close $stream
