module vcap_config #(
  parameter int CW_ENTRIES = 16
) (
  input  logic        sink_clock,
  input  logic        sink_rst,
  input  logic        sink_port_block,
  input  logic        core_closing_in_sink,
  input  logic        core_clock,
  input  logic        core_rst,
  input  logic        sink_closing_in_core,

  input  logic        cfg_rx_vld,
  input  logic        cfg_rx_sop,
  input  logic [31:0] cfg_rx_dat,
  output logic        cfg_rx_rdy,
  output logic        cfg_tx_vld,
  output logic        cfg_tx_sop,
  output logic [31:0] cfg_tx_dat,
  input  logic        cfg_tx_rdy,

  // raster registers and counters, sink_clock
  output logic        raster_enable,
  output logic        hsync_high,
  output logic        vsync_high,
  output logic [12:0] h_active,
  output logic [12:0] h_front,
  output logic [12:0] h_sync,
  output logic [12:0] h_back,
  output logic [12:0] v_active,
  output logic [12:0] v_front,
  output logic [12:0] v_sync,
  output logic [12:0] v_back,
  input  logic [31:0] frames_out,
  input  logic [31:0] black_none,
  input  logic [31:0] black_oversize,
  input  logic [31:0] underruns,

  // core register bus and status, core_clock
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  output logic        capture_enable,
  output logic [31:0] frame_budget,
  input  logic [31:0] frames_captured,
  input  logic [31:0] drop_budget,
  input  logic [31:0] drop_no_page,
  input  logic [31:0] drop_staging,
  input  logic [31:0] drop_malformed,
  input  logic [8:0]  free_head,
  input  logic [8:0]  free_tail,
  input  logic [9:0]  free_count,
  input  logic [3:0]  slot_complete,
  input  logic [31:0] frames_replayed,
  input  logic [31:0] decode_errors,
  input  logic [15:0] write_error_gray,
  input  logic [15:0] read_error_gray,
  input  logic [15:0] lost_pixels_gray,
  input  logic [7:0]  pkt_overflow_gray,
  input  logic [7:0]  pkt_late_gray,
  input  logic [7:0]  pkt_malformed_gray
);

  logic        request_write_valid;
  logic        request_write_ready;
  logic [48:0] request_write_data;
  logic        request_read_valid;
  logic        request_read_ready;
  logic [48:0] request_read_data;
  logic        response_write_valid;
  logic        response_write_ready;
  logic [31:0] response_write_data;
  logic        response_read_valid;
  logic        response_read_ready;
  logic [31:0] response_read_data;
  logic        sink_side_rst;
  logic        core_side_rst;

  // each side of both FIFOs is held empty while the other domain closes
  assign sink_side_rst = sink_rst | core_closing_in_sink;
  assign core_side_rst = core_rst | sink_closing_in_core;

  vcap_config_sink u_sink (
    .clk(sink_clock),
    .rst(sink_rst),
    .port_block(sink_port_block),
    .core_closing(core_closing_in_sink),
    .cfg_rx_vld(cfg_rx_vld),
    .cfg_rx_sop(cfg_rx_sop),
    .cfg_rx_dat(cfg_rx_dat),
    .cfg_rx_rdy(cfg_rx_rdy),
    .cfg_tx_vld(cfg_tx_vld),
    .cfg_tx_sop(cfg_tx_sop),
    .cfg_tx_dat(cfg_tx_dat),
    .cfg_tx_rdy(cfg_tx_rdy),
    .request_valid(request_write_valid),
    .request_ready(request_write_ready),
    .request_data(request_write_data),
    .response_valid(response_read_valid),
    .response_ready(response_read_ready),
    .response_data(response_read_data),
    .raster_enable(raster_enable),
    .hsync_high(hsync_high),
    .vsync_high(vsync_high),
    .h_active(h_active),
    .h_front(h_front),
    .h_sync(h_sync),
    .h_back(h_back),
    .v_active(v_active),
    .v_front(v_front),
    .v_sync(v_sync),
    .v_back(v_back),
    .frames_out(frames_out),
    .black_none(black_none),
    .black_oversize(black_oversize),
    .underruns(underruns)
  );

  vcap_fifo_2c_flop #(
    .DEPTH(4),
    .WIDTH(49),
    .READ_STAGES(3),
    .WRITE_STAGES(2)
  ) u_config_request (
    .write_clock(sink_clock),
    .write_rst(sink_side_rst),
    .write_valid(request_write_valid),
    .write_ready(request_write_ready),
    .write_data(request_write_data),
    .write_level(),
    .read_clock(core_clock),
    .read_rst(core_side_rst),
    .read_valid(request_read_valid),
    .read_ready(request_read_ready),
    .read_data(request_read_data),
    .read_level()
  );

  vcap_fifo_2c_flop #(
    .DEPTH(4),
    .WIDTH(32),
    .READ_STAGES(2),
    .WRITE_STAGES(3)
  ) u_config_response (
    .write_clock(core_clock),
    .write_rst(core_side_rst),
    .write_valid(response_write_valid),
    .write_ready(response_write_ready),
    .write_data(response_write_data),
    .write_level(),
    .read_clock(sink_clock),
    .read_rst(sink_side_rst),
    .read_valid(response_read_valid),
    .read_ready(response_read_ready),
    .read_data(response_read_data),
    .read_level()
  );

  vcap_config_core #(
    .CW_ENTRIES(CW_ENTRIES)
  ) u_core (
    .clk(core_clock),
    .rst(core_rst),
    .request_valid(request_read_valid),
    .request_ready(request_read_ready),
    .request_data(request_read_data),
    .response_valid(response_write_valid),
    .response_ready(response_write_ready),
    .response_data(response_write_data),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .capture_enable(capture_enable),
    .frame_budget(frame_budget),
    .frames_captured(frames_captured),
    .drop_budget(drop_budget),
    .drop_no_page(drop_no_page),
    .drop_staging(drop_staging),
    .drop_malformed(drop_malformed),
    .free_head(free_head),
    .free_tail(free_tail),
    .free_count(free_count),
    .slot_complete(slot_complete),
    .frames_replayed(frames_replayed),
    .decode_errors(decode_errors),
    .write_error_gray(write_error_gray),
    .read_error_gray(read_error_gray),
    .lost_pixels_gray(lost_pixels_gray),
    .pkt_overflow_gray(pkt_overflow_gray),
    .pkt_late_gray(pkt_late_gray),
    .pkt_malformed_gray(pkt_malformed_gray)
  );

endmodule
