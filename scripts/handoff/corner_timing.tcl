source [file join [file dirname [info script]] .. measure_common.tcl]
source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF}} {
  fail "CORNER must be SS, TT or FF, not '$corner'"
  finish corner_timing
}
set_thread_count 1
suppress_message STA 1212
read_corner_libraries $corner
read_design

# parasitics before the constraints, since the port budgets follow the clock arrival
set spef [require_file SPEF]
if {[catch {read_spef $spef} message]} {
  fail "read_spef $spef: $message"
  finish corner_timing
}
set misses [annotation_misses]
if {[llength $misses]} {
  fail "[llength $misses] loaded drivers without parasitics in $spef: [lrange $misses 0 9]"
}

set ::clock_tree_built 1
set sdc [require_file SDC]
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
  finish corner_timing
}

if {[catch {slack_summary} row]} {
  fail $row
  finish corner_timing
}
set warnings [setup_warnings]
set file [open $::env(CHECK) w]
puts $file $warnings
close $file
lappend row [unconstrained_count $warnings]
set file [open $::env(ROW) w]
puts $file [list $mode $corner {*}$row]
close $file
puts "timing $mode $corner: $row"

if {[catch {write_sdc -no_timestamp $::env(SDC_OUT)} message]} {
  fail "write_sdc: $message"
}
finish corner_timing
