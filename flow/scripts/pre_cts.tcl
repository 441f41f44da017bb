# Clock wire model and SRAM clock pins before the tree

# Clock nets are routed on M4 to M7, the platform's clock layers. The tree is sized for M5 wires, which have
# about a third of the platform's clock resistance.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on the early tree of the clock gates, well ahead of the registers
# that they exchange data with. Their clock pins are taken off the clock net here, and post_cts.tcl hangs
# them back on the tree at the depth of those registers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 941 "[llength $::sram_clock_pins] SRAM clock pins held back from the tree"
