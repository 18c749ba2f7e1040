module vcap_raster
  import vcap_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_block,

  input  logic         raster_enable,
  input  logic         hsync_high,
  input  logic         vsync_high,
  input  logic [12:0]  h_active,
  input  logic [12:0]  h_front,
  input  logic [12:0]  h_sync,
  input  logic [12:0]  h_back,
  input  logic [12:0]  v_active,
  input  logic [12:0]  v_front,
  input  logic [12:0]  v_sync,
  input  logic [12:0]  v_back,

  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [127:0] fifo_data,
  input  logic [6:0]   fifo_level,

  output logic         frame_start_toggle,

  output logic [29:0]  snk_pix,
  output logic         snk_de,
  output logic         snk_hs,
  output logic         snk_vs,
  output logic         snk_pkt_vld,
  output logic         snk_pkt_sop,
  output logic [31:0]  snk_pkt_dat,

  output logic [31:0]  frames_out,
  output logic [31:0]  black_none,
  output logic [31:0]  black_oversize,
  output logic [31:0]  underruns
);

  typedef enum logic [2:0] {
    WAIT_INFO,
    PACKETS,
    SHOW,
    BLACK,
    DONE
  } frame_state_t;

  frame_state_t frame_state;

  // timing taken at each output frame start
  logic         running;
  logic         hsync_level;
  logic         vsync_level;
  logic [12:0]  active_width;
  logic [12:0]  active_height;
  logic [14:0]  h_sync_end;
  logic [14:0]  h_active_start;
  logic [14:0]  h_active_end;
  logic [14:0]  h_last;
  logic [14:0]  v_sync_end;
  logic [14:0]  v_active_start;
  logic [14:0]  v_active_end;
  logic [14:0]  v_last;
  logic [14:0]  h_count;
  logic [14:0]  v_count;
  logic         line_last;
  logic         frame_last;
  logic         frame_start;
  logic         take_timing;
  logic         active_line_start;
  logic         packet_lines;
  logic         h_in_active;
  logic         v_in_active;
  logic         active;
  logic [12:0]  x;
  logic [12:0]  y;

  // frame being shown
  logic [12:0]  frame_width;
  logic [12:0]  frame_height;
  logic         in_frame;
  logic         fetch;
  logic         drain;
  logic         late_info;
  logic [89:0]  pixel_hold;
  logic [29:0]  pixel;
  logic [1:0]   hold_index;

  // sink FIFO head
  logic [1:0]   head_kind;
  logic         head_info;
  logic         head_pixels;
  logic         head_packet;
  logic         head_last;
  logic         head_none;
  logic         head_oversize;
  logic [1:0]   head_group;
  logic         pop;
  logic         popped;
  logic         info_taken;
  logic         none_event;
  logic         oversize_event;

  // packet replay
  logic [1:0]   packet_left;
  logic [63:0]  packet_hold;
  logic         packet_open;
  logic         packet_first;
  logic         packet_start;
  logic         packet_discard;

  // output flops before the reset gate
  logic [29:0]  pix_q;
  logic         de_q;
  logic         hs_q;
  logic         vs_q;
  logic         pkt_vld_q;
  logic         pkt_sop_q;
  logic [31:0]  pkt_dat_q;

  // line and frame counters
  assign line_last = h_count == h_last;
  assign frame_last = line_last & (v_count == v_last);
  assign frame_start = running & (h_count == '0) & (v_count == '0);
  assign take_timing = raster_enable & (~running | frame_last);
  assign active_line_start = running & (h_count == '0) & (v_count == v_active_start);
  assign packet_lines = (v_count + 15'd1) < v_active_start;
  assign h_in_active = (h_count >= h_active_start) & (h_count < h_active_end);
  assign v_in_active = (v_count >= v_active_start) & (v_count < v_active_end);
  assign active = running & h_in_active & v_in_active;
  assign x = 13'(h_count - h_active_start);
  assign y = 13'(v_count - v_active_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      hsync_level <= 1'b1;
      vsync_level <= 1'b1;
      h_count <= '0;
      v_count <= '0;
    end else begin
      if (take_timing || !running) begin
        hsync_level <= hsync_high;
        vsync_level <= vsync_high;
      end
      if (!running) begin
        running <= raster_enable;
        h_count <= '0;
        v_count <= '0;
      end else if (line_last) begin
        h_count <= '0;
        if (frame_last) begin
          v_count <= '0;
          running <= raster_enable;
        end else begin
          v_count <= v_count + 15'd1;
        end
      end else begin
        h_count <= h_count + 15'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_width <= '0;
      active_height <= '0;
      h_sync_end <= '0;
      h_active_start <= '0;
      h_active_end <= '0;
      h_last <= '0;
      v_sync_end <= '0;
      v_active_start <= '0;
      v_active_end <= '0;
      v_last <= '0;
    end else if (take_timing) begin
      active_width <= h_active;
      active_height <= v_active;
      h_sync_end <= 15'(h_sync);
      h_active_start <= 15'(h_sync) + 15'(h_back);
      h_active_end <= 15'(h_sync) + 15'(h_back) + 15'(h_active);
      h_last <= 15'(h_sync) + 15'(h_back) + 15'(h_active) + 15'(h_front) - 15'd1;
      v_sync_end <= 15'(v_sync);
      v_active_start <= 15'(v_sync) + 15'(v_back);
      v_active_end <= 15'(v_sync) + 15'(v_back) + 15'(v_active);
      v_last <= 15'(v_sync) + 15'(v_back) + 15'(v_active) + 15'(v_front) - 15'd1;
    end
  end

  // sink FIFO head
  assign head_kind = fifo_data[127:126];
  assign head_info = fifo_valid & (head_kind == KIND_FRAME_INFO);
  assign head_pixels = fifo_valid & (head_kind == KIND_PIXELS);
  assign head_packet = fifo_valid & (head_kind == KIND_PACKET);
  assign head_last = fifo_data[WORD_LAST];
  assign head_none = fifo_data[INFO_NONE];
  assign head_group = fifo_data[WORD_GROUP_MSB:WORD_GROUP_LSB];
  assign head_oversize = (fifo_data[INFO_WIDTH_LSB +: 13] > active_width)
                       | (fifo_data[INFO_HEIGHT_LSB +: 13] > active_height);

  assign in_frame = (x < frame_width) & (y < frame_height);
  assign fetch = active & (frame_state == SHOW) & in_frame & (x[1:0] == 2'd0);

  // a packet starts only when all three of its groups are in the FIFO, so its nine words leave
  // back to back. The level lags a pop by one cycle, so no start follows a pop directly.
  assign packet_first = (head_group == 2'd0) & packet_lines & (fifo_level >= 7'd3) & ~popped;
  assign packet_start = (frame_state == PACKETS) & head_packet & (packet_left == 2'd0)
                      & (packet_open ? (head_group != 2'd0) : packet_first);
  assign packet_discard = head_packet
                        & (((frame_state == PACKETS) & ~packet_open & (head_group != 2'd0))
                          | ((frame_state == SHOW) & ~fetch));

  always_comb begin
    pop = 1'b0;
    if (!running) begin
      pop = fifo_valid;
    end else if (drain) begin
      pop = fifo_valid & ~head_info;
    end else if (late_info || (frame_state == WAIT_INFO)) begin
      pop = fifo_valid;
    end else if (fetch) begin
      pop = head_pixels;
    end else begin
      pop = packet_start | packet_discard;
    end
  end

  assign fifo_ready = pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= 1'b0;
    end else begin
      popped <= pop;
    end
  end

  // frame sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_state <= DONE;
      drain <= 1'b0;
      late_info <= 1'b0;
    end else if (!running) begin
      frame_state <= DONE;
      drain <= 1'b0;
      late_info <= 1'b0;
    end else begin
      if (drain && fifo_valid && (head_info || (head_pixels && head_last))) begin
        drain <= 1'b0;
      end

      if (frame_start) begin
        frame_state <= WAIT_INFO;
        late_info <= 1'b0;
        if ((frame_state == PACKETS) || (frame_state == SHOW)) begin
          drain <= 1'b1;
        end
      end else if (drain) begin
        if (active_line_start && (frame_state == WAIT_INFO)) begin
          frame_state <= BLACK;
          late_info <= 1'b1;
        end
      end else if (late_info) begin
        if (head_info) begin
          late_info <= 1'b0;
          drain <= ~head_none;
        end
      end else begin
        case (frame_state)
          WAIT_INFO: begin
            if (head_info) begin
              if (head_none) begin
                frame_state <= BLACK;
              end else if (head_oversize) begin
                frame_state <= BLACK;
                drain <= 1'b1;
              end else begin
                frame_state <= PACKETS;
              end
            end else if (active_line_start) begin
              frame_state <= BLACK;
              late_info <= 1'b1;
            end
          end

          PACKETS: begin
            if (active_line_start || head_pixels) begin
              frame_state <= SHOW;
            end
          end

          SHOW: begin
            if (fetch) begin
              if (!head_pixels) begin
                frame_state <= BLACK;
                drain <= 1'b1;
              end else if (head_last) begin
                frame_state <= DONE;
              end
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (info_taken) begin
      frame_width <= fifo_data[INFO_WIDTH_LSB +: 13];
      frame_height <= fifo_data[INFO_HEIGHT_LSB +: 13];
    end
  end

  // pixels of the current FIFO word
  assign hold_index = x[1:0] - 2'd1;

  always_comb begin
    pixel = 30'd0;
    if (fetch) begin
      pixel = head_pixels ? fifo_data[29:0] : 30'd0;
    end else if (active && ((frame_state == SHOW) || (frame_state == DONE)) && in_frame) begin
      pixel = pixel_hold[30*hold_index +: 30];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch && head_pixels) begin
      pixel_hold <= fifo_data[119:30];
    end
  end

  // packet replay
  always_ff @(posedge clk) begin
    if (rst || !running) begin
      packet_left <= 2'd0;
      packet_open <= 1'b0;
      pkt_vld_q <= 1'b0;
      pkt_sop_q <= 1'b0;
      pkt_dat_q <= '0;
    end else if (packet_left != 2'd0) begin
      packet_left <= packet_left - 2'd1;
      pkt_vld_q <= 1'b1;
      pkt_sop_q <= 1'b0;
      pkt_dat_q <= packet_hold[31:0];
    end else if (packet_start) begin
      packet_left <= 2'd2;
      packet_open <= head_group != 2'd2;
      pkt_vld_q <= 1'b1;
      pkt_sop_q <= head_group == 2'd0;
      pkt_dat_q <= fifo_data[31:0];
    end else begin
      pkt_vld_q <= 1'b0;
      pkt_sop_q <= 1'b0;
      if (frame_state != PACKETS) begin
        packet_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      packet_hold <= fifo_data[95:32];
    end else if (packet_left != 2'd0) begin
      packet_hold <= {32'd0, packet_hold[63:32]};
    end
  end

  // video outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      pix_q <= '0;
      de_q <= 1'b0;
      hs_q <= 1'b0;
      vs_q <= 1'b0;
    end else begin
      pix_q <= pixel;
      de_q <= active;
      hs_q <= running ? ~(h_count < h_sync_end) ^ hsync_level : ~hsync_high;
      vs_q <= running ? ~(v_count < v_sync_end) ^ vsync_level : ~vsync_high;
    end
  end

  // frame start toward the reader
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start_toggle <= 1'b0;
    end else if (frame_start) begin
      frame_start_toggle <= ~frame_start_toggle;
    end
  end

  // counters
  assign info_taken = (frame_state == WAIT_INFO) & ~drain & ~late_info & head_info;
  assign none_event = (frame_state == WAIT_INFO) & ~late_info
                    & ((info_taken & head_none) | (active_line_start & ~info_taken));
  assign oversize_event = info_taken & ~head_none & head_oversize;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_out <= '0;
      black_none <= '0;
      black_oversize <= '0;
      underruns <= '0;
    end else if (running) begin
      if (frame_start && (frames_out != '1)) begin
        frames_out <= frames_out + 32'd1;
      end
      if (none_event && (black_none != '1)) begin
        black_none <= black_none + 32'd1;
      end
      if (oversize_event && (black_oversize != '1)) begin
        black_oversize <= black_oversize + 32'd1;
      end
      if (fetch && !head_pixels && (underruns != '1)) begin
        underruns <= underruns + 32'd1;
      end
    end
  end

  // reset gate: every sink output is 0 from the cycle the reset pin falls
  assign snk_pix = pix_q & {30{~port_block}};
  assign snk_de = de_q & ~port_block;
  assign snk_hs = hs_q & ~port_block;
  assign snk_vs = vs_q & ~port_block;
  assign snk_pkt_vld = pkt_vld_q & ~port_block;
  assign snk_pkt_sop = pkt_sop_q & ~port_block;
  assign snk_pkt_dat = pkt_dat_q & {32{~port_block}};

endmodule
