# structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches (DLLx1) that scan stitching places where a chain changes clock tree; they sit only on scan paths (Urtica-VCAP specification, section Scan and test)"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "bursts always start on a 16-byte beat, because descriptors carry only address[39:4], so the low four address bits are 0 (Urtica-VCAP interface specification, section Ports)"

[[allow]]
what = "constant_output"
names = ["axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "a burst has at most 16 beats, so the length field is 0 to 15 and its upper four bits are 0 (Urtica-VCAP specification, section Bursts and descriptors)"

[[allow]]
what = "unread_input"
names = ["vid_hs"]
reason = "lines are framed by vid_de alone and frames start at the rising edge of vid_vs, so vid_hs is not used (Urtica-VCAP specification, section Known weaknesses)"

# resets

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.g_stage[*].g_clear.u_flop", "u_clock_reset.u_core_reset_sync.g_stage[*].g_preset.u_flop", "u_clock_reset.u_mem_reset_sync.g_stage[*].g_clear.u_flop", "u_clock_reset.u_mem_reset_sync.g_stage[*].g_preset.u_flop"]
modes = ["func"]
stages = 3
reason = "the pin clears or presets every stage of its own three-stage reset synchronizer, which asserts the request at once and releases it on the third clock edge"

[[crossing]]
scheme = "reset"
from = ["vid_rst_n", "sink_rst_n"]
to = ["u_clock_reset.u_vid_reset_sync.g_stage[*].g_clear.u_flop", "u_clock_reset.u_vid_reset_sync.g_stage[*].g_preset.u_flop", "u_clock_reset.u_sink_reset_sync.g_stage[*].g_clear.u_flop", "u_clock_reset.u_sink_reset_sync.g_stage[*].g_preset.u_flop"]
modes = ["func"]
stages = 2
reason = "the pin clears or presets every stage of its own two-stage reset synchronizer, which asserts the request at once and releases it on the second clock edge"

# close and acknowledge

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.core_closing", "u_clock_reset.vid_closing", "u_clock_reset.mem_closing", "u_clock_reset.sink_closing"]
reason = "closing flag of a domain, a level from one flop that stays high for at least the minimum closing count, synchronized by each neighbour with two stages into vid and sink and three into core and mem"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.core_ack_vid", "u_clock_reset.core_ack_mem", "u_clock_reset.core_ack_sink", "u_clock_reset.vid_ack_core", "u_clock_reset.sink_ack_core", "u_clock_reset.core_closed_in_mem"]
reason = "acknowledge of a neighbour's closing, a level from one flop (core_closed_in_mem is the output net of mem_ack_core), synchronized with the stage count of the receiving domain"

# two-clock fifo pointers

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray", "u_ingress_fifo.read_gray", "u_sink_fifo.write_gray", "u_sink_fifo.read_gray", "u_write_staging.write_gray", "u_write_staging.read_gray", "u_read_staging.write_gray", "u_read_staging.read_gray", "u_write_descriptors.write_gray", "u_write_descriptors.read_gray", "u_read_descriptors.write_gray", "u_read_descriptors.read_gray", "u_config.u_config_request.write_gray", "u_config.u_config_request.read_gray", "u_config.u_config_response.write_gray", "u_config.u_config_response.read_gray"]
reason = "Gray-coded FIFO pointer, one flop a bit that moves by one code per push or pop, synchronized bit by bit into the other side of the FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_descriptors.write_pointer[3]", "u_write_descriptors.read_pointer[3]", "u_read_descriptors.write_pointer[3]", "u_read_descriptors.read_pointer[3]"]
reason = "top bit of a Gray pointer in a flop FIFO, which equals the top bit of the binary pointer and is loaded under the same condition, so synthesis kept one flop for both"

# fifo words

[[crossing]]
scheme = "qualified"
from = ["u_write_descriptors.storage", "u_read_descriptors.storage", "u_config.u_config_request.storage", "u_config.u_config_response.storage"]
to = ["u_write_descriptors.buffer", "u_read_descriptors.buffer", "u_config.u_config_request.buffer", "u_config.u_config_response.buffer"]
reason = "the read-ahead buffer loads an entry only on issue, which needs read_empty low from the synchronized write Gray pointer. The entry is written on the edge that moves that pointer and is not rewritten until the synchronized read pointer has passed it, so it is held while it is read"

# gray counts

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_master.u_completion_count.count[7]", "u_axi_master.u_write_error_count.count[15]", "u_axi_master.u_read_error_count.count[15]"]
reason = "top bit of a Gray count, which equals the top bit of its binary count and is loaded under the same condition, so synthesis kept one flop for both"

