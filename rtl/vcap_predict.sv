module vcap_predict
  import vcap_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         pixel_valid,
  output logic         pixel_ready,
  input  logic [1:0]   pixel_kind,
  input  logic [29:0]  pixel_data,
  input  logic         pixel_sol,
  input  logic         pixel_eol,
  input  logic [97:0]  pixel_packet,

  output logic         residual_valid,
  input  logic         residual_ready,
  output logic [1:0]   residual_kind,
  output logic [29:0]  residual_data,
  output logic         residual_sol,
  output logic         residual_eol,
  output logic [97:0]  residual_packet
);

  // Pacing between lines. The coder and packer never stall, so items are spaced here, where a
  // stall is allowed: a frame start is followed by 48 free cycles for the header word, the
  // packer's frame_begin and up to 27 table words; non-pixel items are at least 8 cycles apart,
  // which lets every later stage keep a packet in one register; and a line start waits 4 cycles
  // after a line end, so the last line-buffer write is done before the next line reads.
  localparam logic [5:0] START_GAP = 6'd47;
  localparam logic [2:0] ITEM_GAP = 3'd7;
  localparam logic [1:0] LINE_GAP = 2'd3;

  logic [5:0] start_hold_q;
  logic [2:0] item_hold_q;
  logic [1:0] line_hold_q;
  logic       offered_pixel;
  logic       pacing_clear;
  logic       accept;
  logic       accept_pixel;
  logic       accept_other;

  assign offered_pixel = pixel_kind == KIND_PIXELS;
  assign pacing_clear = residual_ready & (start_hold_q == 6'd0) & (line_hold_q == 2'd0) & (offered_pixel | (item_hold_q == 3'd0));
  assign pixel_ready = (offered_pixel & ~pixel_sol) | pacing_clear;
  assign accept = pixel_valid & pixel_ready;
  assign accept_pixel = accept & offered_pixel;
  assign accept_other = accept & ~offered_pixel;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_hold_q <= '0;
      item_hold_q <= '0;
      line_hold_q <= '0;
    end else begin
      if (accept_other && pixel_kind == KIND_FRAME_START) begin
        start_hold_q <= START_GAP;
      end else if (start_hold_q != 6'd0) begin
        start_hold_q <= start_hold_q - 6'd1;
      end
      if (accept_other) begin
        item_hold_q <= ITEM_GAP;
      end else if (item_hold_q != 3'd0) begin
        item_hold_q <= item_hold_q - 3'd1;
      end
      if (accept_pixel && pixel_eol) begin
        line_hold_q <= LINE_GAP;
      end else if (line_hold_q != 2'd0) begin
        line_hold_q <= line_hold_q - 2'd1;
      end
    end
  end

  // position in the line; the first line of a frame has nothing above it

  logic [11:0] column_q;
  logic [11:0] column;
  logic        top_q;
  logic [89:0] line_word_q;
  logic        write_pending_q;
  logic [9:0]  write_address_q;
  logic [119:0] write_word_q;
  logic        read_now;

  assign column = pixel_sol ? 12'd0 : column_q + 12'd1;
  assign read_now = accept_pixel & (column[1:0] == 2'd0) & ~top_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_q <= '0;
      top_q <= 1'b1;
    end else begin
      if (accept_pixel) begin
        column_q <= column;
      end
      if (accept_other && pixel_kind == KIND_FRAME_START) begin
        top_q <= 1'b1;
      end else if (accept_pixel && pixel_eol) begin
        top_q <= 1'b0;
      end
    end
  end

  // line buffer: one read per four pixels at the first of them, one write per four pixels in a
  // cycle without a read

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (accept_pixel && column[1:0] == slot) begin
        line_word_q[30*slot +: 30] <= pixel_data;
      end
    end
    if (accept_pixel && column[1:0] == 2'd3) begin
      write_word_q <= {pixel_data, line_word_q};
      write_address_q <= column[11:2];
    end
  end

  logic       buffer_enable_q;
  logic       buffer_write_q;
  logic [9:0] buffer_address_q;
  logic [119:0] buffer_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending_q <= 1'b0;
      buffer_enable_q <= 1'b0;
      buffer_write_q <= 1'b0;
    end else begin
      write_pending_q <= (accept_pixel & (column[1:0] == 2'd3)) | (write_pending_q & read_now);
      buffer_enable_q <= read_now | write_pending_q;
      buffer_write_q <= ~read_now & write_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    buffer_address_q <= read_now ? column[11:2] : write_address_q;
  end

  vcap_sram_line u_line_buffer (
    .clk(clk),
    .enable(buffer_enable_q),
    .write(buffer_write_q),
    .address(buffer_address_q),
    .write_data(write_word_q),
    .read_data(buffer_read_data)
  );

  // items wait three cycles for the word above

  logic [2:0]  valid_q;
  logic [1:0]  kind_q [3];
  logic [2:0]  sol_q;
  logic [2:0]  eol_q;
  logic [2:0]  top_line_q;
  logic [1:0]  phase_q [3];
  logic [29:0] value_q [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    kind_q[0] <= pixel_kind;
    phase_q[0] <= column[1:0];
    value_q[0] <= pixel_data;
    for (int i = 1; i < 3; i++) begin
      kind_q[i] <= kind_q[i-1];
      phase_q[i] <= phase_q[i-1];
      value_q[i] <= value_q[i-1];
    end
    sol_q <= {sol_q[1:0], pixel_sol};
    eol_q <= {eol_q[1:0], pixel_eol};
    top_line_q <= {top_line_q[1:0], top_q};
  end

  // neighbours: above from the word read for this group, above-left from the word before it

  logic [119:0] above_word_q;
  logic [119:0] above_word;
  logic [29:0]  above_left_source;
  logic [29:0]  above;
  logic [29:0]  above_left;
  logic         pixel_here;

  assign pixel_here = valid_q[2] & (kind_q[2] == KIND_PIXELS);
  assign above_word = (phase_q[2] == 2'd0) ? buffer_read_data : above_word_q;

  always_comb begin
    case (phase_q[2])
      2'd0: above_left_source = above_word_q[119:90];
      2'd1: above_left_source = above_word_q[29:0];
      2'd2: above_left_source = above_word_q[59:30];
      default: above_left_source = above_word_q[89:60];
    endcase
  end

  assign above = top_line_q[2] ? 30'd0 : above_word[30*phase_q[2] +: 30];
  assign above_left = (top_line_q[2] | sol_q[2]) ? 30'd0 : above_left_source;

  always_ff @(posedge clk) begin
    if (pixel_here && phase_q[2] == 2'd0 && !top_line_q[2]) begin
      above_word_q <= buffer_read_data;
    end
  end

  logic        neighbour_valid_q;
  logic [1:0]  neighbour_kind_q;
  logic        neighbour_sol_q;
  logic        neighbour_eol_q;
  logic [29:0] current_q;
  logic [29:0] left_q;
  logic [29:0] above_q;
  logic [29:0] above_left_q;

  // pixels of a line come in consecutive cycles, so the left neighbour is the pixel one stage on
  always_ff @(posedge clk) begin
    if (rst) begin
      neighbour_valid_q <= 1'b0;
    end else begin
      neighbour_valid_q <= valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    neighbour_kind_q <= kind_q[2];
    neighbour_sol_q <= sol_q[2];
    neighbour_eol_q <= eol_q[2];
    current_q <= value_q[2];
    left_q <= sol_q[2] ? 30'd0 : current_q;
    above_q <= above;
    above_left_q <= above_left;
  end

  // prediction and residual per component

  logic [29:0] symbols;

  for (genvar c = 0; c < 3; c++) begin : g_component
    vcap_med u_med (
      .clk(clk),
      .left(left_q[10*c +: 10]),
      .above(above_q[10*c +: 10]),
      .above_left(above_left_q[10*c +: 10]),
      .value(current_q[10*c +: 10]),
      .symbol(symbols[10*c +: 10])
    );
  end

  logic       median_valid_q;
  logic [1:0] median_kind_q;
  logic       median_sol_q;
  logic       median_eol_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      median_valid_q <= 1'b0;
      residual_valid <= 1'b0;
    end else begin
      median_valid_q <= neighbour_valid_q;
      residual_valid <= median_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    median_kind_q <= neighbour_kind_q;
    median_sol_q <= neighbour_sol_q;
    median_eol_q <= neighbour_eol_q;
    residual_kind <= median_kind_q;
    residual_sol <= median_sol_q;
    residual_eol <= median_eol_q;
    residual_data <= symbols;
  end

  // non-pixel items are at least eight cycles apart, so one register carries each packet
  always_ff @(posedge clk) begin
    if (accept_other) begin
      residual_packet <= pixel_packet;
    end
  end

endmodule
