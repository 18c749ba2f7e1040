# times in ps, capacitances in fF

# clocks
create_clock -name core_clk -period 841.75 [get_ports core_clk]
create_clock -name vid_clk -period 3367 [get_ports vid_clk]
create_clock -name mem_clk -period 1000 [get_ports mem_clk]
create_clock -name sink_clk -period 10000 [get_ports sink_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk mem_clk}]
set_clock_uncertainty -setup 101 [get_clocks vid_clk]
set_clock_uncertainty -setup 300 [get_clocks sink_clk]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode: the clock multiplexers pass the functional clocks and every scan flop takes D
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the tester holds the scan inputs in functional mode, and with scan_en at 0 no scan data pin is read
set_case_analysis 0 [get_ports {scan_in[*]}]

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
# with scan_en held at 0 no scan flop takes SI, so the chain hops carry nothing in this mode; a hop
# between domains (through its lockup latch) is a crossing, so every path to SI keeps the crossings'
# bound and has no hold check; shift times these paths on test_clk.
# the hold exception inside one clock rests on every SE being 0 under the case analysis above and on
# each scan flop's next state ignoring SI while SE is 0; scripts/scan_enable_proof.tcl proves both on the
# database (make scan_enable_proof)
set scan_data_pins [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data_pins]} {
  set_max_delay 841.75 -ignore_clock_latency -to $scan_data_pins
  set_false_path -hold -to $scan_data_pins
}
