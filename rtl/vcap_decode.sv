module vcap_decode
  import vcap_pkg::*;
#(
  parameter int CW_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         frame_go,
  input  logic         frame_none,
  input  logic         frame_abort,

  input  logic         staging_valid,
  output logic         staging_ready,
  input  logic [127:0] staging_data,

  output logic         item_valid,
  input  logic         item_ready,
  output logic [1:0]   item_kind,
  output logic         item_sol,
  output logic         item_eol,
  output logic         item_last,
  output logic [97:0]  item_data,

  output logic [31:0]  decode_errors
);

  localparam int TABLE_WORDS = table_words(CW_ENTRIES);
  localparam int HEADER_WORDS = header_words(CW_ENTRIES);
  localparam int ENTRIES = CW_ENTRIES + 1;
  localparam int ESCAPE = CW_ENTRIES;
  localparam int CODE_BITS = 12;
  localparam int CODEWORD_BITS = 22;
  localparam int REFILL_BELOW = 44;
  localparam int WINDOW = REFILL_BELOW - 1 + 128;

  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    TABLES,
    PACKETS,
    FILL,
    SHIFT,
    SELECT,
    LINE_END,
    DRAIN
  } state_t;

  state_t state;

  // word buffer in front of the bit window
  logic [127:0] next_word;
  logic         next_valid;
  logic         consume;
  logic         pop;
  logic         pop_counted;
  logic [31:0]  words_left;
  logic         words_left_zero;
  logic         no_more_words;

  // frame
  logic         go_pending;
  logic         none_pending;
  logic         switch_frame;
  logic [12:0]  width;
  logic [12:0]  height;
  logic [11:0]  last_x;
  logic [11:0]  last_y;
  logic [3:0]   packet_count;
  logic [5:0]   table_index;
  logic [2:0]   packet_slot;
  logic [1:0]   packet_group;
  logic         packet_kept;
  logic         info_pending;
  logic         info_none;

  // header check
  logic [12:0]  header_width;
  logic [12:0]  header_height;
  logic [3:0]   header_packets;
  logic [31:0]  header_size;
  logic         header_ok;

  // bit window
  localparam int SLICES = 16;
  localparam int SLICE_BITS = (WINDOW + SLICES - 1) / SLICES;
  localparam int SHIFTS = REFILL_BELOW;
  localparam int HEAD_BITS = SHIFTS - 1 + CODE_BITS;
  localparam int MATCH_GROUPS = (ENTRIES + 16) / 17;
  localparam int GROUP_ENTRIES = (ENTRIES + MATCH_GROUPS - 1) / MATCH_GROUPS;

  logic [WINDOW-1:0]    window;
  logic [WINDOW-1:0]    window_next;
  logic                 window_keep;
  logic                 window_shift;
  logic                 window_refill;
  logic                 window_load;
  logic [WINDOW-1:0]    shifted;
  logic [WINDOW-1:0]    refill_bits;
  logic [WINDOW-1:0]    shift_stage [7];
  logic [WINDOW-1:0]    fill_stage [7];
  logic [7:0]           bit_count;
  logic [7:0]           bit_count_next;
  logic [7:0]           bits_after_shift;
  logic                 shift_underflow;
  logic                 enough_after_shift;
  logic                 refill_select;
  logic [5:0]           other_amount;
  logic [5:0]           amount_next;
  logic [SHIFTS-1:0]    select_code;
  logic [SHIFTS-1:0]    select_next;
  logic [5:0]           shift_amount [SLICES+1];
  logic [5:0]           fill_position [SLICES];
  logic [CODE_BITS-1:0] next_code [MATCH_GROUPS];

  // codeword match
  logic [2:0]          component;
  logic                component_start;
  logic                component_advance;
  logic [ENTRIES-1:0]  match;
  logic [ENTRIES-1:0]  match_next;
  logic                selecting;
  logic [ENTRIES-1:0]  winner;
  logic                escape_wins;
  logic [9:0]          raw_symbol;
  logic [9:0]          symbol;
  logic [4:0]          code_length;
  logic [9:0]          symbol0;
  logic [9:0]          symbol1;
  logic [11:0]         x_count;
  logic [11:0]         y_count;
  logic                x_at_last;
  logic [11:0]         x_next;
  logic [11:0]         y_next;
  logic                header_refused;
  logic                y_at_last;
  logic                line_done;
  logic                frame_done;
  logic                select_stall;
  logic                output_free;

  // tables
  logic [25:0]  load_field [4];
  logic         table_load;
  logic [5:0]   load_index;
  logic [25:0]  entry_field [3][ENTRIES];
  logic [25:0]  current_field [ENTRIES];
  logic [11:0]  current_mask [ENTRIES];
  logic [3:0]   escape_length;
  logic [4:0]   escape_total [3];
  logic [4:0]   escape_shift;
  logic [2:0]   entry_select [ENTRIES];

  // table word formatting, one cycle ahead of the table registers: the code is stored left
  // aligned so the match needs no shift
  for (genvar k = 0; k < 4; k++) begin : g_format
    logic [31:0] field;
    logic [3:0]  length;
    logic [11:0] code;

    assign field = next_word[32*k +: 32];
    assign length = (field[25:22] > 4'd12) ? 4'd0 : field[25:22];
    assign code = field[21:10] << (4'd12 - length);

    always_ff @(posedge clk) begin
      if ((state == TABLES) && next_valid) begin
        load_field[k] <= {length, code, field[9:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_abort) begin
      table_load <= 1'b0;
    end else begin
      table_load <= (state == TABLES) & next_valid & ~switch_frame;
    end
  end

  always_ff @(posedge clk) begin
    load_index <= table_index;
  end

  for (genvar c = 0; c < 3; c++) begin : g_component
    for (genvar w = 0; w < TABLE_WORDS; w++) begin : g_word
      logic word_clock;

      vcap_clock_gate u_gate (
        .clk(clk),
        .enable(table_load && (load_index == 6'(c * TABLE_WORDS + w))),
        .scan_en(scan_en),
        .gated_clk(word_clock)
      );

      for (genvar k = 0; k < 4; k++) begin : g_entry
        if (4 * w + k < ENTRIES) begin : g_used
          logic [25:0] stored;

          always_ff @(posedge word_clock) begin
            stored <= load_field[k];
          end

          assign entry_field[c][4*w+k] = stored;
        end
      end
    end
  end

  // entries of the component being decoded, each with its own copy of the component select
  for (genvar e = 0; e < ENTRIES; e++) begin : g_current
    logic [2:0] select;

    (* keep *) always_ff @(posedge clk) begin
      if (rst || frame_abort || component_start) begin
        select <= 3'b001;
      end else if (component_advance) begin
        select <= {select[1:0], select[2]};
      end
    end

    assign entry_select[e] = select;
    assign current_field[e] = ({26{select[0]}} & entry_field[0][e])
                            | ({26{select[1]}} & entry_field[1][e])
                            | ({26{select[2]}} & entry_field[2][e]);

    for (genvar j = 0; j < CODE_BITS; j++) begin : g_mask
      assign current_mask[e][CODE_BITS-1-j] = current_field[e][25:22] > 4'(j);
    end
  end

  // escape length plus the raw field, from the stored tables ahead of the component select
  for (genvar c = 0; c < 3; c++) begin : g_escape
    assign escape_total[c] = 5'(entry_field[c][ESCAPE][25:22]) + 5'd10;
  end

  assign escape_length = current_field[ESCAPE][25:22];
  assign escape_shift = ({5{entry_select[ESCAPE][0]}} & escape_total[0])
                      | ({5{entry_select[ESCAPE][1]}} & escape_total[1])
                      | ({5{entry_select[ESCAPE][2]}} & escape_total[2]);

  // The shift amount and the refill position fan out to every bit of the window, so each slice
  // of the window has its own copy of both, and the bit count arithmetic has one more copy of
  // the amount. keep stops synthesis from merging the copies.
  for (genvar c = 0; c <= SLICES; c++) begin : g_amount
    logic [5:0] amount;

    (* keep *) always_ff @(posedge clk) begin
      amount <= amount_next;
    end

    assign shift_amount[c] = amount;
  end

  for (genvar c = 0; c < SLICES; c++) begin : g_position
    logic [5:0] position;

    (* keep *) always_ff @(posedge clk) begin
      position <= (rst || frame_abort) ? 6'd0 : bit_count_next[5:0];
    end

    assign fill_position[c] = position;
  end

  // window shift and refill alignment
  assign shift_stage[0] = window;
  assign fill_stage[0] = {next_word, {(WINDOW-128){1'b0}}};

  for (genvar l = 0; l < 6; l++) begin : g_level
    for (genvar i = 0; i < WINDOW; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_shift
        assign shift_stage[l+1][i] = shift_amount[i/SLICE_BITS][l] ? shift_stage[l][i-(1<<l)] : shift_stage[l][i];
      end else begin : g_shift_edge
        assign shift_stage[l+1][i] = ~shift_amount[i/SLICE_BITS][l] & shift_stage[l][i];
      end
      if (i + (1 << l) < WINDOW) begin : g_fill
        assign fill_stage[l+1][i] = fill_position[i/SLICE_BITS][l] ? fill_stage[l][i+(1<<l)] : fill_stage[l][i];
      end else begin : g_fill_edge
        assign fill_stage[l+1][i] = ~fill_position[i/SLICE_BITS][l] & fill_stage[l][i];
      end
    end
  end

  assign shifted = shift_stage[6];
  assign refill_bits = fill_stage[6];

  // The match of the next codeword takes its bits through a one-hot select, off the wide shifter,
  // from a copy of the head of the window that has no other load. Above 16 entries the entries are
  // split into groups, each with its own copies, to keep the fanout of the selected bits low.
  for (genvar g = 0; g < MATCH_GROUPS; g++) begin : g_group
    logic [SHIFTS-1:0]    select;
    logic [HEAD_BITS-1:0] head;

    (* keep *) always_ff @(posedge clk) begin
      select <= select_next;
    end

    (* keep *) always_ff @(posedge clk) begin
      head <= window_next[WINDOW-1 -: HEAD_BITS];
    end

    always_comb begin
      next_code[g] = '0;
      for (int k = 0; k < SHIFTS; k++) begin
        next_code[g] = next_code[g] | ({CODE_BITS{select[k]}} & head[HEAD_BITS-1-k -: CODE_BITS]);
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    logic [CODE_BITS-1:0] difference;

    assign difference = (next_code[e/GROUP_ENTRIES] ^ current_field[e][21:10]) & current_mask[e];
    assign match_next[e] = (current_field[e][25:22] != 4'd0) & (difference == '0);
  end

  assign bits_after_shift = bit_count - 8'(shift_amount[SLICES]);
  assign shift_underflow = bit_count < 8'(shift_amount[SLICES]);
  assign no_more_words = words_left_zero & ~next_valid;
  assign enough_after_shift = (~shift_underflow & (bits_after_shift >= 8'(CODEWORD_BITS))) | no_more_words;
  assign refill_select = (bit_count < 8'(REFILL_BELOW)) & next_valid;

  // first matching entry, else the escape, which also stands for no match at all
  for (genvar e = 0; e < CW_ENTRIES; e++) begin : g_winner
    if (e == 0) begin : g_first
      assign winner[e] = match[e];
    end else begin : g_rest
      assign winner[e] = match[e] & ~(|match[e-1:0]);
    end
  end

  assign escape_wins = ~(|match[CW_ENTRIES-1:0]);
  assign winner[ESCAPE] = escape_wins;

  always_comb begin
    raw_symbol = window[WINDOW-1 -: 10];
    for (int l = 1; l <= CODE_BITS; l++) begin
      if (escape_length == 4'(l)) begin
        raw_symbol = window[WINDOW-1-l -: 10];
      end
    end
  end

  // symbol, length and one-hot shift of the winner, each bit a balanced OR over the entries
  for (genvar b = 0; b < 10; b++) begin : g_symbol
    logic [CW_ENTRIES-1:0] column;

    for (genvar e = 0; e < CW_ENTRIES; e++) begin : g_entry
      assign column[e] = current_field[e][b];
    end

    assign symbol[b] = |(winner[CW_ENTRIES-1:0] & column) | (escape_wins & raw_symbol[b]);
  end

  for (genvar b = 0; b < 4; b++) begin : g_length
    logic [CW_ENTRIES-1:0] column;

    for (genvar e = 0; e < CW_ENTRIES; e++) begin : g_entry
      assign column[e] = current_field[e][22+b];
    end

    assign code_length[b] = |(winner[CW_ENTRIES-1:0] & column) | (escape_wins & escape_shift[b]);
  end

  assign code_length[4] = escape_wins & escape_shift[4];

  for (genvar k = 0; k < SHIFTS; k++) begin : g_select
    logic [CW_ENTRIES-1:0] column;

    for (genvar e = 0; e < CW_ENTRIES; e++) begin : g_entry
      assign column[e] = (k >= 1) && (k <= CODE_BITS) && (current_field[e][25:22] == 4'(k));
    end

    assign select_code[k] = |(winner[CW_ENTRIES-1:0] & column) | (escape_wins & (6'(escape_shift) == 6'(k)));
  end

  // Next shift: the codeword just selected, the rest of a line's last word, or none. The amount is
  // loaded in every cycle, because SHIFT follows only FILL, SELECT and LINE_END, which all set it,
  // and a stalled SELECT loads the same length again. selecting is the SELECT state as a flop of
  // its own, so the late codeword length meets a settled select.
  assign other_amount = ((state == LINE_END) & bit_count[7]) ? bit_count[5:0] : 6'd0;
  assign amount_next = selecting ? 6'(code_length) : other_amount;
  assign select_next = selecting ? select_code : (SHIFTS'(1) << other_amount);

  // header fields
  assign header_width = next_word[HEADER_WIDTH_LSB +: 13];
  assign header_height = next_word[HEADER_HEIGHT_LSB +: 13];
  assign header_packets = next_word[HEADER_PACKETS_LSB +: 4];
  assign header_size = next_word[HEADER_SIZE_LSB +: 32];
  assign header_ok = (next_word[HEADER_VERSION_LSB +: 8] == 8'(FORMAT_VERSION))
                   & (next_word[HEADER_ENTRIES_LSB +: 8] == 8'(CW_ENTRIES))
                   & (header_width[1:0] == 2'd0)
                   & (header_width != 13'd0)
                   & (header_width <= 13'd4096)
                   & (header_height != 13'd0)
                   & (header_height <= 13'd4095)
                   & (header_packets <= 4'(PACKET_SLOTS))
                   & (header_size > 32'(HEADER_WORDS));

  assign switch_frame = go_pending | none_pending;
  assign packet_kept = {1'b0, packet_slot} < packet_count;
  assign output_free = ~item_valid | item_ready;
  assign select_stall = component[2] & ~output_free;

  // word buffer
  assign staging_ready = ~next_valid
                       & (((state == IDLE) & ~switch_frame & ~frame_go)
                         | (state == HEADER)
                         | ((state != IDLE) & (state != HEADER) & ~words_left_zero));
  assign pop = staging_valid & staging_ready;
  assign pop_counted = pop & (state != IDLE) & (state != HEADER);

  always_comb begin
    consume = 1'b0;
    case (state)
      IDLE: consume = next_valid;
      HEADER: consume = next_valid;
      TABLES: consume = next_valid;
      PACKETS: consume = next_valid & (~packet_kept | (output_free & ~info_pending));
      FILL: consume = next_valid;
      SELECT: consume = refill_select;
      LINE_END: consume = next_valid & ~bit_count[7] & ~frame_done;
      DRAIN: consume = next_valid;
      default: consume = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      next_word <= staging_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (pop) begin
      next_valid <= 1'b1;
    end else if (consume) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      words_left <= '0;
      words_left_zero <= 1'b1;
    end else if ((state == HEADER) && next_valid) begin
      words_left <= header_size - 32'd1;
      words_left_zero <= ~header_ok;
    end else if (pop_counted) begin
      words_left <= words_left - 32'd1;
      words_left_zero <= words_left == 32'd1;
    end
  end

  // frame requests from the reader
  always_ff @(posedge clk) begin
    if (rst || frame_abort) begin
      go_pending <= 1'b0;
      none_pending <= 1'b0;
    end else if (frame_go) begin
      go_pending <= 1'b1;
      none_pending <= 1'b0;
    end else if (frame_none) begin
      go_pending <= 1'b0;
      none_pending <= 1'b1;
    end else if ((state == IDLE) && !info_pending) begin
      go_pending <= 1'b0;
      none_pending <= 1'b0;
    end
  end

  // frame sequence
  // line and frame end flags and the next positions: the counters move only in SELECT, which
  // always leaves for SHIFT, so these are formed again before the next SELECT
  always_ff @(posedge clk) begin
    if (state != SELECT) begin
      x_at_last <= x_count == last_x;
      y_at_last <= y_count == last_y;
      x_next <= x_count + 12'd1;
      y_next <= y_count + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_abort) begin
      state <= IDLE;
      info_pending <= 1'b0;
      info_none <= 1'b0;
      table_index <= '0;
      packet_slot <= '0;
      packet_group <= '0;
      line_done <= 1'b0;
      frame_done <= 1'b0;
      x_count <= '0;
      y_count <= '0;
    end else begin
      if (info_pending && output_free) begin
        info_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (!info_pending && go_pending) begin
            state <= HEADER;
          end else if (!info_pending && none_pending) begin
            info_pending <= 1'b1;
            info_none <= 1'b1;
          end
        end

        HEADER: begin
          if (next_valid) begin
            if (!header_ok) begin
              info_pending <= !switch_frame;
              info_none <= 1'b1;
              state <= IDLE;
            end else if (switch_frame) begin
              state <= DRAIN;
            end else begin
              info_pending <= 1'b1;
              info_none <= 1'b0;
              state <= TABLES;
            end
            table_index <= '0;
            packet_slot <= '0;
            packet_group <= '0;
          end
        end

        TABLES: begin
          if (switch_frame) begin
            state <= DRAIN;
          end else if (next_valid) begin
            table_index <= table_index + 6'd1;
            if (table_index == 6'(3 * TABLE_WORDS - 1)) begin
              state <= PACKETS;
            end
          end
        end

        PACKETS: begin
          if (switch_frame) begin
            state <= DRAIN;
          end else if (consume) begin
            if (packet_group == 2'd2) begin
              packet_group <= 2'd0;
              packet_slot <= packet_slot + 3'd1;
            end else begin
              packet_group <= packet_group + 2'd1;
            end
            if ((packet_slot == 3'd7) && (packet_group == 2'd2)) begin
              state <= FILL;
              x_count <= '0;
              y_count <= '0;
              line_done <= 1'b0;
              frame_done <= 1'b0;
            end
          end
        end

        FILL: begin
          if (switch_frame) begin
            state <= DRAIN;
          end else if (next_valid || no_more_words) begin
            state <= SHIFT;
          end
        end

        SHIFT: begin
          if (switch_frame) begin
            state <= DRAIN;
          end else if (line_done) begin
            state <= LINE_END;
            line_done <= 1'b0;
          end else if (enough_after_shift) begin
            state <= SELECT;
          end else begin
            state <= FILL;
          end
        end

        SELECT: begin
          if (switch_frame) begin
            state <= DRAIN;
          end else if (!select_stall) begin
            state <= SHIFT;
            if (component[2]) begin
              if (x_at_last) begin
                x_count <= '0;
                y_count <= y_next;
                line_done <= 1'b1;
                frame_done <= y_at_last;
              end else begin
                x_count <= x_next;
              end
            end
          end
        end

        LINE_END: begin
          if (switch_frame || frame_done) begin
            state <= DRAIN;
            frame_done <= 1'b0;
          end else if (bit_count[7] || next_valid) begin
            state <= SHIFT;
          end else begin
            state <= FILL;
          end
        end

        DRAIN: begin
          if (no_more_words) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == HEADER) && next_valid) begin
      width <= header_width;
      height <= header_height;
      last_x <= 12'(header_width - 13'd1);
      last_y <= 12'(header_height - 13'd1);
      packet_count <= header_packets;
    end
  end

  // bit window: every source is gated by its own enable and the results are ORed, so the
  // enables settle while the shifters do
  assign window_keep = (state == FILL) | (state == SELECT) | ((state == LINE_END) & bit_count[7])
                     | (state == IDLE) | (state == HEADER) | (state == TABLES) | (state == DRAIN);
  assign window_shift = state == SHIFT;
  assign window_refill = ((state == FILL) & next_valid) | ((state == SELECT) & refill_select);
  assign window_load = (state == LINE_END) & ~bit_count[7] & next_valid;

  assign window_next = ({WINDOW{window_keep}} & window)
                     | ({WINDOW{window_shift}} & shifted)
                     | ({WINDOW{window_refill}} & refill_bits)
                     | ({WINDOW{window_load}} & {next_word, {(WINDOW-128){1'b0}}});

  always_comb begin
    bit_count_next = bit_count;
    case (state)
      PACKETS: bit_count_next = '0;
      FILL: bit_count_next = next_valid ? (bit_count + 8'd128) : bit_count;
      SHIFT: bit_count_next = shift_underflow ? 8'd0 : bits_after_shift;
      SELECT: bit_count_next = refill_select ? (bit_count + 8'd128) : bit_count;
      LINE_END: begin
        if (!bit_count[7]) begin
          bit_count_next = next_valid ? 8'd128 : 8'd0;
        end
      end
      default: begin
      end
    endcase
  end

  (* keep *) always_ff @(posedge clk) begin
    window <= window_next;
  end

  always_ff @(posedge clk) begin
    if (rst || frame_abort) begin
      bit_count <= '0;
    end else begin
      bit_count <= bit_count_next;
    end
  end

  // the match is held only while a select waits, and that is known one cycle ahead
  always_ff @(posedge clk) begin
    if (rst || frame_abort) begin
      selecting <= 1'b0;
    end else begin
      selecting <= ((state == SHIFT) & ~switch_frame & ~line_done & enough_after_shift)
                 | ((state == SELECT) & ~switch_frame & select_stall);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match <= '0;
    end else if (!selecting) begin
      match <= match_next;
    end
  end

  // component of the next codeword
  assign component_start = state == PACKETS;
  assign component_advance = (state == SELECT) & ~select_stall & ~switch_frame;

  always_ff @(posedge clk) begin
    if (rst || frame_abort || component_start) begin
      component <= 3'b001;
    end else if (component_advance) begin
      component <= {component[1:0], component[2]};
    end
  end

  // symbols of the pixel in progress
  always_ff @(posedge clk) begin
    if ((state == SELECT) && !select_stall) begin
      if (component[0]) begin
        symbol0 <= symbol;
      end
      if (component[1]) begin
        symbol1 <= symbol;
      end
    end
  end

  // item register
  always_ff @(posedge clk) begin
    if (rst || frame_abort) begin
      item_valid <= 1'b0;
      item_kind <= KIND_PIXELS;
      item_sol <= 1'b0;
      item_eol <= 1'b0;
      item_last <= 1'b0;
    end else if (info_pending && output_free) begin
      item_valid <= 1'b1;
      item_kind <= KIND_FRAME_INFO;
      item_sol <= 1'b0;
      item_eol <= 1'b0;
      item_last <= 1'b0;
    end else if ((state == PACKETS) && consume && packet_kept && !switch_frame) begin
      item_valid <= 1'b1;
      item_kind <= KIND_PACKET;
      item_sol <= 1'b0;
      item_eol <= 1'b0;
      item_last <= 1'b0;
    end else if ((state == SELECT) && component[2] && !select_stall && !switch_frame) begin
      item_valid <= 1'b1;
      item_kind <= KIND_PIXELS;
      item_sol <= x_count == 12'd0;
      item_eol <= x_count == last_x;
      item_last <= (x_count == last_x) && (y_count == last_y);
    end else if (item_ready) begin
      item_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (info_pending && output_free) begin
      item_data <= 98'({info_none, height, width});
    end else if ((state == PACKETS) && consume && packet_kept) begin
      item_data <= {packet_group, next_word[95:0]};
    end else if ((state == SELECT) && component[2] && !select_stall) begin
      item_data <= 98'({symbol, symbol1, symbol0});
    end
  end

  // refused headers, counted one cycle after the header check
  always_ff @(posedge clk) begin
    if (rst) begin
      header_refused <= 1'b0;
    end else begin
      header_refused <= (state == HEADER) && next_valid && !header_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_errors <= '0;
    end else if (header_refused && (decode_errors != '1)) begin
      decode_errors <= decode_errors + 32'd1;
    end
  end

endmodule
