corner,clock,parasitics,sinks,registers,macros,clock_gates,tree_cells,mux_ps,latency_min_ps,latency_mean_ps,latency_max_ps,skew_ps,gate_offset_min_ps,gate_offset_max_ps,earliest_sink,latest_sink,result
TT,core_clk,spef 6_final.spef,10812,10794,18,36,988,24.0,204.2,227.7,298.8,94.6,-70.1,-11.5,u_decode.g_component[1].g_word[0].g_entry[2].g_used.stored[24]$_DFF_P_/CLK,u_decode.g_component[2].g_word[1].g_entry[1].g_used.stored[3]$_DFF_P_/CLK,FAIL
TT,vid_clk,spef 6_final.spef,1159,1157,2,0,89,28.5,118.8,123.6,129.8,11.1,NA,NA,u_ingress.group_data[0][75]$_DFFE_PP_/CLK,u_clock_reset.u_vid_reset_sync.g_stage[0].g_preset.u_flop/CLK,PASS
TT,mem_clk,spef 6_final.spef,1802,1798,4,0,146,30.7,125.6,159.6,172.0,46.4,NA,NA,u_axi_master.u_completion_count.gray[6]$_SDFF_PP0_/CLK,u_write_staging.g_storage.u_storage.u_high/rclk,PASS
TT,sink_clk,spef 6_final.spef,1629,1627,2,0,133,23.1,109.3,114.4,120.1,10.7,NA,NA,u_raster.v_last[3]$_SDFFE_PP0P_/CLK,u_clock_reset.u_core_closing_sink_sync.stage[1]$_DFF_P_/CLK,PASS
