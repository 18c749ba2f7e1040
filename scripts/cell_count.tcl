source [file join [file dirname [info script]] measure_common.tcl]

set block [read_design]

set kinds {buffer inverter flop latch clock_gate logic macro tap fill decap}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  incr count($kind)
  set area($kind) [expr {$area($kind) + [master_area $master]}]
}

set cells 0
set cell_area 0.0
foreach kind {buffer inverter flop latch clock_gate logic} {
  incr cells $count($kind)
  set cell_area [expr {$cell_area + $area($kind)}]
}
if {$cells == 0} {
  fail "no standard cells in the design"
  finish cell_count
}

puts [format "%-22s %9s %12s" "" instances "area (um2)"]
puts [format "%-22s %9d %12.1f" "standard cells" $cells $cell_area]
foreach kind {buffer inverter flop latch clock_gate logic} label {
  "  buffers" "  inverters" "  flops" "  latches" "  clock gates" "  other logic"
} {
  puts [format "%-22s %9d %12.1f" $label $count($kind) $area($kind)]
}
foreach kind {macro tap fill decap} label {macros "tap cells" "fill cells" "decap cells"} {
  puts [format "%-22s %9d %12.1f" $label $count($kind) $area($kind)]
}
puts [format "buffers and inverters %d, %.1f%% of standard cells" \
  [expr {$count(buffer) + $count(inverter)}] [expr {100.0 * ($count(buffer) + $count(inverter)) / $cells}]]

# utilization as the floorplan counts it: standard cells, taps and macros over the core
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area > 0} {
  set used [expr {$cell_area + $area(tap) + $area(macro)}]
  puts [format "utilization %.1f%% (%.1f um2 of cells, taps and macros in a core of %.1f um2)" \
    [expr {100.0 * $used / $core_area}] $used $core_area]
} else {
  puts "utilization: no core area before the floorplan"
}

finish cell_count
