module vcap_reconstruct
  import vcap_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  input  logic         item_valid,
  output logic         item_ready,
  input  logic [1:0]   item_kind,
  input  logic         item_sol,
  input  logic         item_eol,
  input  logic         item_last,
  input  logic [97:0]  item_data,

  output logic         sink_valid,
  input  logic         sink_ready,
  output logic [127:0] sink_data
);

  typedef enum logic [2:0] {
    ACCEPT,
    OPERANDS,
    PREDICT,
    ADD,
    EMIT
  } state_t;

  state_t state;

  logic         take;
  logic         sink_free;
  logic [29:0]  symbols;
  logic         pixel_sol;
  logic         pixel_eol;
  logic         pixel_last;
  logic [1:0]   phase;
  logic [1:0]   phase_before;
  logic [9:0]   group;
  logic [9:0]   last_group;
  logic         first_line;
  logic [29:0]  left;
  logic [119:0] group_word;
  logic         group_sol;

  // previous line
  logic [119:0] above;
  logic [119:0] above_next;
  logic         above_next_valid;
  logic         above_needed;
  logic         above_wait;
  logic         read_pending;
  logic [9:0]   read_address;
  logic [2:0]   read_stage;
  logic         read_issue;
  logic         write_issue;

  // line buffer port, driven from flops
  logic         buffer_enable;
  logic         buffer_write;
  logic [9:0]   buffer_address;
  logic [119:0] buffer_write_data;
  logic [119:0] buffer_read_data;

  // prediction pipeline
  logic [29:0]  operand_left;
  logic [29:0]  operand_above;
  logic [29:0]  operand_corner;
  logic [29:0]  residual;
  logic [29:0]  low;
  logic [29:0]  high;
  logic [29:0]  gradient;
  logic [2:0]   take_low;
  logic [2:0]   take_high;
  logic [29:0]  pixel;
  logic [29:0]  above_pixel;
  logic [29:0]  corner_pixel;

  // zigzag symbol back to a signed residual, 10 bits two's complement
  function automatic logic [9:0] unzigzag(input logic [9:0] symbol);
    return {symbol[0], symbol[9:1] ^ {9{symbol[0]}}};
  endfunction

  assign sink_free = ~sink_valid | sink_ready;
  assign item_ready = (state == ACCEPT) & ((item_kind == KIND_PIXELS) | sink_free);
  assign take = item_valid & item_ready;

  // below line 0 the first pixel of each group waits for its word of the line above
  assign above_needed = ~first_line & (phase == 2'd0);
  assign above_wait = above_needed & ~above_next_valid;

  // neighbours of the pixel in progress
  assign phase_before = phase - 2'd1;

  always_comb begin
    above_pixel = above[30*phase +: 30];
    corner_pixel = 30'd0;
    if (phase == 2'd0) begin
      above_pixel = above_next[29:0];
      corner_pixel = above[119:90];
    end else begin
      corner_pixel = above[30*phase_before +: 30];
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_component
    logic [9:0] from_low;
    logic [9:0] from_high;
    logic [9:0] from_gradient;

    assign from_low = low[10*c +: 10] + residual[10*c +: 10];
    assign from_high = high[10*c +: 10] + residual[10*c +: 10];
    assign from_gradient = gradient[10*c +: 10] + residual[10*c +: 10];

    always_comb begin
      if (take_low[c]) begin
        pixel[10*c +: 10] = from_low;
      end else if (take_high[c]) begin
        pixel[10*c +: 10] = from_high;
      end else begin
        pixel[10*c +: 10] = from_gradient;
      end
    end
  end

  // pixel sequence
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state <= ACCEPT;
      phase <= 2'd0;
      group <= '0;
      first_line <= 1'b1;
    end else begin
      case (state)
        ACCEPT: begin
          if (take) begin
            if (item_kind == KIND_PIXELS) begin
              state <= OPERANDS;
              if (item_sol) begin
                phase <= 2'd0;
                group <= '0;
              end
            end else if (item_kind == KIND_FRAME_INFO) begin
              first_line <= 1'b1;
              phase <= 2'd0;
              group <= '0;
            end
          end
        end

        OPERANDS: begin
          if (!above_wait) begin
            state <= PREDICT;
          end
        end

        PREDICT: begin
          state <= ADD;
        end

        ADD: begin
          if (phase == 2'd3) begin
            state <= EMIT;
          end else begin
            state <= ACCEPT;
            phase <= phase + 2'd1;
          end
        end

        EMIT: begin
          if (sink_free) begin
            state <= ACCEPT;
            phase <= 2'd0;
            group <= group + 10'd1;
            if (pixel_eol) begin
              first_line <= 1'b0;
            end
          end
        end

        default: state <= ACCEPT;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take && (item_kind == KIND_PIXELS)) begin
      symbols <= item_data[29:0];
      pixel_sol <= item_sol;
      pixel_eol <= item_eol;
      pixel_last <= item_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take && (item_kind == KIND_FRAME_INFO)) begin
      last_group <= 10'((item_data[12:0] >> 2) - 13'd1);
    end
  end

  // operands, then the median edge predictor in two steps: the ordered pair, gradient and choice,
  // then the residual added to all three candidates at once
  always_ff @(posedge clk) begin
    if ((state == OPERANDS) && !above_wait) begin
      operand_left <= pixel_sol ? 30'd0 : left;
      operand_above <= first_line ? 30'd0 : above_pixel;
      operand_corner <= (first_line || pixel_sol) ? 30'd0 : corner_pixel;
      for (int c = 0; c < 3; c++) begin
        residual[10*c +: 10] <= unzigzag(symbols[10*c +: 10]);
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_order
    logic [9:0] a;
    logic [9:0] b;
    logic [9:0] corner;

    assign a = operand_left[10*c +: 10];
    assign b = operand_above[10*c +: 10];
    assign corner = operand_corner[10*c +: 10];

    always_ff @(posedge clk) begin
      if (state == PREDICT) begin
        low[10*c +: 10] <= (a < b) ? a : b;
        high[10*c +: 10] <= (a < b) ? b : a;
        gradient[10*c +: 10] <= a + b - corner;
        take_low[c] <= (corner >= a) && (corner >= b);
        take_high[c] <= (corner <= a) && (corner <= b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ADD) begin
      left <= pixel;
      for (int slot = 0; slot < 4; slot++) begin
        if (phase == slot) begin
          group_word[30*slot +: 30] <= pixel;
        end
      end
      if (phase == 2'd0) begin
        group_sol <= pixel_sol;
      end
    end
  end

  // words of the line above: the next group is read while this one is rebuilt
  always_ff @(posedge clk) begin
    if ((state == OPERANDS) && above_needed && !above_wait) begin
      above <= above_next;
    end
  end

  assign write_issue = (state == EMIT) & sink_free;
  assign read_issue = read_pending & ~write_issue;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_pending <= 1'b0;
      above_next_valid <= 1'b0;
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], read_issue};
      if ((state == OPERANDS) && above_needed && !above_wait && (group != last_group)) begin
        read_pending <= 1'b1;
        above_next_valid <= 1'b0;
      end else if (write_issue && pixel_eol) begin
        read_pending <= 1'b1;
        above_next_valid <= 1'b0;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end else if (read_stage[2]) begin
        above_next_valid <= 1'b1;
      end
      if ((state == OPERANDS) && above_needed && !above_wait && (group == last_group)) begin
        above_next_valid <= 1'b0;
      end
      if (take && (item_kind == KIND_FRAME_INFO)) begin
        read_pending <= 1'b0;
        above_next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == OPERANDS) && above_needed && !above_wait) begin
      read_address <= group + 10'd1;
    end else if (write_issue && pixel_eol) begin
      read_address <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage[2]) begin
      above_next <= buffer_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_enable <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      buffer_enable <= write_issue | read_issue;
      buffer_write <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      buffer_address <= group;
      buffer_write_data <= group_word;
    end else if (read_issue) begin
      buffer_address <= read_address;
    end
  end

  vcap_sram_line u_line_buffer (
    .clk(clk),
    .enable(buffer_enable),
    .write(buffer_write),
    .address(buffer_address),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data)
  );

  // sink FIFO word
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sink_valid <= 1'b0;
    end else if (take && (item_kind != KIND_PIXELS)) begin
      sink_valid <= 1'b1;
    end else if (write_issue) begin
      sink_valid <= 1'b1;
    end else if (sink_ready) begin
      sink_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && (item_kind == KIND_PACKET)) begin
      sink_data <= {KIND_PACKET, 28'd0, item_data};
    end else if (take && (item_kind == KIND_FRAME_INFO)) begin
      sink_data <= {KIND_FRAME_INFO, 99'd0, item_data[26:0]};
    end else if (write_issue) begin
      sink_data <= {KIND_PIXELS, 3'd0, pixel_last, pixel_eol, group_sol, group_word};
    end
  end

endmodule
