set platform $::env(UNIT_PLATFORM)
set module $::env(UNIT_MODULE)
set period $::env(UNIT_PERIOD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach lib $::env(UNIT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(UNIT_NETLIST)
link_design $module

set clock_ports [get_ports -quiet {*clk* *clock*}]
if { [llength $clock_ports] == 0 } {
  puts "no clock port on $module"
  exit 1
}
create_clock -name core_clk -period $period $clock_ports
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_load 4 [all_outputs]

# rough placement, so that high-fanout nets get buffers and wires a length
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5 -random
global_placement -density 0.6 -skip_io
source $platform/setRC.tcl
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
estimate_parasitics -placement

puts "registers: [llength [all_registers -edge_triggered]]  instances: [llength [get_cells *]]"
puts ""
puts "worst core_clk register-to-register paths at SS (period $period ps, 25 ps uncertainty, 5% late derate, rough placement)"
set from [all_registers -clock_pins]
set to [all_registers -data_pins]
report_checks -path_delay max -from $from -to $to -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -from $from -to $to -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_wns -digits 1
report_tns -digits 1
