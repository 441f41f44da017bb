# Worst paths into and out of the SRAMs, one corner per session
#
# The SRAM model has one typical timing view, so these slacks are estimates. The session reads
# sign-off's extracted parasitics of the same corner, so the block's worst slack printed first
# can be compared with sign-off's.

source $::env(SRAM_VARS)
set corner $::env(SRAM_CORNER)

set libraries [expr {$corner eq "SS" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(SRAM_ODB)
read_spef $::env(SRAM_SPEF_DIR)/$corner.spef

set ::clock_tree_built 1
read_sdc constraints/menkib_srt_func.sdc
set_propagated_clock [all_clocks]

# Whole block
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  puts "block $corner [expr {$delay eq "max" ? "setup" : "hold"}] [format %.1f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
}

# SRAM pins
set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {[llength $srams] != 16} {
  error "found [llength $srams] SRAMs, expected 16"
}
set inputs [get_pins -of_objects $srams -filter "direction == input"]
set outputs [get_pins -of_objects $srams -filter "direction == output"]

foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach side {into from} {
    if {$side eq "into"} {
      set path [find_timing_paths -path_delay $delay -to $inputs]
    } else {
      set path [find_timing_paths -path_delay $delay -through $outputs]
    }
    if {[llength $path] != 1} {
      error "no $check path $side an SRAM"
    }
    puts "sram $corner $check $side [format %.1f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
  }
  report_checks -path_delay $delay -to $inputs -fields {slew cap} -digits 1
}
