corner,clock,parasitics,sinks,registers,macros,clock_gates,tree_cells,mux_ps,latency_min_ps,latency_mean_ps,latency_max_ps,skew_ps,gate_offset_min_ps,gate_offset_max_ps,earliest_sink,latest_sink,result
FF,core_clk,spef 6_final.spef,10812,10794,18,36,988,18.9,172.9,193.0,261.9,89.0,-58.6,-10.1,u_decode.g_component[0].g_word[0].g_entry[2].g_used.stored[16]$_DFF_P_/CLK,u_decode.g_component[2].g_word[1].g_entry[1].g_used.stored[3]$_DFF_P_/CLK,FAIL
FF,vid_clk,spef 6_final.spef,1159,1157,2,0,89,21.6,96.9,101.5,107.3,10.4,NA,NA,u_ingress.group_data[0][75]$_DFFE_PP_/CLK,u_clock_reset.u_vid_reset_sync.g_stage[0].g_preset.u_flop/CLK,PASS
FF,mem_clk,spef 6_final.spef,1802,1798,4,0,146,23.1,102.9,132.6,146.5,43.6,NA,NA,u_axi_master.u_completion_count.gray[6]$_SDFF_PP0_/CLK,u_clock_reset.u_core_closing_mem_sync.stage[0]$_DFF_P_/CLK,PASS
FF,sink_clk,spef 6_final.spef,1629,1627,2,0,133,18.1,89.6,94.3,99.6,10.0,NA,NA,u_raster.v_sync_end[11]$_SDFFE_PP0P_/CLK,u_clock_reset.u_core_closing_sink_sync.stage[1]$_DFF_P_/CLK,PASS
