# Damaged copies of the LEF abstract, one fault each, for scripts/check_lef.tcl to reject
#
# tclsh tests/cases/lef_bad.tcl menkib_srt.lef output_folder

lassign $argv good out
set stream [open $good]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
file mkdir $out

proc write_case {name lines} {
  global out
  if {$lines eq $::lines} {
    error "$name: copy is not damaged"
  }
  set stream [open $out/$name.lef w]
  fconfigure $stream -translation lf
  puts $stream [join $lines \n]
  close $stream
  puts "wrote $out/$name.lef"
}

# Index of the first line that matches pattern, from start on
proc find_line {lines pattern {start 0}} {
  for {set index $start} {$index < [llength $lines]} {incr index} {
    if {[regexp $pattern [lindex $lines $index]]} {
      return $index
    }
  }
  error "no line matches $pattern"
}

# Two neighbouring south pins swapped
set first [find_line $lines {^ +RECT } [find_line $lines {^  PIN link3_data\[5\]$}]]
set second [find_line $lines {^ +RECT } [find_line $lines {^  PIN link3_data\[6\]$}]]
set swapped [lreplace $lines $first $first [lindex $lines $second]]
set swapped [lreplace $swapped $second $second [lindex $lines $first]]
write_case swap $swapped

# M5 obstruction left out
set start [find_line $lines {^    LAYER M5 ;$} [find_line $lines {^  OBS$}]]
set end [find_line $lines {^    LAYER |^  END$} [expr {$start + 1}]]
write_case m5 [lreplace $lines $start [expr {$end - 1}]]

# First VDD strap moved down to M8
set layer [find_line $lines {^      LAYER M9 ;$} [find_line $lines {^  PIN VDD$}]]
write_case supply [lreplace $lines $layer $layer "      LAYER M8 ;"]

# Abstract cut off in the middle of the pins
write_case cut [lrange $lines 0 [expr {[llength $lines] / 2}]]
