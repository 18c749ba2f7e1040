module vcap_unpack
  import vcap_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         vid_closing,
  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [127:0] fifo_data,
  input  logic [6:0]   fifo_level,
  output logic         pixel_valid,
  input  logic         pixel_ready,
  output logic [1:0]   pixel_kind,
  output logic [29:0]  pixel_data,
  output logic         pixel_sol,
  output logic         pixel_eol,
  output logic [97:0]  pixel_packet
);

  // a line is started only when two more of its words are already counted in the fifo,
  // or it has waited long enough to be a short line. words arrive at exactly the rate
  // they are used, so this lead covers the pointer synchronizer and the macro latency
  // for the rest of the line.
  localparam int LINE_LEAD_WORDS = 2;
  localparam int LINE_WAIT_CYCLES = 12;

  logic         word_valid;
  logic [127:0] word;
  logic [1:0]   word_index;
  logic [1:0]   word_kind;
  logic         word_is_pixels;
  logic         word_sol;
  logic         word_eol;
  logic [3:0]   line_wait;
  logic         line_hold;
  logic         advance;
  logic         emit;
  logic         word_done;
  logic         pop;
  logic         frame_open;
  logic         abort_pending;
  logic         abort_emit;

  assign word_kind = word[127:126];
  assign word_is_pixels = word_kind == KIND_PIXELS;
  assign word_sol = word[WORD_SOL];
  assign word_eol = word[WORD_EOL];

  assign line_hold = word_is_pixels & word_sol & ~word_eol & (word_index == 2'd0)
                   & (fifo_level < 7'(LINE_LEAD_WORDS))
                   & (line_wait != 4'(LINE_WAIT_CYCLES));

  assign advance = ~pixel_valid | pixel_ready;
  assign emit = advance & word_valid & ~line_hold & ~vid_closing;
  assign abort_emit = advance & abort_pending & ~emit;
  assign word_done = emit & (~word_is_pixels | (word_index == 2'd3));
  assign pop = fifo_valid & (~word_valid | word_done) & ~vid_closing;
  assign fifo_ready = pop;

  // word register
  always_ff @(posedge clk) begin
    if (pop) begin
      word <= fifo_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || vid_closing) begin
      word_valid <= 1'b0;
      word_index <= '0;
      line_wait <= '0;
    end else begin
      if (pop) begin
        word_valid <= 1'b1;
        word_index <= '0;
      end else if (word_done) begin
        word_valid <= 1'b0;
      end else if (emit) begin
        word_index <= word_index + 2'd1;
      end
      if (pop) begin
        line_wait <= '0;
      end else if (line_hold) begin
        line_wait <= line_wait + 4'd1;
      end
    end
  end

  // frame tracking for the abort on a video reset
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (emit && word_kind == KIND_FRAME_START) begin
        frame_open <= 1'b1;
      end else if ((emit && word_kind == KIND_ABORT) || abort_emit) begin
        frame_open <= 1'b0;
      end
      if (abort_emit) begin
        abort_pending <= 1'b0;
      end else if (vid_closing && frame_open) begin
        abort_pending <= 1'b1;
      end
    end
  end

  // item register
  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
      pixel_kind <= '0;
      pixel_sol <= 1'b0;
      pixel_eol <= 1'b0;
    end else if (advance) begin
      pixel_valid <= emit | abort_emit;
      pixel_kind <= abort_emit ? KIND_ABORT : word_kind;
      pixel_sol <= emit & word_is_pixels & word_sol & (word_index == 2'd0);
      pixel_eol <= emit & word_is_pixels & word_eol & (word_index == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pixel_data <= word[30*word_index +: 30];
      pixel_packet <= abort_emit ? 98'd0 : word[97:0];
    end
  end

endmodule
