module vcap_allocator
  import vcap_pkg::*;
#(
  parameter int CW_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         vid_closing_in_core,
  input  logic         mem_closing_in_core,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [1:0]   word_kind,
  input  logic [5:0]   word_offset,
  input  logic         frame_begin,
  input  logic         frame_abort,
  input  logic [12:0]  frame_width,
  input  logic [12:0]  frame_height,

  input  logic         reg_write,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  input  logic         capture_enable,
  input  logic [31:0]  frame_budget,

  output logic [31:0]  frames_captured,
  output logic [31:0]  drop_budget,
  output logic [31:0]  drop_no_page,
  output logic [31:0]  drop_staging,
  output logic [31:0]  drop_malformed,
  output logic [8:0]   free_head,
  output logic [8:0]   free_tail,
  output logic [9:0]   free_count,
  output logic [3:0]   slot_complete,

  output logic         staging_write_valid,
  input  logic         staging_write_ready,
  output logic [127:0] staging_write_data,
  input  logic [7:0]   staging_write_level,
  output logic         descriptor_write_valid,
  input  logic         descriptor_write_ready,
  output logic [42:0]  descriptor_write_data,

  input  logic [7:0]   completion_gray,

  input  logic         choose,
  output logic         choose_valid,
  output logic [1:0]   choose_slot,
  output logic [8:0]   choose_first_page,
  output logic [22:0]  choose_first_base,
  output logic [31:0]  choose_words,
  input  logic         release_frame,
  input  logic [1:0]   release_slot,

  input  logic         link_request,
  input  logic [8:0]   link_page,
  output logic         link_grant,
  output logic         link_valid,
  output logic [31:0]  link_entry
);

  localparam int HEADER_WORDS = header_words(CW_ENTRIES);

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_CAPTURING = 3'd1;
  localparam logic [2:0] SLOT_AWAITING = 3'd2;
  localparam logic [2:0] SLOT_COMPLETE = 3'd3;
  localparam logic [2:0] SLOT_READING = 3'd4;
  localparam logic [2:0] SLOT_RELEASING = 3'd5;

  // a word is taken only with this much room left in the staging buffer; the level lags the
  // write pointer by one cycle and the room flag by one more, and two pushes are in flight
  localparam logic [7:0] STAGING_LIMIT = 8'd124;

  function automatic logic [31:0] saturate(input logic [31:0] count, input logic event_now);
    return (event_now && count != 32'hFFFF_FFFF) ? count + 32'd1 : count;
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // register bus

  logic        config_write_q;
  logic [15:0] config_address_q;
  logic [31:0] config_data_q;
  logic        config_link;
  logic        config_head;
  logic        config_tail;
  logic        config_count;
  logic [8:0]  config_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_write_q <= 1'b0;
    end else begin
      config_write_q <= reg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_write) begin
      config_address_q <= reg_address;
      config_data_q <= reg_write_data;
    end
  end

  assign config_link = config_write_q & (config_address_q[15:9] == ADDR_LINK_BASE[15:9]);
  assign config_head = config_write_q & (config_address_q == ADDR_FREE_HEAD);
  assign config_tail = config_write_q & (config_address_q == ADDR_FREE_TAIL);
  assign config_count = config_write_q & (config_address_q == ADDR_FREE_COUNT);
  assign config_page = config_address_q[8:0];

  // budget at frame start, prepared from the register every cycle

  logic [31:0] budget_start_q;
  logic        budget_short_q;
  logic        budget_start_zero_q;
  logic        budget_start_one_q;

  always_ff @(posedge clk) begin
    budget_start_q <= frame_budget - 32'(HEADER_WORDS);
    budget_short_q <= frame_budget < 32'(HEADER_WORDS);
    budget_start_zero_q <= frame_budget == 32'(HEADER_WORDS);
    budget_start_one_q <= frame_budget == 32'(HEADER_WORDS + 1);
  end

  // state

  logic [2:0]  slot_state_q [SLOTS];
  logic [8:0]  slot_first_page_q [SLOTS];
  logic [22:0] slot_first_base_q [SLOTS];
  logic [8:0]  slot_second_page_q [SLOTS];
  logic [8:0]  slot_last_page_q [SLOTS];
  logic [22:0] slot_last_base_q [SLOTS];
  logic [9:0]  slot_pages_q [SLOTS];
  logic [22:0] slot_words_q [SLOTS];
  logic        slot_single_q [SLOTS];
  logic [1:0]  newest_q;
  logic        newest_valid_q;
  logic [1:0]  awaiting_q [SLOTS];
  logic [1:0]  awaiting_head_q;
  logic [2:0]  awaiting_count_q;

  logic [8:0]  free_head_q;
  logic [8:0]  free_tail_q;
  logic [9:0]  free_count_q;
  logic        count_zero_q;
  logic        count_one_q;
  logic [22:0] head_base_q;
  logic        head_base_valid_q;
  logic [8:0]  head_next_q;
  logic        head_next_valid_q;
  logic [22:0] tail_base_q;
  logic        tail_base_valid_q;

  logic        capturing_q;
  logic [1:0]  capture_slot_q;
  logic [8:0]  first_page_q;
  logic [22:0] first_base_q;
  logic [8:0]  second_page_q;
  logic [8:0]  current_page_q;
  logic [22:0] current_base_q;
  logic [9:0]  frame_pages_q;
  logic        first_page_only_q;
  logic [13:0] page_offset_q;
  logic [9:0]  frame_pages_less_q;
  logic [22:0] frame_words;
  logic [31:0] budget_left_q;
  logic        budget_zero_q;
  logic        budget_one_q;
  logic        words_allowed_q;

  logic        dropped_q;
  logic        dropped_malformed_q;
  logic        dropped_budget_q;
  logic        dropped_page_q;
  logic        dropped_staging_q;

  // write completions from the memory side

  logic [7:0] completion_synced;
  logic [7:0] completion_count_q;
  logic [7:0] completion_seen_q;
  logic       completion_event_q;
  logic       completion_spare;

  vcap_sync #(
    .STAGES(3),
    .WIDTH(8)
  ) u_completion_sync (
    .clk(clk),
    .d(completion_gray),
    .q(completion_synced)
  );

  // A completion is matched to the oldest awaiting frame in the cycle after it is seen, at most
  // every other cycle. Counts from before a reset of either side, or with no frame awaiting,
  // are taken as seen.
  assign completion_spare = (completion_count_q != completion_seen_q) & ~completion_event_q;

  always_ff @(posedge clk) begin
    completion_count_q <= gray_to_binary(completion_synced);
    if (rst || mem_closing_in_core) begin
      completion_seen_q <= completion_count_q;
      completion_event_q <= 1'b0;
    end else begin
      if (completion_event_q || (completion_spare && awaiting_count_q == 3'd0)) begin
        completion_seen_q <= completion_seen_q + 8'd1;
      end
      completion_event_q <= completion_spare & (awaiting_count_q != 3'd0);
    end
  end

  // capture decision
  //
  // The page, budget and word counters follow every line word, because after a drop their
  // values no longer matter; only the take of a page and the drop itself are exact. The drop
  // returns its pages to the free list one cycle later, from dropped_q.

  logic line_word;
  logic area_word;
  logic header_word;
  logic need_page;
  logic page_available;
  logic closing;
  logic drop_for_malformed;
  logic drop_for_budget;
  logic drop_for_page;
  logic drop_for_staging;
  logic capture_drop;
  logic push;
  logic take_carry;
  logic frame_end;

  assign line_word = word_valid & (word_kind == 2'd0);
  assign area_word = word_valid & (word_kind == 2'd1);
  assign header_word = word_valid & (word_kind == 2'd2);
  assign need_page = line_word & page_offset_q[13];
  assign page_available = ~count_zero_q & head_base_valid_q & (count_one_q | head_next_valid_q);
  assign closing = vid_closing_in_core | mem_closing_in_core;

  assign drop_for_malformed = capturing_q & (frame_abort | frame_begin | vid_closing_in_core);
  assign drop_for_budget = capturing_q & line_word & budget_zero_q;
  assign drop_for_page = capturing_q & need_page & ~page_available;
  assign drop_for_staging = capturing_q & ((word_valid & ~words_allowed_q) | mem_closing_in_core);
  assign capture_drop = drop_for_malformed | drop_for_budget | drop_for_page | drop_for_staging;

  assign push = capturing_q & word_valid & ~capture_drop;
  assign take_carry = capturing_q & need_page & page_available & ~budget_zero_q & words_allowed_q & ~frame_abort & ~frame_begin & ~closing;
  assign frame_end = capturing_q & header_word & words_allowed_q & ~frame_abort & ~frame_begin & ~closing;

  // frame start

  logic       slot_free_any;
  logic [1:0] slot_free_index;
  logic       begin_try;
  logic       begin_budget_fail;
  logic       begin_page_fail;
  logic       begin_staging_fail;
  logic       begin_ok;
  logic       take;

  always_comb begin
    slot_free_any = 1'b0;
    slot_free_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_state_q[s] == SLOT_FREE) begin
        slot_free_any = 1'b1;
        slot_free_index = 2'(s);
      end
    end
  end

  assign begin_try = frame_begin & ~capturing_q & capture_enable;
  assign begin_staging_fail = begin_try & mem_closing_in_core;
  assign begin_budget_fail = begin_try & ~mem_closing_in_core & budget_short_q;
  assign begin_page_fail = begin_try & ~mem_closing_in_core & ~budget_short_q & ~(slot_free_any & page_available & ~dropped_q);
  assign begin_ok = begin_try & ~mem_closing_in_core & ~budget_short_q & slot_free_any & page_available & ~dropped_q;
  assign take = begin_ok | take_carry;

  // word address for the burst stage

  logic [12:0] in_page;
  logic [22:0] word_base;
  logic        follows;
  logic        previous_line_q;
  logic        previous_area_q;
  logic [5:0]  previous_next_q;

  always_comb begin
    if (line_word) begin
      in_page = need_page ? 13'd0 : page_offset_q[12:0];
      word_base = need_page ? head_base_q : current_base_q;
    end else begin
      in_page = area_word ? {7'd0, word_offset} : 13'd0;
      word_base = first_base_q;
    end
  end

  // a word continues the open burst when it is the next word of the same area; a page change
  // never continues one, because a burst always closes at offset 8191
  always_comb begin
    if (line_word) begin
      follows = previous_line_q | (previous_area_q & (previous_next_q == 6'(HEADER_WORDS)));
    end else if (area_word) begin
      follows = previous_area_q & (word_offset == previous_next_q);
    end else begin
      follows = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (frame_begin && !capturing_q)) begin
      previous_line_q <= 1'b0;
      previous_area_q <= 1'b0;
    end else if (push) begin
      previous_line_q <= line_word;
      previous_area_q <= area_word;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      previous_next_q <= word_offset + 6'd1;
    end
  end

  // staging push

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_write_valid <= 1'b0;
    end else begin
      staging_write_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    staging_write_data <= word_data;
  end

  // capture registers

  always_ff @(posedge clk) begin
    if (rst) begin
      capturing_q <= 1'b0;
    end else if (capture_drop || frame_end) begin
      capturing_q <= 1'b0;
    end else if (begin_ok) begin
      capturing_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_begin && !capturing_q) begin
      capture_slot_q <= slot_free_index;
      first_page_q <= free_head_q;
      first_base_q <= head_base_q;
      current_page_q <= free_head_q;
      current_base_q <= head_base_q;
      frame_pages_q <= 10'd1;
      first_page_only_q <= 1'b1;
      page_offset_q <= 14'(HEADER_WORDS);
      frame_pages_less_q <= 10'd0;
      budget_left_q <= budget_start_q;
      budget_zero_q <= budget_start_zero_q;
      budget_one_q <= budget_start_one_q;
    end else if (line_word) begin
      budget_left_q <= budget_left_q - 32'd1;
      budget_zero_q <= budget_one_q;
      budget_one_q <= budget_left_q == 32'd2;
      if (need_page) begin
        page_offset_q <= 14'd1;
      end else begin
        page_offset_q <= page_offset_q + 14'd1;
      end
    end
    if (take_carry) begin
      current_page_q <= free_head_q;
      current_base_q <= head_base_q;
      frame_pages_q <= frame_pages_q + 10'd1;
      frame_pages_less_q <= frame_pages_q;
      first_page_only_q <= 1'b0;
      if (first_page_only_q) begin
        second_page_q <= free_head_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_q <= 1'b0;
      dropped_malformed_q <= 1'b0;
      dropped_budget_q <= 1'b0;
      dropped_page_q <= 1'b0;
      dropped_staging_q <= 1'b0;
    end else begin
      dropped_q <= capture_drop;
      dropped_malformed_q <= drop_for_malformed;
      dropped_budget_q <= (drop_for_budget & ~drop_for_malformed) | begin_budget_fail;
      dropped_page_q <= (drop_for_page & ~drop_for_malformed & ~drop_for_budget) | begin_page_fail;
      dropped_staging_q <= (drop_for_staging & ~drop_for_malformed & ~drop_for_budget & ~drop_for_page) | begin_staging_fail;
    end
  end

  // burst stage: one descriptor per cycle
  //
  // A burst closes in the cycle after its last word (offset 15 of 16, or the header word), or
  // when the next word does not follow it, or as a discard when the frame is dropped.

  logic        burst_push_q;
  logic [35:0] burst_word_address_q;
  logic        burst_follows_q;
  logic        burst_word_end_q;
  logic        burst_header_q;
  logic        burst_open_q;
  logic        burst_full_q;
  logic        burst_last_q;
  logic [35:0] burst_address_q;
  logic [3:0]  burst_count_q;
  logic        extend;
  logic        emit;
  logic [42:0] descriptor;

  always_ff @(posedge clk) begin
    if (rst || mem_closing_in_core) begin
      burst_push_q <= 1'b0;
    end else begin
      burst_push_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    burst_word_address_q <= {word_base, in_page};
    burst_follows_q <= follows;
    burst_word_end_q <= in_page[3:0] == 4'hF;
    burst_header_q <= header_word;
  end

  assign extend = burst_push_q & burst_open_q & ~burst_full_q & burst_follows_q & ~burst_header_q;
  assign emit = burst_open_q & (burst_full_q | dropped_q | (burst_push_q & ~extend));

  always_comb begin
    descriptor = '0;
    descriptor[DESC_ADDRESS_MSB:DESC_ADDRESS_LSB] = burst_address_q;
    descriptor[DESC_LENGTH_MSB:DESC_LENGTH_LSB] = burst_count_q;
    descriptor[DESC_LAST] = burst_last_q;
    descriptor[DESC_DISCARD] = dropped_q;
  end

  always_ff @(posedge clk) begin
    if (rst || mem_closing_in_core) begin
      burst_open_q <= 1'b0;
    end else if (burst_push_q) begin
      burst_open_q <= 1'b1;
    end else if (emit) begin
      burst_open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (extend) begin
      burst_count_q <= burst_count_q + 4'd1;
      burst_full_q <= burst_word_end_q;
    end else if (burst_push_q) begin
      burst_address_q <= burst_word_address_q;
      burst_count_q <= 4'd0;
      burst_full_q <= burst_word_end_q | burst_header_q;
      burst_last_q <= burst_header_q;
    end
  end

  // descriptor queue

  logic [42:0] queue_q [4];
  logic [1:0]  queue_head_q;
  logic [1:0]  queue_tail_q;
  logic [2:0]  queue_count_q;
  logic [2:0]  queue_count_next;
  logic        queue_pop;

  assign queue_pop = (queue_count_q != 3'd0) & (~descriptor_write_valid | descriptor_write_ready);
  assign queue_count_next = queue_count_q + {2'd0, emit} - {2'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (emit) begin
      queue_q[queue_tail_q] <= descriptor;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || mem_closing_in_core) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
      descriptor_write_valid <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      if (emit) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      queue_count_q <= queue_count_next;
      if (queue_pop) begin
        descriptor_write_valid <= 1'b1;
      end else if (descriptor_write_ready) begin
        descriptor_write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      descriptor_write_data <= queue_q[queue_head_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      words_allowed_q <= 1'b0;
    end else begin
      words_allowed_q <= staging_write_ready & (staging_write_level <= STAGING_LIMIT) & (queue_count_next <= 3'd1);
    end
  end

  // slot-state unit: completion, then the reader's choice, then its release

  logic [2:0] state_next [SLOTS];
  logic [1:0] newest_next;
  logic       newest_valid_next;
  logic       completion_event;
  logic [1:0] completion_slot;
  logic       rechoose;
  logic       append_candidate_q;
  logic [1:0] append_slot_q;
  logic       append_valid;
  logic       append_blocked;
  logic       candidate_any;
  logic [1:0] candidate_slot;
  logic [8:0]  append_first;
  logic [22:0] append_first_base;
  logic [8:0]  append_second;
  logic [8:0]  append_last;
  logic [22:0] append_last_base;
  logic [9:0]  append_pages;
  logic        append_single;

  assign completion_event = completion_event_q;
  assign completion_slot = awaiting_q[awaiting_head_q];

  // an append waits while a page may be taken and in the cycle that returns a dropped frame, so
  // no cycle combines two changes of the free count
  assign append_blocked = config_write_q | ~tail_base_valid_q | dropped_q | frame_begin | (capturing_q & line_word & page_offset_q[13]);
  assign append_valid = append_candidate_q & ~append_blocked;

  always_comb begin
    candidate_any = 1'b0;
    candidate_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_state_q[s] == SLOT_RELEASING && !(append_candidate_q && append_slot_q == 2'(s))) begin
        candidate_any = 1'b1;
        candidate_slot = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      append_candidate_q <= 1'b0;
      append_slot_q <= '0;
    end else begin
      append_candidate_q <= candidate_any;
      append_slot_q <= candidate_slot;
    end
  end

  // The fields of a releasing slot no longer change, so they are copied with the candidate. The
  // candidate of this cycle is never picked again at once, so an append never repeats.
  always_ff @(posedge clk) begin
    append_first <= slot_first_page_q[candidate_slot];
    append_first_base <= slot_first_base_q[candidate_slot];
    append_second <= slot_second_page_q[candidate_slot];
    append_last <= slot_last_page_q[candidate_slot];
    append_last_base <= slot_last_base_q[candidate_slot];
    append_pages <= slot_pages_q[candidate_slot];
    append_single <= slot_single_q[candidate_slot];
  end

  logic [SLOTS-1:0] is_complete;
  logic [SLOTS-1:0] is_reading;
  logic [SLOTS-1:0] is_capturing;
  logic [SLOTS-1:0] newest_is;
  logic [SLOTS-1:0] completion_is;
  logic [SLOTS-1:0] newest_next_is;
  logic [SLOTS-1:0] release_is;
  logic             newest_complete;
  logic             newest_reading;
  logic             choose_hit;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      is_complete[s] = slot_state_q[s] == SLOT_COMPLETE;
      is_reading[s] = slot_state_q[s] == SLOT_READING;
      is_capturing[s] = slot_state_q[s] == SLOT_CAPTURING;
      newest_is[s] = newest_valid_q & (newest_q == 2'(s));
      completion_is[s] = completion_event & (completion_slot == 2'(s));
      release_is[s] = release_frame & (release_slot == 2'(s));
    end
  end

  assign newest_next_is = completion_event ? completion_is : newest_is;
  assign newest_next = completion_event ? completion_slot : newest_q;
  assign newest_valid_next = completion_event | newest_valid_q;
  assign newest_complete = |(newest_is & is_complete);
  assign newest_reading = |(newest_is & is_reading);

  // a frame that completes in this cycle is the newest and complete at once; a frame released
  // and chosen in the same cycle stays with the reader
  assign choose_hit = choose & (completion_event | newest_complete);
  assign rechoose = choose & ~completion_event & newest_reading & |(release_is & newest_is);
  assign choose_valid = choose_hit | rechoose;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      state_next[s] = slot_state_q[s];
      if (completion_is[s]) begin
        state_next[s] = SLOT_COMPLETE;
      end
      if (completion_event && newest_is[s] && is_complete[s]) begin
        state_next[s] = SLOT_RELEASING;
      end
      if (choose_hit && newest_next_is[s]) begin
        state_next[s] = SLOT_READING;
      end
      if (release_is[s] && is_reading[s] && !rechoose) begin
        state_next[s] = newest_next_is[s] ? SLOT_COMPLETE : SLOT_RELEASING;
      end
      if (begin_ok && slot_free_index == 2'(s)) begin
        state_next[s] = SLOT_CAPTURING;
      end
      if (frame_end && capture_slot_q == 2'(s)) begin
        state_next[s] = SLOT_AWAITING;
      end
      if (dropped_q && capture_slot_q == 2'(s) && is_capturing[s]) begin
        state_next[s] = SLOT_FREE;
      end
      if (mem_closing_in_core && state_next[s] == SLOT_AWAITING) begin
        state_next[s] = SLOT_RELEASING;
      end
      if (append_valid && append_slot_q == 2'(s)) begin
        state_next[s] = SLOT_FREE;
      end
    end
  end

  assign choose_slot = newest_next;
  assign choose_first_page = slot_first_page_q[newest_next];
  assign choose_first_base = slot_first_base_q[newest_next];
  assign choose_words = {9'd0, slot_words_q[newest_next]};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state_q[s] <= SLOT_FREE;
      end
      newest_q <= '0;
      newest_valid_q <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state_q[s] <= state_next[s];
      end
      newest_q <= newest_next;
      newest_valid_q <= newest_valid_next;
    end
  end

  // frame size: full pages before the current one, then the words in it (8192 when it is full)
  assign frame_words = page_offset_q[13] ? {frame_pages_q, 13'd0} : {frame_pages_less_q, page_offset_q[12:0]};

  // slot fields are written by every header word in capture; a dropped one leaves the slot free
  always_ff @(posedge clk) begin
    if (capturing_q && header_word) begin
      slot_first_page_q[capture_slot_q] <= first_page_q;
      slot_first_base_q[capture_slot_q] <= first_base_q;
      slot_second_page_q[capture_slot_q] <= second_page_q;
      slot_last_page_q[capture_slot_q] <= current_page_q;
      slot_last_base_q[capture_slot_q] <= current_base_q;
      slot_pages_q[capture_slot_q] <= frame_pages_q;
      slot_words_q[capture_slot_q] <= frame_words;
      slot_single_q[capture_slot_q] <= first_page_only_q;
    end
  end

  // frames awaiting their last write response, oldest first

  always_ff @(posedge clk) begin
    if (frame_end) begin
      awaiting_q[awaiting_head_q + awaiting_count_q[1:0]] <= capture_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || mem_closing_in_core) begin
      awaiting_head_q <= '0;
      awaiting_count_q <= '0;
    end else begin
      if (completion_event) begin
        awaiting_head_q <= awaiting_head_q + 2'd1;
      end
      awaiting_count_q <= awaiting_count_q + {2'd0, frame_end} - {2'd0, completion_event};
    end
  end

  // page-list port: configuration, append, head fetch, tail fetch, reader

  logic        head_fetch_want;
  logic        tail_fetch_want;
  logic        head_fetch_grant;
  logic        tail_fetch_grant;
  logic        head_fetch_pending_q;
  logic        tail_fetch_pending_q;
  logic        head_cancel_q;
  logic        tail_cancel_q;
  logic        link_enable_q;
  logic        link_write_q;
  logic [8:0]  link_address_q;
  logic [31:0] link_write_data_q;
  logic [31:0] link_read_data;
  logic [2:0]  tag_head_q;
  logic [2:0]  tag_tail_q;
  logic [2:0]  tag_reader_q;
  logic [8:0]  tag_page_q [3];
  logic        head_return;
  logic        tail_return;

  assign head_fetch_want = ~count_zero_q & (~head_base_valid_q | (~head_next_valid_q & ~count_one_q)) & ~head_fetch_pending_q;
  assign tail_fetch_want = ~tail_base_valid_q & (append_candidate_q | ~count_zero_q) & ~tail_fetch_pending_q;

  always_comb begin
    head_fetch_grant = 1'b0;
    tail_fetch_grant = 1'b0;
    link_grant = 1'b0;
    if (!config_link && !append_valid) begin
      if (head_fetch_want) begin
        head_fetch_grant = 1'b1;
      end else if (tail_fetch_want) begin
        tail_fetch_grant = 1'b1;
      end else if (link_request) begin
        link_grant = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_enable_q <= 1'b0;
      link_write_q <= 1'b0;
    end else begin
      link_enable_q <= config_link | append_valid | head_fetch_grant | tail_fetch_grant | link_grant;
      link_write_q <= config_link | append_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (config_link) begin
      link_address_q <= config_page;
      link_write_data_q <= config_data_q;
    end else if (append_valid) begin
      link_address_q <= free_tail_q;
      link_write_data_q <= {append_first, tail_base_q};
    end else if (head_fetch_grant) begin
      link_address_q <= free_head_q;
    end else if (tail_fetch_grant) begin
      link_address_q <= free_tail_q;
    end else begin
      link_address_q <= link_page;
    end
  end

  vcap_sram_link u_link_table (
    .clk(clk),
    .enable(link_enable_q),
    .write(link_write_q),
    .address(link_address_q),
    .write_data(link_write_data_q),
    .read_data(link_read_data)
  );

  // read data comes back three cycles after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_head_q <= '0;
      tag_tail_q <= '0;
      tag_reader_q <= '0;
    end else begin
      tag_head_q <= {tag_head_q[1:0], head_fetch_grant};
      tag_tail_q <= {tag_tail_q[1:0], tail_fetch_grant};
      tag_reader_q <= {tag_reader_q[1:0], link_grant};
    end
  end

  always_ff @(posedge clk) begin
    tag_page_q[0] <= head_fetch_grant ? free_head_q : free_tail_q;
    tag_page_q[1] <= tag_page_q[0];
    tag_page_q[2] <= tag_page_q[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_fetch_pending_q <= 1'b0;
      tail_fetch_pending_q <= 1'b0;
      head_cancel_q <= 1'b0;
      tail_cancel_q <= 1'b0;
    end else begin
      if (head_fetch_grant) begin
        head_fetch_pending_q <= 1'b1;
      end else if (tag_head_q[2]) begin
        head_fetch_pending_q <= 1'b0;
      end
      if (tail_fetch_grant) begin
        tail_fetch_pending_q <= 1'b1;
      end else if (tag_tail_q[2]) begin
        tail_fetch_pending_q <= 1'b0;
      end
      if (head_fetch_grant) begin
        head_cancel_q <= config_write_q;
      end else if (config_write_q) begin
        head_cancel_q <= 1'b1;
      end
      if (tail_fetch_grant) begin
        tail_cancel_q <= config_write_q;
      end else if (config_write_q) begin
        tail_cancel_q <= 1'b1;
      end
    end
  end

  assign head_return = tag_head_q[2] & ~head_cancel_q & (tag_page_q[2] == free_head_q);
  assign tail_return = tag_tail_q[2] & ~tail_cancel_q & (tag_page_q[2] == free_tail_q);
  assign link_valid = tag_reader_q[2];
  assign link_entry = link_read_data;

  // free list
  //
  // While the head is the tail its link field is stale, so the next page stays invalid until an
  // append writes the tail's entry; that append loads the next page itself. A drop puts the
  // frame's pages back in front of the head, and the frame's second page (or the old head) is
  // its next page at once.

  logic [9:0]  count_after_append;
  logic [9:0]  count_after_drop;
  logic [9:0]  count_after_take;
  logic        count_is_two;
  logic        append_zero;
  logic        append_one;
  logic        drop_zero;
  logic        drop_one;

  assign count_after_append = free_count_q + append_pages;
  assign count_after_drop = free_count_q + frame_pages_q;
  assign count_after_take = free_count_q - 10'd1;
  assign count_is_two = free_count_q == 10'd2;
  assign append_zero = count_after_append == 10'd0;
  assign append_one = count_after_append == 10'd1;
  assign drop_zero = count_after_drop == 10'd0;
  assign drop_one = count_after_drop == 10'd1;

  logic [8:0]  head_d;
  logic [22:0] head_base_d;
  logic        head_base_valid_d;
  logic [8:0]  head_next_d;
  logic        head_next_valid_d;
  logic [8:0]  tail_d;
  logic [22:0] tail_base_d;
  logic        tail_base_valid_d;
  logic [9:0]  count_d;
  logic        count_zero_d;
  logic        count_one_d;

  always_comb begin
    head_d = free_head_q;
    head_base_d = head_base_q;
    head_base_valid_d = head_base_valid_q;
    head_next_d = head_next_q;
    head_next_valid_d = head_next_valid_q;
    tail_d = free_tail_q;
    tail_base_d = tail_base_q;
    tail_base_valid_d = tail_base_valid_q;
    count_d = free_count_q;
    count_zero_d = count_zero_q;
    count_one_d = count_one_q;

    if (head_return) begin
      head_base_d = link_read_data[22:0];
      head_base_valid_d = 1'b1;
      if (!head_next_valid_q && !count_zero_q && !count_one_q) begin
        head_next_d = link_read_data[31:23];
        head_next_valid_d = 1'b1;
      end
    end
    if (tail_return) begin
      tail_base_d = link_read_data[22:0];
      tail_base_valid_d = 1'b1;
    end

    if (append_valid) begin
      tail_d = append_last;
      tail_base_d = append_last_base;
      tail_base_valid_d = 1'b1;
      count_d = count_after_append;
      count_zero_d = append_zero;
      count_one_d = append_one;
      if (count_zero_q) begin
        head_d = append_first;
        head_base_d = append_first_base;
        head_base_valid_d = 1'b1;
        head_next_d = append_second;
        head_next_valid_d = ~append_single;
      end else if (count_one_q) begin
        head_next_d = append_first;
        head_next_valid_d = 1'b1;
      end
    end

    if (dropped_q) begin
      head_d = first_page_q;
      head_base_d = first_base_q;
      head_base_valid_d = 1'b1;
      count_d = count_after_drop;
      count_zero_d = drop_zero;
      count_one_d = drop_one;
      if (!first_page_only_q) begin
        head_next_d = second_page_q;
        head_next_valid_d = 1'b1;
      end else if (!count_zero_q) begin
        head_next_d = free_head_q;
        head_next_valid_d = 1'b1;
      end else begin
        head_next_valid_d = 1'b0;
      end
    end

    if (take) begin
      head_d = head_next_q;
      head_base_valid_d = 1'b0;
      head_next_valid_d = 1'b0;
      count_d = count_after_take;
      count_zero_d = count_one_q;
      count_one_d = count_is_two;
    end

    if (config_head) begin
      head_d = config_data_q[8:0];
    end
    if (config_tail) begin
      tail_d = config_data_q[8:0];
      tail_base_valid_d = 1'b0;
    end
    if (config_count) begin
      count_d = config_data_q[9:0];
      count_zero_d = config_data_q[9:0] == 10'd0;
      count_one_d = config_data_q[9:0] == 10'd1;
    end
    if (config_head || config_count || (config_link && config_page == free_head_q)) begin
      head_base_valid_d = 1'b0;
      head_next_valid_d = 1'b0;
    end
    if (config_link && config_page == free_tail_q && !config_tail) begin
      tail_base_d = config_data_q[22:0];
      tail_base_valid_d = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_head_q <= '0;
      free_tail_q <= '0;
      free_count_q <= '0;
      count_zero_q <= 1'b1;
      count_one_q <= 1'b0;
      head_base_valid_q <= 1'b0;
      head_next_valid_q <= 1'b0;
      tail_base_valid_q <= 1'b0;
    end else begin
      free_head_q <= head_d;
      free_tail_q <= tail_d;
      free_count_q <= count_d;
      count_zero_q <= count_zero_d;
      count_one_q <= count_one_d;
      head_base_valid_q <= head_base_valid_d;
      head_next_valid_q <= head_next_valid_d;
      tail_base_valid_q <= tail_base_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    head_base_q <= head_base_d;
    head_next_q <= head_next_d;
    tail_base_q <= tail_base_d;
  end

  // status

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_captured <= '0;
      drop_budget <= '0;
      drop_no_page <= '0;
      drop_staging <= '0;
      drop_malformed <= '0;
    end else begin
      frames_captured <= saturate(frames_captured, completion_event);
      drop_malformed <= saturate(drop_malformed, dropped_malformed_q);
      drop_budget <= saturate(drop_budget, dropped_budget_q);
      drop_no_page <= saturate(drop_no_page, dropped_page_q);
      drop_staging <= saturate(drop_staging, dropped_staging_q);
    end
  end

  assign free_head = free_head_q;
  assign free_tail = free_tail_q;
  assign free_count = free_count_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_complete[s] = slot_state_q[s] == SLOT_COMPLETE;
    end
  end

endmodule
