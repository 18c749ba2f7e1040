module vcap_clock_reset (
  input  logic core_clk,
  input  logic vid_clk,
  input  logic mem_clk,
  input  logic sink_clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic vid_rst_n,
  input  logic mem_rst_n,
  input  logic sink_rst_n,
  input  logic mem_quiet_for_core,
  output logic core_clock,
  output logic vid_clock,
  output logic mem_clock,
  output logic sink_clock,
  output logic core_rst,
  output logic vid_rst,
  output logic mem_rst,
  output logic sink_rst,
  output logic vid_closing_in_core,
  output logic mem_closing_in_core,
  output logic sink_closing_in_core,
  output logic core_closing_in_vid,
  output logic core_closing_in_mem,
  output logic core_closing_in_sink,
  output logic core_closed_in_mem,
  output logic core_closing,
  output logic vid_closing,
  output logic mem_closing,
  output logic sink_closing,
  output logic mem_port_block,
  output logic sink_port_block
);

  // a domain enters reset only after its closing flag has been high for this many of its
  // own cycles. that is longer than a neighbour needs to see the flag rise and return its
  // acknowledge, so an acknowledge left over from the previous reset is never taken for a
  // new one. the counts hold for the nominal clock periods (sink_clk 10 ns is the longest).
  localparam int CORE_CLOSE_CYCLES = 64;
  localparam int VID_CLOSE_CYCLES = 6;
  localparam int MEM_CLOSE_CYCLES = 12;
  localparam int SINK_CLOSE_CYCLES = 4;

  // clock multiplexers

  vcap_clock_mux u_core_clock_mux (
    .functional_clock(core_clk),
    .test_clock(test_clk),
    .test_mode(test_mode),
    .clock(core_clock)
  );

  vcap_clock_mux u_vid_clock_mux (
    .functional_clock(vid_clk),
    .test_clock(test_clk),
    .test_mode(test_mode),
    .clock(vid_clock)
  );

  vcap_clock_mux u_mem_clock_mux (
    .functional_clock(mem_clk),
    .test_clock(test_clk),
    .test_mode(test_mode),
    .clock(mem_clock)
  );

  vcap_clock_mux u_sink_clock_mux (
    .functional_clock(sink_clk),
    .test_clock(test_clk),
    .test_mode(test_mode),
    .clock(sink_clock)
  );

  // reset synchronizers

  logic core_reset_raw;
  logic vid_reset_raw;
  logic mem_reset_raw;
  logic sink_reset_raw;
  logic core_reset_request;
  logic vid_reset_request;
  logic mem_reset_request;
  logic sink_reset_request;

  vcap_reset_sync #(
    .STAGES(3)
  ) u_core_reset_sync (
    .clk(core_clock),
    .reset_n(core_rst_n),
    .reset_request(core_reset_raw)
  );

  vcap_reset_sync #(
    .STAGES(2)
  ) u_vid_reset_sync (
    .clk(vid_clock),
    .reset_n(vid_rst_n),
    .reset_request(vid_reset_raw)
  );

  vcap_reset_sync #(
    .STAGES(3)
  ) u_mem_reset_sync (
    .clk(mem_clock),
    .reset_n(mem_rst_n),
    .reset_request(mem_reset_raw)
  );

  vcap_reset_sync #(
    .STAGES(2)
  ) u_sink_reset_sync (
    .clk(sink_clock),
    .reset_n(sink_rst_n),
    .reset_request(sink_reset_raw)
  );

  assign core_reset_request = core_reset_raw & ~test_mode;
  assign vid_reset_request = vid_reset_raw & ~test_mode;
  assign mem_reset_request = mem_reset_raw & ~test_mode;
  assign sink_reset_request = sink_reset_raw & ~test_mode;

  // a port stays closed from the pin's fall until its domain's internal reset has ended, so a
  // short pulse never reopens it ahead of the reset
  assign mem_port_block = mem_reset_request | mem_closing;
  assign sink_port_block = sink_reset_request | sink_closing;

  // request retiming

  logic [1:0] core_request_stage;
  logic [1:0] vid_request_stage;
  logic [1:0] mem_request_stage;
  logic [1:0] sink_request_stage;
  logic       core_request_q;
  logic       vid_request_q;
  logic       mem_request_q;
  logic       sink_request_q;

  always_ff @(posedge core_clock) begin
    core_request_stage <= {core_request_stage[0], core_reset_request};
  end

  always_ff @(posedge vid_clock) begin
    vid_request_stage <= {vid_request_stage[0], vid_reset_request};
  end

  always_ff @(posedge mem_clock) begin
    mem_request_stage <= {mem_request_stage[0], mem_reset_request};
  end

  always_ff @(posedge sink_clock) begin
    sink_request_stage <= {sink_request_stage[0], sink_reset_request};
  end

  assign core_request_q = core_request_stage[1];
  assign vid_request_q = vid_request_stage[1];
  assign mem_request_q = mem_request_stage[1];
  assign sink_request_q = sink_request_stage[1];

  // closing flags and their copies in the neighbouring domains

  logic core_closing_to_vid;
  logic core_closing_to_mem;
  logic core_closing_to_sink;
  logic vid_closing_to_core;
  logic mem_closing_to_core;
  logic sink_closing_to_core;
  logic [1:0] core_closing_vid_stage;
  logic [1:0] core_closing_mem_stage;
  logic [1:0] core_closing_sink_stage;
  logic [1:0] vid_closing_core_stage;
  logic [1:0] mem_closing_core_stage;
  logic [1:0] sink_closing_core_stage;

  vcap_sync #(
    .STAGES(2)
  ) u_core_closing_vid_sync (
    .clk(vid_clock),
    .d(core_closing),
    .q(core_closing_to_vid)
  );

  vcap_sync #(
    .STAGES(3)
  ) u_core_closing_mem_sync (
    .clk(mem_clock),
    .d(core_closing),
    .q(core_closing_to_mem)
  );

  vcap_sync #(
    .STAGES(2)
  ) u_core_closing_sink_sync (
    .clk(sink_clock),
    .d(core_closing),
    .q(core_closing_to_sink)
  );

  vcap_sync #(
    .STAGES(3)
  ) u_vid_closing_core_sync (
    .clk(core_clock),
    .d(vid_closing),
    .q(vid_closing_to_core)
  );

  vcap_sync #(
    .STAGES(3)
  ) u_mem_closing_core_sync (
    .clk(core_clock),
    .d(mem_closing),
    .q(mem_closing_to_core)
  );

  vcap_sync #(
    .STAGES(3)
  ) u_sink_closing_core_sync (
    .clk(core_clock),
    .d(sink_closing),
    .q(sink_closing_to_core)
  );

  always_ff @(posedge vid_clock) begin
    core_closing_vid_stage <= {core_closing_vid_stage[0], core_closing_to_vid};
  end

  always_ff @(posedge mem_clock) begin
    core_closing_mem_stage <= {core_closing_mem_stage[0], core_closing_to_mem};
  end

  always_ff @(posedge sink_clock) begin
    core_closing_sink_stage <= {core_closing_sink_stage[0], core_closing_to_sink};
  end

  always_ff @(posedge core_clock) begin
    vid_closing_core_stage <= {vid_closing_core_stage[0], vid_closing_to_core};
    mem_closing_core_stage <= {mem_closing_core_stage[0], mem_closing_to_core};
    sink_closing_core_stage <= {sink_closing_core_stage[0], sink_closing_to_core};
  end

  assign core_closing_in_vid = core_closing_vid_stage[1];
  assign core_closing_in_mem = core_closing_mem_stage[1];
  assign core_closing_in_sink = core_closing_sink_stage[1];
  assign vid_closing_in_core = vid_closing_core_stage[1];
  assign mem_closing_in_core = mem_closing_core_stage[1];
  assign sink_closing_in_core = sink_closing_core_stage[1];

  // acknowledges

  // a domain that is itself committed to a reset acknowledges at once, because its own
  // reset will close the side anyway. otherwise it waits until it is quiet.
  logic core_pending;
  logic vid_pending;
  logic mem_pending;
  logic sink_pending;
  logic core_rst_q;
  logic vid_rst_q;
  logic mem_rst_q;
  logic sink_rst_q;
  logic core_committed;
  logic vid_committed;
  logic mem_committed;
  logic sink_committed;
  logic core_ack_vid;
  logic core_ack_mem;
  logic core_ack_sink;
  logic vid_ack_core;
  logic mem_ack_core;
  logic sink_ack_core;
  logic core_ack_seen_in_vid;
  logic core_ack_seen_in_mem;
  logic core_ack_seen_in_sink;
  logic vid_ack_seen_in_core;
  logic mem_ack_seen_in_core;
  logic sink_ack_seen_in_core;

  assign core_committed = core_request_q | core_pending | core_rst_q;
  assign vid_committed = vid_request_q | vid_pending | vid_rst_q;
  assign mem_committed = mem_request_q | mem_pending | mem_rst_q;
  assign sink_committed = sink_request_q | sink_pending | sink_rst_q;

  always_ff @(posedge core_clock) begin
    core_ack_vid <= vid_closing_in_core;
    core_ack_mem <= mem_closing_in_core;
    core_ack_sink <= sink_closing_in_core;
  end

  always_ff @(posedge vid_clock) begin
    vid_ack_core <= core_closing_in_vid;
  end

  always_ff @(posedge mem_clock) begin
    mem_ack_core <= core_closing_in_mem & (mem_quiet_for_core | mem_committed);
  end

  always_ff @(posedge sink_clock) begin
    sink_ack_core <= core_closing_in_sink;
  end

  vcap_sync #(
    .STAGES(2)
  ) u_core_ack_vid_sync (
    .clk(vid_clock),
    .d(core_ack_vid),
    .q(core_ack_seen_in_vid)
  );

  vcap_sync #(
    .STAGES(3)
  ) u_core_ack_mem_sync (
    .clk(mem_clock),
    .d(core_ack_mem),
    .q(core_ack_seen_in_mem)
  );

  vcap_sync #(
    .STAGES(2)
  ) u_core_ack_sink_sync (
    .clk(sink_clock),
    .d(core_ack_sink),
    .q(core_ack_seen_in_sink)
  );

  vcap_sync #(
    .STAGES(3)
  ) u_vid_ack_core_sync (
    .clk(core_clock),
    .d(vid_ack_core),
    .q(vid_ack_seen_in_core)
  );

  vcap_sync #(
    .STAGES(3)
  ) u_mem_ack_core_sync (
    .clk(core_clock),
    .d(mem_ack_core),
    .q(mem_ack_seen_in_core)
  );

  vcap_sync #(
    .STAGES(3)
  ) u_sink_ack_core_sync (
    .clk(core_clock),
    .d(sink_ack_core),
    .q(sink_ack_seen_in_core)
  );

  // internal resets

  // a request that ends before the acknowledges arrive is kept pending, so every
  // falling edge on a reset pin gives at least one cycle of internal reset.
  logic [CORE_CLOSE_CYCLES-1:0] core_close_history;
  logic [VID_CLOSE_CYCLES-1:0]  vid_close_history;
  logic [MEM_CLOSE_CYCLES-1:0]  mem_close_history;
  logic [SINK_CLOSE_CYCLES-1:0] sink_close_history;
  logic core_enter;
  logic vid_enter;
  logic mem_enter;
  logic sink_enter;

  assign core_enter = (&core_close_history) & vid_ack_seen_in_core & mem_ack_seen_in_core & sink_ack_seen_in_core;
  assign vid_enter = (&vid_close_history) & core_ack_seen_in_vid;
  assign mem_enter = (&mem_close_history) & core_ack_seen_in_mem;
  assign sink_enter = (&sink_close_history) & core_ack_seen_in_sink;

  always_ff @(posedge core_clock) begin
    core_pending <= core_request_q | (core_pending & ~core_rst_q);
    core_rst_q <= (core_request_q | core_pending) & (core_rst_q | core_enter);
    core_closing <= core_committed;
    core_close_history <= {core_close_history[CORE_CLOSE_CYCLES-2:0], core_closing};
  end

  always_ff @(posedge vid_clock) begin
    vid_pending <= vid_request_q | (vid_pending & ~vid_rst_q);
    vid_rst_q <= (vid_request_q | vid_pending) & (vid_rst_q | vid_enter);
    vid_closing <= vid_committed;
    vid_close_history <= {vid_close_history[VID_CLOSE_CYCLES-2:0], vid_closing};
  end

  always_ff @(posedge mem_clock) begin
    mem_pending <= mem_request_q | (mem_pending & ~mem_rst_q);
    mem_rst_q <= (mem_request_q | mem_pending) & (mem_rst_q | mem_enter);
    mem_closing <= mem_committed;
    mem_close_history <= {mem_close_history[MEM_CLOSE_CYCLES-2:0], mem_closing};
  end

  always_ff @(posedge sink_clock) begin
    sink_pending <= sink_request_q | (sink_pending & ~sink_rst_q);
    sink_rst_q <= (sink_request_q | sink_pending) & (sink_rst_q | sink_enter);
    sink_closing <= sink_committed;
    sink_close_history <= {sink_close_history[SINK_CLOSE_CYCLES-2:0], sink_closing};
  end

  // the write staging read side stays open until the master has drained its bursts
  assign core_closed_in_mem = mem_ack_core;

  assign core_rst = core_rst_q;
  assign vid_rst = vid_rst_q;
  assign mem_rst = mem_rst_q;
  assign sink_rst = sink_rst_q;

endmodule
