source [file join [file dirname [info script]] .. measure_common.tcl]

set_thread_count 1
set block [read_design]
set dbu [$block getDbUnitsPerMicron]

# facts that the read-back checks compare against
set die [$block getDieArea]
set ports 0
foreach terminal [$block getBTerms] {
  if {[$terminal getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
set masters {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
  }
}
set facts [open $::env(FACTS) w]
puts $facts "die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]"
puts $facts "ports $ports"
puts $facts "instances [llength [$block getInsts]]"
puts $facts "masters [lsort [dict keys $masters]]"
puts $facts "macros [lsort [dict keys $macros]]"
close $facts

# abstract and netlist
if {[catch {write_abstract_lef -bloat_occupied_layers $::env(LEF)} message]} {
  fail "write_abstract_lef: $message"
}
if {[catch {write_verilog $::env(NETLIST)} message]} {
  fail "write_verilog: $message"
}

# extraction as in the flow's final report
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file [require_file RCX_RULES]} message]} {
  fail "extract_parasitics: $message"
  finish write_views
}
if {[catch {write_spef $::env(SPEF)} message]} {
  fail "write_spef: $message"
}
finish write_views
