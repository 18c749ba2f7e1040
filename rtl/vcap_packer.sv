module vcap_packer
  import vcap_pkg::*;
#(
  parameter int CW_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         code_valid,
  output logic         code_ready,
  input  logic [1:0]   code_kind,
  input  logic         code_sol,
  input  logic         code_eol,
  input  logic [97:0]  code_packet,
  input  logic [65:0]  code_bits,
  input  logic [6:0]   code_length,

  output logic [4:0]   table_word_index,
  input  logic [127:0] table_word,

  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [1:0]   word_kind,
  output logic [5:0]   word_offset,
  output logic         frame_begin,
  output logic         frame_abort,
  output logic [12:0]  frame_width,
  output logic [12:0]  frame_height
);

  localparam int TABLE_WORDS = 3 * table_words(CW_ENTRIES);
  localparam int HEADER_WORDS = header_words(CW_ENTRIES);
  localparam int PACKET_BASE = 1 + TABLE_WORDS;

  // frame_begin leaves this many cycles after the header word of the previous frame, so the
  // allocator has finished a drop and refilled its next page before the new frame asks for one
  localparam logic [5:0] BEGIN_STEP = 6'd16;
  localparam logic [5:0] LAST_STEP = 6'(16 + TABLE_WORDS + 1);

  // the predictor spaces items so that this unit never has to stall
  assign code_ready = 1'b1;

  // item decode

  logic is_pixel;
  logic is_packet;
  logic is_start;
  logic is_abort;

  assign is_pixel = code_valid & (code_kind == KIND_PIXELS);
  assign is_packet = code_valid & (code_kind == KIND_PACKET);
  assign is_start = code_valid & (code_kind == KIND_FRAME_START);
  assign is_abort = code_valid & (code_kind == KIND_ABORT);

  // frame and line checks

  logic        frame_open_q;
  logic        line_open_q;
  logic        width_known_q;
  logic [12:0] pixel_count_q;
  logic [12:0] width_q;
  logic [12:0] width_last_q;
  logic [11:0] height_q;
  logic [3:0]  packets_q;
  logic [23:0] size_q;
  logic [6:0]  fill_q;
  logic [1:0]  size_step_q;

  logic        pixel_in_frame;
  logic        bad_start;
  logic        bad_orphan;
  logic        bad_long;
  logic        bad_width;
  logic        pixel_bad;
  logic        pack;
  logic        start_bad;
  logic        close_abort;
  logic        close_header;
  logic [1:0]  group;
  logic        packet_keep;
  logic [5:0]  packet_offset;

  assign pixel_in_frame = is_pixel & frame_open_q;
  assign bad_start = code_sol & (line_open_q | (&height_q));
  assign bad_orphan = ~code_sol & ~line_open_q;
  assign bad_long = ~code_sol & pixel_count_q[12];
  assign bad_width = code_eol & (code_sol | (width_known_q ? (pixel_count_q != width_last_q) : (pixel_count_q[1:0] != 2'b11)));
  assign pixel_bad = pixel_in_frame & (bad_start | bad_orphan | bad_long | bad_width);
  assign pack = pixel_in_frame & ~pixel_bad;

  assign start_bad = code_packet[WORD_DAMAGED] | (height_q == 12'd0) | line_open_q;
  assign close_abort = frame_open_q & ((is_start & start_bad) | is_abort | pixel_bad);
  assign close_header = frame_open_q & is_start & ~start_bad;

  assign group = code_packet[WORD_GROUP_MSB:WORD_GROUP_LSB];
  assign packet_keep = is_packet & frame_open_q & ~packets_q[3] & (group != 2'd3);
  assign packet_offset = 6'(PACKET_BASE) + {2'd0, packets_q[2:0], 1'b0} + {3'd0, packets_q[2:0]} + {4'd0, group};

  // bit position of the pixel inside the open word
  logic [6:0] position;
  logic [7:0] position_sum;
  logic       wrap;
  logic       flush;

  assign position = code_sol ? 7'd0 : fill_q;
  assign position_sum = {1'b0, position} + {1'b0, code_length};
  assign wrap = position_sum[7];
  assign flush = code_eol & (position_sum[6:0] != 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open_q <= 1'b0;
      line_open_q <= 1'b0;
      width_known_q <= 1'b0;
      pixel_count_q <= '0;
      width_q <= '0;
      width_last_q <= '0;
      height_q <= '0;
      packets_q <= '0;
      size_q <= '0;
      fill_q <= '0;
    end else if (is_start) begin
      frame_open_q <= 1'b1;
      line_open_q <= 1'b0;
      width_known_q <= 1'b0;
      height_q <= '0;
      packets_q <= '0;
      size_q <= 24'(HEADER_WORDS);
    end else begin
      if (close_abort) begin
        frame_open_q <= 1'b0;
      end
      if (pack) begin
        pixel_count_q <= code_sol ? 13'd1 : pixel_count_q + 13'd1;
        fill_q <= code_eol ? 7'd0 : position_sum[6:0];
        line_open_q <= ~code_eol;
        if (code_eol) begin
          height_q <= height_q + 12'd1;
        end
        if (code_eol && !width_known_q) begin
          width_known_q <= 1'b1;
          width_q <= pixel_count_q + 13'd1;
          width_last_q <= pixel_count_q;
        end
      end
      if (packet_keep && group == 2'd2) begin
        packets_q <= packets_q + 4'd1;
      end
      size_q <= size_q + {22'd0, size_step_q};
    end
  end

  // words of a line are counted a cycle late, well before the next frame start reads the size
  always_ff @(posedge clk) begin
    if (rst) begin
      size_step_q <= '0;
    end else begin
      size_step_q <= pack ? {1'b0, wrap} + {1'b0, flush} : 2'd0;
    end
  end

  // item flags through the three stages

  logic [2:0] pack_q;
  logic [2:0] sol_q;
  logic [2:0] wrap_q;
  logic [2:0] flush_q;
  logic [1:0] packet_q;
  logic [1:0] header_q;
  logic [2:0] abort_q;
  logic [2:0] start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_q <= '0;
      packet_q <= '0;
      header_q <= '0;
      abort_q <= '0;
      start_q <= '0;
    end else begin
      pack_q <= {pack_q[1:0], pack};
      packet_q <= {packet_q[0], packet_keep};
      header_q <= {header_q[0], close_header};
      abort_q <= {abort_q[1:0], close_abort};
      start_q <= {start_q[1:0], is_start};
    end
  end

  always_ff @(posedge clk) begin
    sol_q <= {sol_q[1:0], code_sol};
    wrap_q <= {wrap_q[1:0], wrap};
    flush_q <= {flush_q[1:0], flush};
  end

  // non-pixel items are at least eight cycles apart, so one register holds the fields of each
  // until it leaves the last stage
  logic [95:0] packet_data_q;
  logic [5:0]  packet_offset_q;
  logic [12:0] header_width_q;
  logic [11:0] header_height_q;
  logic [3:0]  header_packets_q;
  logic [23:0] header_size_q;

  always_ff @(posedge clk) begin
    if (is_packet) begin
      packet_data_q <= code_packet[95:0];
      packet_offset_q <= packet_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (is_start) begin
      header_width_q <= width_q;
      header_height_q <= height_q;
      header_packets_q <= packets_q;
      header_size_q <= size_q;
    end
  end

  // shift by multiples of 16, then by the rest

  logic [65:0]  bits_q;
  logic [6:0]   position_q;
  logic [177:0] coarse_q;
  logic [3:0]   fine_q;
  logic [193:0] placed_q;

  always_ff @(posedge clk) begin
    bits_q <= code_bits;
    position_q <= position;
    coarse_q <= {bits_q, 112'd0} >> {position_q[6:4], 4'd0};
    fine_q <= position_q[3:0];
    placed_q <= {coarse_q, 16'd0} >> fine_q;
  end

  // merge into the open word

  logic         stage_pack;
  logic         stage_sol;
  logic         stage_wrap;
  logic         stage_flush;
  logic         stage_abort;
  logic         stage_start;
  logic [127:0] accumulator_q;
  logic [127:0] base;
  logic [193:0] merged;

  assign stage_pack = pack_q[2];
  assign stage_sol = sol_q[2];
  assign stage_wrap = wrap_q[2];
  assign stage_flush = flush_q[2];
  assign stage_abort = abort_q[2];
  assign stage_start = start_q[2];

  assign base = stage_sol ? 128'd0 : accumulator_q;
  assign merged = {base, 66'd0} | placed_q;

  always_ff @(posedge clk) begin
    if (stage_pack) begin
      accumulator_q <= stage_wrap ? {merged[65:0], 62'd0} : merged[193:66];
    end
  end

  // header area sequence after each frame start

  logic [5:0] step_q;
  logic       abort_held_q;
  logic       step_begin;
  logic       step_last;
  logic       abort_now;
  logic       abort_defer;

  assign step_begin = step_q == BEGIN_STEP;
  assign step_last = step_q == LAST_STEP;

  // an abort raised while the tables go out is held until after the last table word, so the
  // allocator sees it after frame_begin
  assign abort_defer = stage_abort & ~stage_start & (step_q != 6'd0);
  assign abort_now = (stage_abort & ~abort_defer) | (step_last & abort_held_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= '0;
      abort_held_q <= 1'b0;
      table_word_index <= '0;
    end else begin
      if (stage_start) begin
        step_q <= 6'd1;
        table_word_index <= '0;
      end else if (step_last) begin
        step_q <= '0;
      end else if (step_q != 6'd0) begin
        step_q <= step_q + 6'd1;
      end
      if (!stage_start && step_q >= BEGIN_STEP) begin
        table_word_index <= table_word_index + 5'd1;
      end
      if (stage_start || step_last) begin
        abort_held_q <= 1'b0;
      end else if (abort_defer) begin
        abort_held_q <= 1'b1;
      end
    end
  end

  // word output

  logic [127:0] header_data;

  always_comb begin
    header_data = '0;
    header_data[HEADER_WIDTH_LSB +: 13] = header_width_q;
    header_data[HEADER_HEIGHT_LSB +: 13] = {1'b0, header_height_q};
    header_data[HEADER_PACKETS_LSB +: 4] = header_packets_q;
    header_data[HEADER_SIZE_LSB +: 32] = {8'd0, header_size_q};
    header_data[HEADER_ENTRIES_LSB +: 8] = 8'(CW_ENTRIES);
    header_data[HEADER_VERSION_LSB +: 8] = 8'(FORMAT_VERSION);
  end

  // the output selects are decoded one stage early, because each drives a whole word; a line
  // end that fills one word and starts another sends the remainder from the accumulator in the
  // next slot, which always holds a first pixel or nothing
  logic select_flush_q;
  logic select_merged_q;
  logic select_packet_q;
  logic select_header_q;
  logic select_table_q;
  logic out_valid;
  logic [127:0] out_data;
  logic [1:0]   out_kind;
  logic [5:0]   out_offset;
  logic         next_flush;
  logic         next_merged;
  logic         next_packet;
  logic         next_header;
  logic         next_table;

  assign next_flush = stage_pack & stage_wrap & stage_flush & ~abort_q[1];
  assign next_merged = ~next_flush & pack_q[1];
  assign next_packet = ~next_flush & ~pack_q[1] & packet_q[1];
  assign next_header = ~next_flush & ~pack_q[1] & ~packet_q[1] & header_q[1];
  assign next_table = ~next_flush & ~pack_q[1] & ~packet_q[1] & ~header_q[1] & (step_q >= BEGIN_STEP) & (step_q < LAST_STEP - 6'd1) & ~stage_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_flush_q <= 1'b0;
      select_merged_q <= 1'b0;
      select_packet_q <= 1'b0;
      select_header_q <= 1'b0;
      select_table_q <= 1'b0;
    end else begin
      select_flush_q <= next_flush;
      select_merged_q <= next_merged;
      select_packet_q <= next_packet;
      select_header_q <= next_header;
      select_table_q <= next_table;
    end
  end

  always_comb begin
    out_data = ({128{select_flush_q}} & accumulator_q)
             | ({128{select_merged_q}} & merged[193:66])
             | ({128{select_packet_q}} & {32'd0, packet_data_q})
             | ({128{select_header_q}} & header_data)
             | ({128{select_table_q}} & table_word);
    out_valid = select_flush_q | (select_merged_q & (stage_wrap | stage_flush)) | select_packet_q | select_header_q | select_table_q;
    out_kind = select_header_q ? 2'd2 : ((select_packet_q | select_table_q) ? 2'd1 : 2'd0);
    out_offset = select_packet_q ? packet_offset_q : step_q - BEGIN_STEP;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      frame_begin <= 1'b0;
      frame_abort <= 1'b0;
    end else begin
      word_valid <= out_valid;
      frame_begin <= step_begin;
      frame_abort <= abort_now;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= out_data;
    word_kind <= out_kind;
    word_offset <= out_offset;
    frame_width <= header_width_q;
    frame_height <= {1'b0, header_height_q};
  end

endmodule
