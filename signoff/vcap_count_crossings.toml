[[crossing]]
scheme = "synchroniser"
from = ["u_axi_master.u_completion_count.gray", "u_axi_master.u_write_error_count.gray", "u_axi_master.u_read_error_count.gray", "u_ingress.lost_pixels_gray", "u_ingress.pkt_overflow_gray", "u_ingress.pkt_late_gray", "u_ingress.pkt_malformed_gray"]
reason = "Gray-coded count held in its own flops and stepped by at most one per source cycle (lost pixels from a backlog), synchronized with three stages into core"

[[crossing]]
scheme = "synchroniser"
from = ["u_raster.frame_start_toggle"]
to = ["u_reader.u_frame_start_sync.stage"]
reason = "output frame start as a toggle flop in sink_clk, one change a frame, synchronized with three stages into core"
