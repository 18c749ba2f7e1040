# times in ps, capacitances in fF
# test_mode and scan_en stay free here, so that one run repairs the functional paths and the shift paths

# clocks
create_clock -name core_clk -period 841.75 [get_ports core_clk]
create_clock -name vid_clk -period 3367 [get_ports vid_clk]
create_clock -name mem_clk -period 1000 [get_ports mem_clk]
create_clock -name sink_clk -period 10000 [get_ports sink_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk mem_clk}]
set_clock_uncertainty -setup 101 [get_clocks vid_clk]
set_clock_uncertainty -setup 300 [get_clocks {sink_clk test_clk}]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_clk and a functional clock reach the same registers only through one of the four clock
# multiplexers, whose select is the static test_mode, so they never time against each other
set_clock_groups -logically_exclusive -group [get_clocks test_clk] -group [get_clocks {core_clk vid_clk mem_clk sink_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have one typical view only, so their delays get 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64 */fakeregfile_128x64}]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ingress, vid_clk
set vid_inputs [get_ports {vid_pix[*] vid_de vid_hs vid_vs vid_pkt_vld vid_pkt_sop vid_pkt_dat[*]}]
set_input_delay {*}[at_mean_arrival vid_clk] -max 1500 $vid_inputs
set_input_delay {*}[at_mean_arrival vid_clk] -min 0 $vid_inputs

# axi4 master, mem_clk
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}[at_mean_arrival mem_clk] -max 450 $axi_inputs
set_input_delay {*}[at_mean_arrival mem_clk] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival mem_clk] -max 500 $axi_outputs
set_output_delay {*}[at_mean_arrival mem_clk] -min 0 $axi_outputs

# sink and configuration, sink_clk
set sink_inputs [get_ports -filter "direction == input" cfg_*]
set sink_outputs [get_ports -filter "direction == output" {snk_* cfg_*}]
set_input_delay {*}[at_mean_arrival sink_clk] -max 4000 $sink_inputs
set_input_delay {*}[at_mean_arrival sink_clk] -min 0 $sink_inputs
set_output_delay {*}[at_mean_arrival sink_clk] -max 4000 $sink_outputs
set_output_delay {*}[at_mean_arrival sink_clk] -min 0 $sink_outputs

# scan, test_clk
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}[at_mean_arrival test_clk] -max 3000 $scan_inputs
set_input_delay {*}[at_mean_arrival test_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival test_clk] -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival test_clk] -min 0 [get_ports {scan_out[*]}]

# shift times every other port against test_clk too, so the same bounds are added here and shift gets
# hold repair at those ports
set shift_inputs [concat $vid_inputs $axi_inputs $sink_inputs]
set shift_outputs [concat $axi_outputs $sink_outputs]
set_input_delay {*}[at_mean_arrival test_clk] -max 3000 -add_delay $shift_inputs
set_input_delay {*}[at_mean_arrival test_clk] -min 0 -add_delay $shift_inputs
set_output_delay {*}[at_mean_arrival test_clk] -max 3000 -add_delay $shift_outputs
set_output_delay {*}[at_mean_arrival test_clk] -min 0 -add_delay $shift_outputs
# test_mode is static in both modes, where case analysis holds it; here it only selects clocks and reset bypasses
set_false_path -from [get_ports test_mode]

# reset pins
# each reset pin drives only the asynchronous set of its own reset synchronizer (and through it the port gating),
# so the assertion is bounded by one period of that domain and release is retimed by the synchronizer itself
set_max_delay 841.75 -from [get_ports core_rst_n]
set_max_delay 3367 -from [get_ports vid_rst_n]
set_max_delay 1000 -from [get_ports mem_rst_n]
set_max_delay 10000 -from [get_ports sink_rst_n]
# the synchronizer's first stage resolves a release that lands in its removal window
set_false_path -hold -from [get_ports {core_rst_n vid_rst_n mem_rst_n sink_rst_n}]

# clock domain crossings
# every path between two of the four asynchronous clocks ends in a synchronizer or in data held stable
# under a synchronized pointer or request, so each is bounded by the core_clk period and has no hold check
set_max_delay 841.75 -ignore_clock_latency -from [get_clocks vid_clk] -to [get_clocks core_clk]
set_max_delay 841.75 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vid_clk]
set_max_delay 841.75 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks core_clk]
set_max_delay 841.75 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_max_delay 841.75 -ignore_clock_latency -from [get_clocks sink_clk] -to [get_clocks core_clk]
set_max_delay 841.75 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sink_clk]
set_false_path -hold -from [get_clocks vid_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vid_clk]
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks sink_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sink_clk]

# scan data pins
# a functional clock reaches SI only in capture, where scan_en is 0 and SI is not read, so those paths
# keep the crossings' bound and have no hold check; test_clk keeps both checks, so shift is repaired for hold
set functional_clocks [get_clocks {core_clk vid_clk mem_clk sink_clk}]
set scan_data_pins [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data_pins]} {
  set_max_delay 841.75 -ignore_clock_latency -from $functional_clocks -to $scan_data_pins
  set_false_path -hold -from $functional_clocks -to $scan_data_pins
}
