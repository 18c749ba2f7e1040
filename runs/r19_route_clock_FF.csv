corner,clock,parasitics,sinks,registers,macros,clock_gates,tree_cells,mux_ps,latency_min_ps,latency_mean_ps,latency_max_ps,skew_ps,gate_offset_min_ps,gate_offset_max_ps,earliest_sink,latest_sink,result
FF,core_clk,spef 6_final.spef,10800,10782,18,36,1007,19.0,152.6,193.2,255.7,103.1,-57.9,-9.7,u_reconstruct.u_line_buffer.u_bank0/clk,u_decode.g_component[0].g_word[1].g_entry[0].g_used.stored[8]$_DFF_P_/CLK,FAIL
FF,vid_clk,spef 6_final.spef,1156,1154,2,0,86,21.7,96.7,101.4,107.9,11.3,NA,NA,u_ingress_fifo.u_read_pointer_sync.stage[0][4]$_DFF_P_/CLK,u_ingress_fifo.g_storage.u_storage.u_high/wclk,PASS
FF,mem_clk,spef 6_final.spef,1827,1823,4,0,150,22.0,108.9,116.5,131.4,22.5,NA,NA,u_read_descriptors.u_write_pointer_sync.stage[2][3]$_DFF_P_/CLK,u_axi_master.u_w_skid.skid_data[100]$_DFFE_PN_/CLK,PASS
FF,sink_clk,spef 6_final.spef,1620,1618,2,0,131,18.4,91.7,96.3,102.5,10.8,NA,NA,u_raster.v_active_end[12]$_SDFFE_PP0P_/CLK,u_sink_fifo.buffer[1][62]$_DFFE_PP_/CLK,PASS
