module vcap_ingress
  import vcap_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_closing,
  input  logic [119:0] vid_pix,
  input  logic         vid_de,
  input  logic         vid_hs,
  input  logic         vid_vs,
  input  logic         vid_pkt_vld,
  input  logic         vid_pkt_sop,
  input  logic [31:0]  vid_pkt_dat,
  output logic         fifo_valid,
  input  logic         fifo_ready,
  output logic [127:0] fifo_data,
  output logic [15:0]  lost_pixels_gray,
  output logic [7:0]   pkt_overflow_gray,
  output logic [7:0]   pkt_late_gray,
  output logic [7:0]   pkt_malformed_gray
);

  // input registers

  logic [119:0] pix_q;
  logic         de_q;
  logic         hs_q;
  logic         vs_q;
  logic         pkt_vld_q;
  logic         pkt_sop_q;
  logic [31:0]  pkt_dat_q;

  always_ff @(posedge clk) begin
    pix_q <= vid_pix;
    pkt_dat_q <= vid_pkt_dat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      de_q <= 1'b0;
      hs_q <= 1'b0;
      vs_q <= 1'b1;
      pkt_vld_q <= 1'b0;
      pkt_sop_q <= 1'b0;
    end else begin
      de_q <= vid_de;
      hs_q <= vid_hs;
      vs_q <= vid_vs;
      pkt_vld_q <= vid_pkt_vld;
      pkt_sop_q <= vid_pkt_sop;
    end
  end

  // framing

  logic [119:0] pix_d;
  logic         de_d;
  logic         de_dd;
  logic         vs_d;
  logic         frame_start;
  logic         synced;
  logic         active_seen;

  // vsync counts as low only once it has been seen low, so a vsync that rose while the reset
  // was still held is no frame start, and the frame whose InfoFrames were partly ignored is
  // skipped
  assign frame_start = vs_q & ~vs_d & ~core_closing;

  always_ff @(posedge clk) begin
    pix_d <= pix_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      de_d <= 1'b0;
      de_dd <= 1'b0;
      vs_d <= 1'b1;
      synced <= 1'b0;
      active_seen <= 1'b0;
    end else begin
      de_d <= de_q;
      de_dd <= de_d;
      vs_d <= vs_q;
      if (core_closing) begin
        synced <= 1'b0;
        active_seen <= 1'b0;
      end else if (frame_start) begin
        synced <= 1'b1;
        active_seen <= 1'b0;
      end else if (de_q && synced) begin
        active_seen <= 1'b1;
      end
    end
  end

  // packet capture

  typedef enum logic [1:0] {
    PACKET_STRAY,
    PACKET_IDLE,
    PACKET_COLLECT,
    PACKET_FULL
  } packet_state_t;

  packet_state_t packet_state;
  logic [3:0]    packet_words;
  logic [31:0]   packet [PACKET_WORDS];
  logic          packet_start;
  logic          packet_continue;
  logic          packet_commit;
  logic          packet_malformed;
  logic          packet_keep;
  logic          packet_late;
  logic          packet_overflow;
  logic          packet_lost;
  logic [3:0]    packets_kept;
  logic [1:0]    groups_left;
  logic [1:0]    group_index;
  logic [95:0]   group_data [PACKET_GROUPS];
  logic          group_write;

  assign packet_start = pkt_vld_q & pkt_sop_q;
  assign packet_continue = pkt_vld_q & ~pkt_sop_q;
  assign packet_commit = (packet_state == PACKET_FULL) & ~packet_continue;
  assign packet_malformed = ((packet_state == PACKET_IDLE) & packet_continue)
                          | ((packet_state == PACKET_COLLECT) & packet_start)
                          | ((packet_state == PACKET_FULL) & packet_continue);

  // HB0 bit 7 marks an InfoFrame
  always_comb begin
    packet_keep = 1'b0;
    packet_late = 1'b0;
    packet_overflow = 1'b0;
    packet_lost = 1'b0;
    if (packet_commit && packet[0][7] && synced && !core_closing) begin
      if (active_seen) begin
        packet_late = 1'b1;
      end else if (packets_kept == 4'(PACKET_SLOTS)) begin
        packet_overflow = 1'b1;
      end else if (groups_left != 2'd0) begin
        packet_lost = 1'b1;
      end else begin
        packet_keep = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      packet[0] <= pkt_dat_q;
    end else if (packet_continue && packet_state == PACKET_COLLECT) begin
      packet[packet_words] <= pkt_dat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || core_closing) begin
      packet_state <= PACKET_STRAY;
      packet_words <= '0;
    end else begin
      case (packet_state)
        PACKET_STRAY, PACKET_IDLE: begin
          if (packet_start) begin
            packet_state <= PACKET_COLLECT;
            packet_words <= 4'd1;
          end else if (packet_continue) begin
            packet_state <= PACKET_STRAY;
          end
        end
        PACKET_COLLECT: begin
          if (packet_start) begin
            packet_words <= 4'd1;
          end else if (packet_continue) begin
            packet_words <= packet_words + 4'd1;
            if (packet_words == 4'(PACKET_WORDS - 1)) begin
              packet_state <= PACKET_FULL;
            end
          end
        end
        default: begin
          if (packet_start) begin
            packet_state <= PACKET_COLLECT;
            packet_words <= 4'd1;
          end else if (packet_continue) begin
            packet_state <= PACKET_STRAY;
          end else begin
            packet_state <= PACKET_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (packet_keep) begin
      for (int g = 0; g < PACKET_GROUPS; g++) begin
        group_data[g] <= {packet[3*g+2], packet[3*g+1], packet[3*g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || core_closing) begin
      groups_left <= '0;
      group_index <= '0;
      packets_kept <= '0;
    end else begin
      if (frame_start) begin
        packets_kept <= '0;
      end else if (packet_keep) begin
        packets_kept <= packets_kept + 4'd1;
      end
      if (packet_keep) begin
        groups_left <= 2'(PACKET_GROUPS);
        group_index <= '0;
      end else if (group_write) begin
        groups_left <= groups_left - 2'd1;
        group_index <= group_index + 2'd1;
      end
    end
  end

  // fifo word selection

  // order is frame start, packet groups, pixels, abort. a pixel word that finds no room
  // is lost, and the frame it belongs to is marked damaged.
  logic         frame_start_pending;
  logic         frame_start_damaged;
  logic         abort_pending;
  logic         pixel_word;
  logic         pixel_write;
  logic         pixel_lost;
  logic         frame_start_write;
  logic         abort_write;
  logic         damage;

  assign pixel_word = de_d & synced;

  always_comb begin
    fifo_valid = 1'b0;
    fifo_data = '0;
    frame_start_write = 1'b0;
    group_write = 1'b0;
    pixel_write = 1'b0;
    abort_write = 1'b0;
    if (!core_closing) begin
      if (frame_start_pending) begin
        fifo_valid = 1'b1;
        fifo_data = {KIND_FRAME_START, 125'd0, frame_start_damaged};
        frame_start_write = fifo_ready;
      end else if (groups_left != 2'd0) begin
        fifo_valid = 1'b1;
        fifo_data = {KIND_PACKET, 28'd0, group_index, group_data[group_index]};
        group_write = fifo_ready;
      end else if (pixel_word) begin
        fifo_valid = 1'b1;
        fifo_data = {KIND_PIXELS, 4'd0, de_d & ~de_q, de_d & ~de_dd, pix_d};
        pixel_write = fifo_ready;
      end else if (abort_pending) begin
        fifo_valid = 1'b1;
        fifo_data = {KIND_ABORT, 126'd0};
        abort_write = fifo_ready;
      end
    end
  end

  assign pixel_lost = pixel_word & ~pixel_write & ~core_closing;
  assign damage = pixel_lost | packet_lost;

  always_ff @(posedge clk) begin
    if (rst || core_closing) begin
      frame_start_pending <= 1'b0;
      frame_start_damaged <= 1'b0;
      abort_pending <= 1'b0;
    end else if (frame_start) begin
      frame_start_pending <= 1'b1;
      frame_start_damaged <= (abort_pending & ~abort_write) | damage | (frame_start_pending & ~frame_start_write);
      abort_pending <= 1'b0;
    end else begin
      if (frame_start_write) begin
        frame_start_pending <= 1'b0;
      end
      abort_pending <= (abort_pending & ~abort_write) | damage;
    end
  end

  // counters

  // lost pixels count four per word, but a Gray value may only move by one per cycle,
  // so the count is stepped from a backlog.
  logic [15:0] lost_backlog;
  logic [15:0] lost_pixels;
  logic        lost_step;
  logic [7:0]  pkt_overflow;
  logic [7:0]  pkt_late;
  logic [7:0]  pkt_malformed;

  assign lost_step = (lost_backlog != 16'd0) & (lost_pixels != 16'hFFFF);

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_backlog <= '0;
      lost_pixels <= '0;
      pkt_overflow <= '0;
      pkt_late <= '0;
      pkt_malformed <= '0;
    end else begin
      if (lost_pixels == 16'hFFFF) begin
        lost_backlog <= '0;
      end else if (pixel_lost && lost_backlog < 16'hFFFB) begin
        lost_backlog <= lost_backlog + 16'd4 - {15'd0, lost_step};
      end else begin
        lost_backlog <= lost_backlog - {15'd0, lost_step};
      end
      if (lost_step) begin
        lost_pixels <= lost_pixels + 16'd1;
      end
      if (packet_overflow && pkt_overflow != 8'hFF) begin
        pkt_overflow <= pkt_overflow + 8'd1;
      end
      if (packet_late && pkt_late != 8'hFF) begin
        pkt_late <= pkt_late + 8'd1;
      end
      if (packet_malformed && !core_closing && pkt_malformed != 8'hFF) begin
        pkt_malformed <= pkt_malformed + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_pixels_gray <= '0;
      pkt_overflow_gray <= '0;
      pkt_late_gray <= '0;
      pkt_malformed_gray <= '0;
    end else begin
      lost_pixels_gray <= lost_pixels ^ (lost_pixels >> 1);
      pkt_overflow_gray <= pkt_overflow ^ (pkt_overflow >> 1);
      pkt_late_gray <= pkt_late ^ (pkt_late >> 1);
      pkt_malformed_gray <= pkt_malformed ^ (pkt_malformed >> 1);
    end
  end

endmodule
