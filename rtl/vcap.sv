module vcap #(
  parameter int CW_ENTRIES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         vid_clk,
  input  logic         vid_rst_n,
  input  logic [119:0] vid_pix,
  input  logic         vid_de,
  input  logic         vid_hs,
  input  logic         vid_vs,
  input  logic         vid_pkt_vld,
  input  logic         vid_pkt_sop,
  input  logic [31:0]  vid_pkt_dat,
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic         sink_clk,
  input  logic         sink_rst_n,
  output logic [29:0]  snk_pix,
  output logic         snk_de,
  output logic         snk_hs,
  output logic         snk_vs,
  output logic         snk_pkt_vld,
  output logic         snk_pkt_sop,
  output logic [31:0]  snk_pkt_dat,
  input  logic         cfg_rx_vld,
  input  logic         cfg_rx_sop,
  input  logic [31:0]  cfg_rx_dat,
  output logic         cfg_rx_rdy,
  output logic         cfg_tx_vld,
  output logic         cfg_tx_sop,
  output logic [31:0]  cfg_tx_dat,
  input  logic         cfg_tx_rdy,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // clocks and resets

  logic core_clock;
  logic vid_clock;
  logic mem_clock;
  logic sink_clock;
  logic core_rst;
  logic vid_rst;
  logic mem_rst;
  logic sink_rst;
  logic vid_closing_in_core;
  logic mem_closing_in_core;
  logic sink_closing_in_core;
  logic core_closing_in_vid;
  logic core_closing_in_mem;
  logic core_closing_in_sink;
  logic core_closed_in_mem;
  logic core_closing;
  logic vid_closing;
  logic mem_closing;
  logic sink_closing;
  logic mem_port_block;
  logic sink_port_block;
  logic mem_quiet_for_core;

  vcap_clock_reset u_clock_reset (
    .core_clk(core_clk),
    .vid_clk(vid_clk),
    .mem_clk(mem_clk),
    .sink_clk(sink_clk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .vid_rst_n(vid_rst_n),
    .mem_rst_n(mem_rst_n),
    .sink_rst_n(sink_rst_n),
    .mem_quiet_for_core(mem_quiet_for_core),
    .core_clock(core_clock),
    .vid_clock(vid_clock),
    .mem_clock(mem_clock),
    .sink_clock(sink_clock),
    .core_rst(core_rst),
    .vid_rst(vid_rst),
    .mem_rst(mem_rst),
    .sink_rst(sink_rst),
    .vid_closing_in_core(vid_closing_in_core),
    .mem_closing_in_core(mem_closing_in_core),
    .sink_closing_in_core(sink_closing_in_core),
    .core_closing_in_vid(core_closing_in_vid),
    .core_closing_in_mem(core_closing_in_mem),
    .core_closing_in_sink(core_closing_in_sink),
    .core_closed_in_mem(core_closed_in_mem),
    .core_closing(core_closing),
    .vid_closing(vid_closing),
    .mem_closing(mem_closing),
    .sink_closing(sink_closing),
    .mem_port_block(mem_port_block),
    .sink_port_block(sink_port_block)
  );

  // scan outputs

  for (genvar i = 0; i < 32; i++) begin : g_scan_out
    vcap_scan_out_gate u_scan_out_gate (
      .scan_en(scan_en),
      .scan_data(scan_in[i]),
      .scan_out(scan_out[i])
    );
  end

  // capture path

  logic         ingress_write_valid;
  logic         ingress_write_ready;
  logic [127:0] ingress_write_data;
  logic         ingress_read_valid;
  logic         ingress_read_ready;
  logic [127:0] ingress_read_data;
  logic [6:0]   ingress_read_level;
  logic [15:0]  lost_pixels_gray;
  logic [7:0]   pkt_overflow_gray;
  logic [7:0]   pkt_late_gray;
  logic [7:0]   pkt_malformed_gray;

  vcap_ingress u_ingress (
    .clk(vid_clock),
    .rst(vid_rst),
    .core_closing(core_closing_in_vid),
    .vid_pix(vid_pix),
    .vid_de(vid_de),
    .vid_hs(vid_hs),
    .vid_vs(vid_vs),
    .vid_pkt_vld(vid_pkt_vld),
    .vid_pkt_sop(vid_pkt_sop),
    .vid_pkt_dat(vid_pkt_dat),
    .fifo_valid(ingress_write_valid),
    .fifo_ready(ingress_write_ready),
    .fifo_data(ingress_write_data),
    .lost_pixels_gray(lost_pixels_gray),
    .pkt_overflow_gray(pkt_overflow_gray),
    .pkt_late_gray(pkt_late_gray),
    .pkt_malformed_gray(pkt_malformed_gray)
  );

  vcap_fifo_2c_ram #(
    .DEPTH_LOG2(6),
    .WIDTH(128),
    .READ_STAGES(3),
    .WRITE_STAGES(2),
    .BUFFER(2)
  ) u_ingress_fifo (
    .write_clock(vid_clock),
    .write_rst(vid_rst | vid_closing | core_closing_in_vid),
    .write_valid(ingress_write_valid),
    .write_ready(ingress_write_ready),
    .write_data(ingress_write_data),
    .write_level(),
    .read_clock(core_clock),
    .read_rst(core_rst | core_closing | vid_closing_in_core),
    .read_valid(ingress_read_valid),
    .read_ready(ingress_read_ready),
    .read_data(ingress_read_data),
    .read_level(ingress_read_level)
  );

  logic         pixel_valid;
  logic         pixel_ready;
  logic [1:0]   pixel_kind;
  logic [29:0]  pixel_data;
  logic         pixel_sol;
  logic         pixel_eol;
  logic [97:0]  pixel_packet;

  vcap_unpack u_unpack (
    .clk(core_clock),
    .rst(core_rst),
    .vid_closing(vid_closing_in_core),
    .fifo_valid(ingress_read_valid),
    .fifo_ready(ingress_read_ready),
    .fifo_data(ingress_read_data),
    .fifo_level(ingress_read_level),
    .pixel_valid(pixel_valid),
    .pixel_ready(pixel_ready),
    .pixel_kind(pixel_kind),
    .pixel_data(pixel_data),
    .pixel_sol(pixel_sol),
    .pixel_eol(pixel_eol),
    .pixel_packet(pixel_packet)
  );

  logic         residual_valid;
  logic         residual_ready;
  logic [1:0]   residual_kind;
  logic [29:0]  residual_data;
  logic         residual_sol;
  logic         residual_eol;
  logic [97:0]  residual_packet;

  vcap_predict u_predict (
    .clk(core_clock),
    .rst(core_rst),
    .pixel_valid(pixel_valid),
    .pixel_ready(pixel_ready),
    .pixel_kind(pixel_kind),
    .pixel_data(pixel_data),
    .pixel_sol(pixel_sol),
    .pixel_eol(pixel_eol),
    .pixel_packet(pixel_packet),
    .residual_valid(residual_valid),
    .residual_ready(residual_ready),
    .residual_kind(residual_kind),
    .residual_data(residual_data),
    .residual_sol(residual_sol),
    .residual_eol(residual_eol),
    .residual_packet(residual_packet)
  );

  logic         reg_write;
  logic [15:0]  reg_address;
  logic [31:0]  reg_write_data;
  logic         capture_enable;
  logic [31:0]  frame_budget;
  logic         code_valid;
  logic         code_ready;
  logic [1:0]   code_kind;
  logic         code_sol;
  logic         code_eol;
  logic [97:0]  code_packet;
  logic [65:0]  code_bits;
  logic [6:0]   code_length;
  logic [4:0]   table_word_index;
  logic [127:0] table_word;

  vcap_encode #(
    .CW_ENTRIES(CW_ENTRIES)
  ) u_encode (
    .clk(core_clock),
    .rst(core_rst),
    .scan_en(scan_en),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .residual_valid(residual_valid),
    .residual_ready(residual_ready),
    .residual_kind(residual_kind),
    .residual_data(residual_data),
    .residual_sol(residual_sol),
    .residual_eol(residual_eol),
    .residual_packet(residual_packet),
    .code_valid(code_valid),
    .code_ready(code_ready),
    .code_kind(code_kind),
    .code_sol(code_sol),
    .code_eol(code_eol),
    .code_packet(code_packet),
    .code_bits(code_bits),
    .code_length(code_length),
    .table_word_index(table_word_index),
    .table_word(table_word)
  );

  logic         word_valid;
  logic [127:0] word_data;
  logic [1:0]   word_kind;
  logic [5:0]   word_offset;
  logic         frame_begin;
  logic         frame_abort;
  logic [12:0]  frame_width;
  logic [12:0]  frame_height;

  vcap_packer #(
    .CW_ENTRIES(CW_ENTRIES)
  ) u_packer (
    .clk(core_clock),
    .rst(core_rst),
    .code_valid(code_valid),
    .code_ready(code_ready),
    .code_kind(code_kind),
    .code_sol(code_sol),
    .code_eol(code_eol),
    .code_packet(code_packet),
    .code_bits(code_bits),
    .code_length(code_length),
    .table_word_index(table_word_index),
    .table_word(table_word),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_kind(word_kind),
    .word_offset(word_offset),
    .frame_begin(frame_begin),
    .frame_abort(frame_abort),
    .frame_width(frame_width),
    .frame_height(frame_height)
  );

  // frame store

  logic [31:0]  frames_captured;
  logic [31:0]  drop_budget;
  logic [31:0]  drop_no_page;
  logic [31:0]  drop_staging;
  logic [31:0]  drop_malformed;
  logic [8:0]   free_head;
  logic [8:0]   free_tail;
  logic [9:0]   free_count;
  logic [3:0]   slot_complete;
  logic         staging_write_valid;
  logic         staging_write_ready;
  logic [127:0] staging_write_data;
  logic [7:0]   staging_write_level;
  logic         write_descriptor_write_valid;
  logic         write_descriptor_write_ready;
  logic [42:0]  write_descriptor_write_data;
  logic [7:0]   completion_gray;
  logic         choose;
  logic         choose_valid;
  logic [1:0]   choose_slot;
  logic [8:0]   choose_first_page;
  logic [22:0]  choose_first_base;
  logic [31:0]  choose_words;
  logic         release_frame;
  logic [1:0]   release_slot;
  logic         link_request;
  logic [8:0]   link_page;
  logic         link_grant;
  logic         link_valid;
  logic [31:0]  link_entry;

  vcap_allocator #(
    .CW_ENTRIES(CW_ENTRIES)
  ) u_allocator (
    .clk(core_clock),
    .rst(core_rst),
    .vid_closing_in_core(vid_closing_in_core),
    .mem_closing_in_core(mem_closing_in_core),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_kind(word_kind),
    .word_offset(word_offset),
    .frame_begin(frame_begin),
    .frame_abort(frame_abort),
    .frame_width(frame_width),
    .frame_height(frame_height),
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
    .staging_write_valid(staging_write_valid),
    .staging_write_ready(staging_write_ready),
    .staging_write_data(staging_write_data),
    .staging_write_level(staging_write_level),
    .descriptor_write_valid(write_descriptor_write_valid),
    .descriptor_write_ready(write_descriptor_write_ready),
    .descriptor_write_data(write_descriptor_write_data),
    .completion_gray(completion_gray),
    .choose(choose),
    .choose_valid(choose_valid),
    .choose_slot(choose_slot),
    .choose_first_page(choose_first_page),
    .choose_first_base(choose_first_base),
    .choose_words(choose_words),
    .release_frame(release_frame),
    .release_slot(release_slot),
    .link_request(link_request),
    .link_page(link_page),
    .link_grant(link_grant),
    .link_valid(link_valid),
    .link_entry(link_entry)
  );

  // the master still reads the write staging buffer while the core is closing, to finish
  // the bursts it has issued, so its side closes only once the master is quiet.
  logic         staging_read_valid;
  logic         staging_read_ready;
  logic [127:0] staging_read_data;

  vcap_fifo_2c_ram #(
    .DEPTH_LOG2(7),
    .WIDTH(128),
    .READ_STAGES(3),
    .WRITE_STAGES(3)
  ) u_write_staging (
    .write_clock(core_clock),
    .write_rst(core_rst | mem_closing_in_core),
    .write_valid(staging_write_valid),
    .write_ready(staging_write_ready),
    .write_data(staging_write_data),
    .write_level(staging_write_level),
    .read_clock(mem_clock),
    .read_rst(mem_rst | mem_closing | core_closed_in_mem),
    .read_valid(staging_read_valid),
    .read_ready(staging_read_ready),
    .read_data(staging_read_data),
    .read_level()
  );

  logic         write_descriptor_read_valid;
  logic         write_descriptor_read_ready;
  logic [42:0]  write_descriptor_read_data;

  vcap_fifo_2c_flop #(
    .DEPTH(8),
    .WIDTH(43),
    .READ_STAGES(3),
    .WRITE_STAGES(3)
  ) u_write_descriptors (
    .write_clock(core_clock),
    .write_rst(core_rst | mem_closing_in_core),
    .write_valid(write_descriptor_write_valid),
    .write_ready(write_descriptor_write_ready),
    .write_data(write_descriptor_write_data),
    .write_level(),
    .read_clock(mem_clock),
    .read_rst(mem_rst | mem_closing | core_closing_in_mem),
    .read_valid(write_descriptor_read_valid),
    .read_ready(write_descriptor_read_ready),
    .read_data(write_descriptor_read_data),
    .read_level()
  );

  // memory side

  logic         read_descriptor_write_valid;
  logic         read_descriptor_write_ready;
  logic [39:0]  read_descriptor_write_data;
  logic         read_descriptor_read_valid;
  logic         read_descriptor_read_ready;
  logic [39:0]  read_descriptor_read_data;
  logic         read_staging_write_valid;
  logic [127:0] read_staging_write_data;
  logic [7:0]   read_staging_write_level;
  logic         read_staging_read_valid;
  logic         read_staging_read_ready;
  logic [127:0] read_staging_read_data;
  logic [15:0]  write_error_gray;
  logic [15:0]  read_error_gray;

  vcap_axi_master u_axi_master (
    .clk(mem_clock),
    .rst(mem_rst),
    .core_closing_in_mem(core_closing_in_mem),
    .mem_port_block(mem_port_block),
    .mem_quiet_for_core(mem_quiet_for_core),
    .write_descriptor_valid(write_descriptor_read_valid),
    .write_descriptor_ready(write_descriptor_read_ready),
    .write_descriptor_data(write_descriptor_read_data),
    .write_staging_valid(staging_read_valid),
    .write_staging_ready(staging_read_ready),
    .write_staging_data(staging_read_data),
    .read_descriptor_valid(read_descriptor_read_valid),
    .read_descriptor_ready(read_descriptor_read_ready),
    .read_descriptor_data(read_descriptor_read_data),
    .read_staging_valid(read_staging_write_valid),
    .read_staging_data(read_staging_write_data),
    .read_staging_level(read_staging_write_level),
    .completion_gray(completion_gray),
    .write_error_gray(write_error_gray),
    .read_error_gray(read_error_gray),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  vcap_fifo_2c_flop #(
    .DEPTH(8),
    .WIDTH(40),
    .READ_STAGES(3),
    .WRITE_STAGES(3)
  ) u_read_descriptors (
    .write_clock(core_clock),
    .write_rst(core_rst | mem_closing_in_core),
    .write_valid(read_descriptor_write_valid),
    .write_ready(read_descriptor_write_ready),
    .write_data(read_descriptor_write_data),
    .write_level(),
    .read_clock(mem_clock),
    .read_rst(mem_rst | mem_closing | core_closing_in_mem),
    .read_valid(read_descriptor_read_valid),
    .read_ready(read_descriptor_read_ready),
    .read_data(read_descriptor_read_data),
    .read_level()
  );

  // the reader reserves room before it issues a read, so the master does not look at
  // the ready of the read staging buffer.
  vcap_fifo_2c_ram #(
    .DEPTH_LOG2(7),
    .WIDTH(128),
    .READ_STAGES(3),
    .WRITE_STAGES(3),
    .BUFFER(2)
  ) u_read_staging (
    .write_clock(mem_clock),
    .write_rst(mem_rst | mem_closing | core_closing_in_mem),
    .write_valid(read_staging_write_valid),
    .write_ready(),
    .write_data(read_staging_write_data),
    .write_level(read_staging_write_level),
    .read_clock(core_clock),
    .read_rst(core_rst | core_closing | mem_closing_in_core),
    .read_valid(read_staging_read_valid),
    .read_ready(read_staging_read_ready),
    .read_data(read_staging_read_data),
    .read_level()
  );

  // replay path

  logic         frame_start_toggle;
  logic         frame_go;
  logic         frame_none;
  logic         replay_abort;
  logic [31:0]  frames_replayed;

  vcap_reader u_reader (
    .clk(core_clock),
    .rst(core_rst),
    .mem_closing_in_core(mem_closing_in_core),
    .sink_closing_in_core(sink_closing_in_core),
    .frame_start_toggle(frame_start_toggle),
    .choose(choose),
    .choose_valid(choose_valid),
    .choose_slot(choose_slot),
    .choose_first_page(choose_first_page),
    .choose_first_base(choose_first_base),
    .choose_words(choose_words),
    .release_frame(release_frame),
    .release_slot(release_slot),
    .link_request(link_request),
    .link_page(link_page),
    .link_grant(link_grant),
    .link_valid(link_valid),
    .link_entry(link_entry),
    .read_descriptor_valid(read_descriptor_write_valid),
    .read_descriptor_ready(read_descriptor_write_ready),
    .read_descriptor_data(read_descriptor_write_data),
    .read_staging_pop(read_staging_read_valid & read_staging_read_ready),
    .frame_go(frame_go),
    .frame_none(frame_none),
    .frame_abort(replay_abort),
    .frames_replayed(frames_replayed)
  );

  logic         item_valid;
  logic         item_ready;
  logic [1:0]   item_kind;
  logic         item_sol;
  logic         item_eol;
  logic         item_last;
  logic [97:0]  item_data;
  logic [31:0]  decode_errors;

  vcap_decode #(
    .CW_ENTRIES(CW_ENTRIES)
  ) u_decode (
    .clk(core_clock),
    .rst(core_rst),
    .scan_en(scan_en),
    .frame_go(frame_go),
    .frame_none(frame_none),
    .frame_abort(replay_abort),
    .staging_valid(read_staging_read_valid),
    .staging_ready(read_staging_read_ready),
    .staging_data(read_staging_read_data),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_kind(item_kind),
    .item_sol(item_sol),
    .item_eol(item_eol),
    .item_last(item_last),
    .item_data(item_data),
    .decode_errors(decode_errors)
  );

  logic         sink_write_valid;
  logic         sink_write_ready;
  logic [127:0] sink_write_data;

  vcap_reconstruct u_reconstruct (
    .clk(core_clock),
    .rst(core_rst),
    .flush(replay_abort),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_kind(item_kind),
    .item_sol(item_sol),
    .item_eol(item_eol),
    .item_last(item_last),
    .item_data(item_data),
    .sink_valid(sink_write_valid),
    .sink_ready(sink_write_ready),
    .sink_data(sink_write_data)
  );

  logic         sink_read_valid;
  logic         sink_read_ready;
  logic [127:0] sink_read_data;
  logic [6:0]   sink_read_level;

  vcap_fifo_2c_ram #(
    .DEPTH_LOG2(6),
    .WIDTH(128),
    .READ_STAGES(2),
    .WRITE_STAGES(3),
    .BUFFER(2)
  ) u_sink_fifo (
    .write_clock(core_clock),
    .write_rst(core_rst | sink_closing_in_core),
    .write_valid(sink_write_valid),
    .write_ready(sink_write_ready),
    .write_data(sink_write_data),
    .write_level(),
    .read_clock(sink_clock),
    .read_rst(sink_rst | sink_closing | core_closing_in_sink),
    .read_valid(sink_read_valid),
    .read_ready(sink_read_ready),
    .read_data(sink_read_data),
    .read_level(sink_read_level)
  );

  logic         raster_enable;
  logic         hsync_high;
  logic         vsync_high;
  logic [12:0]  h_active;
  logic [12:0]  h_front;
  logic [12:0]  h_sync;
  logic [12:0]  h_back;
  logic [12:0]  v_active;
  logic [12:0]  v_front;
  logic [12:0]  v_sync;
  logic [12:0]  v_back;
  logic [31:0]  frames_out;
  logic [31:0]  black_none;
  logic [31:0]  black_oversize;
  logic [31:0]  underruns;

  vcap_raster u_raster (
    .clk(sink_clock),
    .rst(sink_rst),
    .port_block(sink_port_block),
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
    .fifo_valid(sink_read_valid),
    .fifo_ready(sink_read_ready),
    .fifo_data(sink_read_data),
    .fifo_level(sink_read_level),
    .frame_start_toggle(frame_start_toggle),
    .snk_pix(snk_pix),
    .snk_de(snk_de),
    .snk_hs(snk_hs),
    .snk_vs(snk_vs),
    .snk_pkt_vld(snk_pkt_vld),
    .snk_pkt_sop(snk_pkt_sop),
    .snk_pkt_dat(snk_pkt_dat),
    .frames_out(frames_out),
    .black_none(black_none),
    .black_oversize(black_oversize),
    .underruns(underruns)
  );

  // configuration

  vcap_config #(
    .CW_ENTRIES(CW_ENTRIES)
  ) u_config (
    .sink_clock(sink_clock),
    .sink_rst(sink_rst),
    .sink_port_block(sink_port_block),
    .core_closing_in_sink(core_closing_in_sink),
    .core_clock(core_clock),
    .core_rst(core_rst),
    .sink_closing_in_core(sink_closing_in_core),
    .cfg_rx_vld(cfg_rx_vld),
    .cfg_rx_sop(cfg_rx_sop),
    .cfg_rx_dat(cfg_rx_dat),
    .cfg_rx_rdy(cfg_rx_rdy),
    .cfg_tx_vld(cfg_tx_vld),
    .cfg_tx_sop(cfg_tx_sop),
    .cfg_tx_dat(cfg_tx_dat),
    .cfg_tx_rdy(cfg_tx_rdy),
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
    .underruns(underruns),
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
