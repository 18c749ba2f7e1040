[[crossing]]
scheme = "synchroniser"
from = ["u_axi_master.u_completion_count.gray", "u_axi_master.u_write_error_count.gray", "u_axi_master.u_read_error_count.gray", "u_ingress.lost_pixels_gray", "u_ingress.pkt_overflow_gray", "u_ingress.pkt_late_gray", "u_ingress.pkt_malformed_gray"]
reason = "Gray-coded count held in its own flops and stepped by at most one per source cycle (lost pixels from a backlog), synchronized with three stages into core. A vid or mem reset clears it in one step, but only after the core has acknowledged that domain's closing flag, and its readers in core ignore the synchronized value until the flag has fallen there, at least two source cycles after the clear (the configuration unit holds its copies from one core_clk cycle before the flag arrives)"

[[crossing]]
scheme = "synchroniser"
from = ["u_raster.u_frame_start_count.gray", "u_raster.u_frame_start_count.count[3]"]
to = ["u_reader.u_frame_start_sync.stage"]
reason = "output frame start count, Gray coded in its own flops and stepped once an output frame (at least 16 sink_clk cycles), synchronized with three stages into core. A sink reset clears it while the reader takes no start (sink_closing_in_core). Its top bit equals the top bit of the binary count, so synthesis kept one flop for both"
