source [file join [file dirname [info script]] .. measure_common.tcl]

set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  fail "CORNER must be SS, TT or FF, not '$corner'"
  finish timing_model
}
set_thread_count 1
suppress_message STA 1212
read_corner_libraries $corner
read_design

set spef [require_file SPEF]
if {[catch {read_spef $spef} message]} {
  fail "read_spef $spef: $message"
  finish timing_model
}
set ::clock_tree_built 1
set sdc [require_file SDC]
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
  finish timing_model
}

# a driving cell left on the clock ports would be counted into every arc of the model
set effective $::env(EFFECTIVE_SDC)
write_sdc -no_timestamp $effective
set file [open $effective]
set drivers [regexp -all -line {^set_driving_cell} [read $file]]
close $file
if {$drivers} {
  fail "$drivers set_driving_cell commands in the model's constraints"
  finish timing_model
}

if {[catch {write_timing_model -library_name vcap_$corner -cell_name vcap $::env(LIBERTY)} message]} {
  fail "write_timing_model: $message"
}
finish timing_model
