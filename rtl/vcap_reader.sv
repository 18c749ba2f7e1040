module vcap_reader
  import vcap_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        mem_closing_in_core,
  input  logic        sink_closing_in_core,

  // output frame start from the raster, sink_clock domain
  input  logic        frame_start_toggle,

  // slot unit of the allocator
  output logic        choose,
  input  logic        choose_valid,
  input  logic [1:0]  choose_slot,
  input  logic [8:0]  choose_first_page,
  input  logic [22:0] choose_first_base,
  input  logic [31:0] choose_words,
  output logic        release_frame,
  output logic [1:0]  release_slot,

  // page list reads
  output logic        link_request,
  output logic [8:0]  link_page,
  input  logic        link_grant,
  input  logic        link_valid,
  input  logic [31:0] link_entry,

  // read descriptors, write side, and read staging credits
  output logic        read_descriptor_valid,
  input  logic        read_descriptor_ready,
  output logic [39:0] read_descriptor_data,
  input  logic        read_staging_pop,

  // decoder
  output logic        frame_go,
  output logic        frame_none,
  output logic        frame_abort,

  output logic [31:0] frames_replayed
);

  localparam logic [7:0] CREDITS = 8'd128;

  logic abort;

  assign abort = mem_closing_in_core || sink_closing_in_core;

  // output frame start
  logic toggle_synced;
  logic toggle_seen;
  logic start_pending;
  logic start_event;

  vcap_sync #(
    .STAGES(3),
    .WIDTH(1)
  ) u_frame_start_sync (
    .clk,
    .d(frame_start_toggle),
    .q(toggle_synced)
  );

  // the raster clears its toggle when it is reset, so that change is followed without an event
  assign start_event = (toggle_synced != toggle_seen) && !sink_closing_in_core;

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_synced;
  end

  // hand-off sequence
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    RELEASE,
    SETTLE,
    CHOOSE,
    ANSWER
  } hand_off_t;

  typedef enum logic [2:0] {
    LINK_IDLE,
    LINK_OWN,
    LINK_OWN_WAIT,
    LINK_NEXT,
    LINK_NEXT_WAIT
  } link_state_t;

  hand_off_t   state;
  link_state_t link_state;

  logic        start_take;
  logic        held;
  logic [1:0]  held_slot;
  logic        frame_open;
  logic        walking;
  logic        drained;

  logic        answering;
  logic        answer_valid;
  logic [1:0]  answer_slot;
  logic [8:0]  answer_first_page;
  logic [22:0] answer_first_base;
  logic [31:0] answer_words;

  logic [8:0]  page;
  logic [22:0] base;
  logic [12:0] offset;
  logic [31:0] words_left;
  logic [8:0]  next_page;
  logic [22:0] next_base;
  logic        next_ready;
  logic        beyond_page;

  logic [7:0]  credits;
  logic        prepared;
  logic [4:0]  burst_length;
  logic        burst_last;
  logic        burst_page_end;
  logic        decide;
  logic        issue;
  logic [4:0]  spend;
  logic [31:0] words_after;
  logic [12:0] offset_after;

  // a start waits out a mem reset, and one met by a sink reset is forgotten with its raster
  assign start_take = (state == IDLE) && start_pending && !abort;

  // the previous frame is finished with when every word asked for has been popped
  assign drained = (credits == CREDITS) && !read_descriptor_valid && (link_state == LINK_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      start_pending <= 1'b0;
      held <= 1'b0;
      held_slot <= 2'd0;
      choose <= 1'b0;
      release_frame <= 1'b0;
      answer_valid <= 1'b0;
      frame_go <= 1'b0;
      frame_none <= 1'b0;
    end else begin
      choose <= 1'b0;
      release_frame <= 1'b0;
      frame_go <= 1'b0;
      frame_none <= 1'b0;
      if (sink_closing_in_core) begin
        start_pending <= 1'b0;
      end else if (start_event) begin
        start_pending <= 1'b1;
      end else if (start_take) begin
        start_pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start_take) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            release_frame <= held;
            held <= 1'b0;
            state <= RELEASE;
          end
        end
        // one cycle for the slot unit to take the release, so a held newest frame can be chosen again
        RELEASE: begin
          state <= SETTLE;
        end
        SETTLE: begin
          choose <= 1'b1;
          state <= CHOOSE;
        end
        CHOOSE: begin
          answer_valid <= choose_valid;
          state <= ANSWER;
        end
        ANSWER: begin
          frame_go <= answer_valid;
          frame_none <= !answer_valid;
          if (answer_valid) begin
            held <= 1'b1;
            held_slot <= answer_slot;
          end
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign release_slot = held_slot;

  // a flop of its own for the answer cycle, which loads the whole walk state
  always_ff @(posedge clk) begin
    if (rst) begin
      answering <= 1'b0;
    end else begin
      answering <= state == CHOOSE;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      answer_slot <= choose_slot;
      answer_first_page <= choose_first_page;
      answer_first_base <= choose_first_base;
      answer_words <= choose_words;
    end
  end

  // frame state toward the decoder
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      frame_abort <= 1'b0;
    end else begin
      frame_abort <= 1'b0;
      if (answering) begin
        frame_open <= answer_valid;
      end else if (abort && frame_open) begin
        frame_abort <= 1'b1;
        frame_open <= 1'b0;
      end else if (start_take) begin
        frame_abort <= walking && !(issue && burst_last) && frame_open;
        frame_open <= 1'b0;
      end
    end
  end

  // burst size, one cycle ahead of the issue
  logic [4:0] room;
  logic       words_small;
  logic [4:0] length_next;

  assign room = 5'd16 - {1'b0, offset[3:0]};
  assign words_small = (words_left[31:5] == 27'd0) && (words_left[4:0] <= room);
  assign length_next = words_small ? words_left[4:0] : room;

  always_ff @(posedge clk) begin
    burst_length <= length_next;
    burst_last <= words_small;
    burst_page_end <= (offset[12:4] == 9'h1FF) && (length_next == room);
    beyond_page <= (words_left + {19'd0, offset}) > 32'(PAGE_WORDS);
  end

  // a burst is decided in one cycle and applied in the next, to keep the wide loads off the decision
  assign decide = walking && prepared && !read_descriptor_valid && !abort
                  && (credits >= {3'd0, burst_length})
                  && (burst_last || !burst_page_end || next_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= 1'b0;
      spend <= 5'd0;
    end else begin
      issue <= decide;
      spend <= decide ? burst_length : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    words_after <= words_left - {27'd0, burst_length};
    offset_after <= offset + {8'd0, burst_length};
  end

  // chain walk
  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      prepared <= 1'b0;
    end else if (answering) begin
      walking <= answer_valid && (answer_words != 32'd0);
      prepared <= 1'b0;
    end else if (abort || start_take) begin
      walking <= 1'b0;
      prepared <= 1'b0;
    end else if (decide || issue) begin
      walking <= walking && !(issue && burst_last);
      prepared <= 1'b0;
    end else begin
      prepared <= walking;
    end
  end

  always_ff @(posedge clk) begin
    if (answering) begin
      page <= answer_first_page;
      base <= answer_first_base;
      offset <= 13'd0;
      words_left <= answer_words;
    end else if (issue) begin
      offset <= offset_after;
      words_left <= words_after;
      if (burst_page_end) begin
        page <= next_page;
        base <= next_base;
      end
    end
  end

  // read descriptor toward the mem side
  always_ff @(posedge clk) begin
    if (rst || mem_closing_in_core) begin
      read_descriptor_valid <= 1'b0;
    end else if (issue) begin
      read_descriptor_valid <= 1'b1;
    end else if (read_descriptor_ready) begin
      read_descriptor_valid <= 1'b0;
    end
  end

  // loads while empty, which leaves it holding the burst applied in the last empty cycle
  always_ff @(posedge clk) begin
    if (!read_descriptor_valid) begin
      read_descriptor_data[DESC_ADDRESS_MSB:DESC_ADDRESS_LSB] <= {base, offset};
      read_descriptor_data[DESC_LENGTH_MSB:DESC_LENGTH_LSB] <= 4'(burst_length - 5'd1);
    end
  end

  // read credits, all returned when the read staging buffer is cleared by a mem reset
  always_ff @(posedge clk) begin
    if (rst || mem_closing_in_core) begin
      credits <= CREDITS;
    end else begin
      credits <= credits + {7'd0, read_staging_pop} - {3'd0, spend};
    end
  end

  // page list reads: own entry for the next index, then the next page's entry for its base
  always_ff @(posedge clk) begin
    if (rst) begin
      link_state <= LINK_IDLE;
      link_request <= 1'b0;
      next_ready <= 1'b0;
    end else begin
      if (answering || (issue && burst_page_end)) begin
        next_ready <= 1'b0;
      end
      case (link_state)
        LINK_IDLE: begin
          if (walking && prepared && beyond_page && !next_ready && !abort) begin
            link_request <= 1'b1;
            link_state <= LINK_OWN;
          end
        end
        LINK_OWN: begin
          if (link_grant) begin
            link_request <= 1'b0;
            link_state <= LINK_OWN_WAIT;
          end
        end
        LINK_OWN_WAIT: begin
          if (link_valid) begin
            link_request <= 1'b1;
            link_state <= LINK_NEXT;
          end
        end
        LINK_NEXT: begin
          if (link_grant) begin
            link_request <= 1'b0;
            link_state <= LINK_NEXT_WAIT;
          end
        end
        LINK_NEXT_WAIT: begin
          if (link_valid) begin
            next_ready <= walking;
            link_state <= LINK_IDLE;
          end
        end
        default: begin
          link_request <= 1'b0;
          link_state <= LINK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (link_state == LINK_IDLE) begin
      link_page <= page;
    end else if (link_state == LINK_OWN_WAIT && link_valid) begin
      link_page <= link_entry[31:23];
      next_page <= link_entry[31:23];
    end else if (link_state == LINK_NEXT_WAIT && link_valid) begin
      next_base <= link_entry[22:0];
    end
  end

  // frames chosen
  always_ff @(posedge clk) begin
    if (rst) begin
      frames_replayed <= 32'd0;
    end else if (frame_go && !(&frames_replayed)) begin
      frames_replayed <= frames_replayed + 32'd1;
    end
  end

endmodule
