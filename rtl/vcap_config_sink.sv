module vcap_config_sink
  import vcap_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_block,
  input  logic        core_closing,

  input  logic        cfg_rx_vld,
  input  logic        cfg_rx_sop,
  input  logic [31:0] cfg_rx_dat,
  output logic        cfg_rx_rdy,
  output logic        cfg_tx_vld,
  output logic        cfg_tx_sop,
  output logic [31:0] cfg_tx_dat,
  input  logic        cfg_tx_rdy,

  // request FIFO write side and response FIFO read side
  output logic        request_valid,
  input  logic        request_ready,
  output logic [48:0] request_data,
  input  logic        response_valid,
  output logic        response_ready,
  input  logic [31:0] response_data,

  output logic        raster_enable,
  output logic        hsync_high,
  output logic        vsync_high,
  output logic [12:0] h_active,
  output logic [12:0] h_front,
  output logic [12:0] h_sync,
  output logic [12:0] h_back,
  output logic [12:0] v_active,
  output logic [12:0] v_front,
  output logic [12:0] v_sync,
  output logic [12:0] v_back,

  input  logic [31:0] frames_out,
  input  logic [31:0] black_none,
  input  logic [31:0] black_oversize,
  input  logic [31:0] underruns
);

  typedef enum logic [1:0] {
    HEAD,
    WRITE,
    SKIP,
    READ
  } parse_t;

  parse_t state;

  // The reset gate closes cfg_rx_rdy at once, but the flops here learn of it only through a
  // synchronizer. A word bound for the core therefore waits three cycles in the receive buffer
  // before it is pushed, and words taken in that window are dropped when the synchronized block
  // arrives, so a core write that the sender saw refused is never applied. Every other word is
  // parsed at once, because the sink reset that follows undoes its effect.
  logic        block_synced;
  logic        front_rst;

  vcap_sync #(
    .STAGES(2),
    .WIDTH(1)
  ) u_block_sync (
    .clk(clk),
    .d(port_block),
    .q(block_synced)
  );

  assign front_rst = rst | block_synced;

  // receive buffer
  logic [32:0] receive_buffer [4];
  logic [2:0]  write_pointer;
  logic [2:0]  write_history [3];
  logic [2:0]  read_pointer;
  logic [2:0]  used_next;
  logic        receive_ready;
  logic        accept;
  logic        head_valid;
  logic [2:0]  aged_words;
  logic        head_aged;
  logic        head_sop;
  logic [31:0] head_data;
  logic        pop;

  assign accept = cfg_rx_vld & receive_ready & ~core_closing;
  assign head_valid = write_pointer != read_pointer;
  // Words parsed at once can leave the read pointer up to three ahead of the delayed write
  // pointer, so a gap of 5 to 7 is such a lead and not an aged word.
  assign aged_words = write_history[2] - read_pointer;
  assign head_aged = (aged_words != 3'd0) && (aged_words <= 3'd4);
  assign head_sop = receive_buffer[read_pointer[1:0]][32];
  assign head_data = receive_buffer[read_pointer[1:0]][31:0];
  assign used_next = write_pointer + {2'd0, accept} - read_pointer - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (front_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      for (int i = 0; i < 3; i++) begin
        write_history[i] <= '0;
      end
      receive_ready <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      write_history[0] <= write_pointer;
      write_history[1] <= write_history[0];
      write_history[2] <= write_history[1];
      receive_ready <= ~core_closing & (used_next != 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      receive_buffer[write_pointer[1:0]] <= {cfg_rx_sop, cfg_rx_dat};
    end
  end

  assign cfg_rx_rdy = receive_ready & ~port_block & ~core_closing;

  // registers
  logic [2:0]  raster_control;
  logic [31:0] cfg_errors;
  logic        error_event;
  logic        sink_write;
  logic [15:0] write_address;

  assign raster_enable = raster_control[0];
  assign hsync_high = raster_control[1];
  assign vsync_high = raster_control[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      raster_control <= 3'b110;
      h_active <= '0;
      h_front <= '0;
      h_sync <= '0;
      h_back <= '0;
      v_active <= '0;
      v_front <= '0;
      v_sync <= '0;
      v_back <= '0;
    end else if (sink_write) begin
      case (write_address)
        ADDR_RASTER_CTRL: raster_control <= head_data[2:0];
        ADDR_H_ACTIVE: h_active <= head_data[12:0];
        ADDR_H_FRONT: h_front <= head_data[12:0];
        ADDR_H_SYNC: h_sync <= head_data[12:0];
        ADDR_H_BACK: h_back <= head_data[12:0];
        ADDR_V_ACTIVE: v_active <= head_data[12:0];
        ADDR_V_FRONT: v_front <= head_data[12:0];
        ADDR_V_SYNC: v_sync <= head_data[12:0];
        ADDR_V_BACK: v_back <= head_data[12:0];
        default: begin
        end
      endcase
    end
  end

  function automatic logic [31:0] sink_register(input logic [15:0] address);
    case (address)
      ADDR_RASTER_CTRL: return {29'd0, raster_control};
      ADDR_H_ACTIVE: return {19'd0, h_active};
      ADDR_H_FRONT: return {19'd0, h_front};
      ADDR_H_SYNC: return {19'd0, h_sync};
      ADDR_H_BACK: return {19'd0, h_back};
      ADDR_V_ACTIVE: return {19'd0, v_active};
      ADDR_V_FRONT: return {19'd0, v_front};
      ADDR_V_SYNC: return {19'd0, v_sync};
      ADDR_V_BACK: return {19'd0, v_back};
      ADDR_FRAMES_OUT: return frames_out;
      ADDR_BLACK_NONE: return black_none;
      ADDR_BLACK_OVERSIZE: return black_oversize;
      ADDR_UNDERRUNS: return underruns;
      ADDR_CFG_ERRORS: return cfg_errors;
      default: return 32'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_errors <= '0;
    end else if (error_event && (cfg_errors != '1)) begin
      cfg_errors <= cfg_errors + 32'd1;
    end
  end

  // request parser
  logic [3:0]  head_op;
  logic [11:0] head_count;
  logic [11:0] write_left;
  logic        write_core;

  assign head_op = head_data[31:28];
  assign head_count = head_data[27:16];
  assign write_core = write_address[15:12] != 4'd0;

  // read in progress
  logic [11:0] read_count;
  logic [15:0] read_address;
  logic        read_has_core;
  logic        core_lost;
  logic [11:0] request_left;
  logic [15:0] request_address;
  logic        request_core;
  logic [11:0] response_left;
  logic [15:0] response_address;
  logic        response_core;
  logic        header_sent;
  logic        read_push;
  logic        write_push;
  logic        transmit_free;
  logic        transmit_load;
  logic        transmit_sop;
  logic [31:0] transmit_data;
  logic        read_finish;
  logic [15:0] read_end;
  logic        cfg_tx_vld_q;

  assign request_core = request_address[15:12] != 4'd0;
  assign response_core = response_address[15:12] != 4'd0;
  assign read_end = head_data[15:0] + {4'd0, head_count} - 16'd1;
  assign transmit_free = ~cfg_tx_vld_q | cfg_tx_rdy;

  always_comb begin
    pop = 1'b0;
    error_event = 1'b0;
    sink_write = 1'b0;
    write_push = 1'b0;
    case (state)
      HEAD: begin
        if (head_valid) begin
          pop = 1'b1;
          if (!head_sop) begin
            error_event = 1'b1;
          end else if (!(((head_op == OP_WRITE) || (head_op == OP_READ)) && (head_count != 12'd0))) begin
            error_event = 1'b1;
          end
        end
      end
      SKIP: begin
        pop = head_valid & ~head_sop;
      end
      WRITE: begin
        if (head_valid) begin
          if (head_sop) begin
            error_event = 1'b1;
          end else if (write_core) begin
            write_push = head_aged;
            pop = head_aged & request_ready;
          end else begin
            sink_write = 1'b1;
            pop = 1'b1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  assign read_push = (state == READ) & (request_left != 12'd0) & request_core & ~core_lost;
  assign request_valid = write_push | read_push;
  assign request_data = write_push ? {1'b1, write_address, head_data} : {1'b0, request_address, 32'd0};

  always_ff @(posedge clk) begin
    if (front_rst) begin
      state <= HEAD;
    end else begin
      case (state)
        HEAD: begin
          if (head_valid) begin
            if (!head_sop) begin
              state <= SKIP;
            end else if ((head_op == OP_WRITE) && (head_count != 12'd0)) begin
              state <= WRITE;
            end else if ((head_op == OP_READ) && (head_count != 12'd0)) begin
              state <= READ;
            end else if ((head_op != OP_WRITE) && (head_op != OP_READ)) begin
              state <= SKIP;
            end
          end
        end
        SKIP: begin
          if (head_valid && head_sop) begin
            state <= HEAD;
          end
        end
        WRITE: begin
          if (head_valid && (head_sop || (pop && (write_left == 12'd1)))) begin
            state <= HEAD;
          end
        end
        READ: begin
          if (read_finish) begin
            state <= HEAD;
          end
        end
        default: state <= HEAD;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == HEAD) && head_valid) begin
      write_address <= head_data[15:0];
      write_left <= head_count;
    end else if ((state == WRITE) && pop) begin
      write_address <= write_address + 16'd1;
      write_left <= write_left - 12'd1;
    end
  end

  // read: requests toward the core run ahead of the response words
  always_ff @(posedge clk) begin
    if ((state == HEAD) && head_valid) begin
      read_count <= head_count;
      read_address <= head_data[15:0];
      read_has_core <= (head_data[15:12] != 4'd0) | (read_end[15:12] != 4'd0);
      request_left <= head_count;
      request_address <= head_data[15:0];
      response_left <= head_count;
      response_address <= head_data[15:0];
    end else if (state == READ) begin
      if ((request_left != 12'd0) && (!request_core || (request_ready && !core_lost))) begin
        request_left <= request_left - 12'd1;
        request_address <= request_address + 16'd1;
      end
      if (transmit_load && header_sent) begin
        response_left <= response_left - 12'd1;
        response_address <= response_address + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (front_rst || (state != READ)) begin
      header_sent <= 1'b0;
      core_lost <= 1'b0;
    end else begin
      if (transmit_load) begin
        header_sent <= 1'b1;
      end
      if (core_closing) begin
        core_lost <= 1'b1;
      end
    end
  end

  // response words
  always_comb begin
    transmit_load = 1'b0;
    transmit_sop = 1'b0;
    transmit_data = 32'd0;
    response_ready = 1'b0;
    read_finish = 1'b0;
    if ((state == READ) && transmit_free) begin
      if (core_lost && read_has_core) begin
        transmit_load = 1'b1;
        transmit_sop = 1'b1;
        transmit_data = {OP_ERROR, read_count, read_address};
        read_finish = 1'b1;
      end else if (!header_sent) begin
        transmit_load = !response_core || response_valid;
        transmit_sop = 1'b1;
        transmit_data = {OP_READ_DATA, read_count, read_address};
      end else if (!response_core) begin
        transmit_load = 1'b1;
        transmit_data = sink_register(response_address);
        read_finish = response_left == 12'd1;
      end else begin
        transmit_load = response_valid;
        response_ready = response_valid;
        transmit_data = response_data;
        read_finish = response_valid && (response_left == 12'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (front_rst) begin
      cfg_tx_vld_q <= 1'b0;
      cfg_tx_sop <= 1'b0;
    end else if (transmit_load) begin
      cfg_tx_vld_q <= 1'b1;
      cfg_tx_sop <= transmit_sop;
    end else if (cfg_tx_rdy) begin
      cfg_tx_vld_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (transmit_load) begin
      cfg_tx_dat <= transmit_data;
    end
  end

  assign cfg_tx_vld = cfg_tx_vld_q & ~port_block;

endmodule
