module vcap_axi_master
  import vcap_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_closing_in_mem,
  input  logic         mem_port_block,
  output logic         mem_quiet_for_core,

  // write descriptors and write staging, read sides
  input  logic         write_descriptor_valid,
  output logic         write_descriptor_ready,
  input  logic [42:0]  write_descriptor_data,
  input  logic         write_staging_valid,
  output logic         write_staging_ready,
  input  logic [127:0] write_staging_data,

  // read descriptors, read side, and read staging, write side
  input  logic         read_descriptor_valid,
  output logic         read_descriptor_ready,
  input  logic [39:0]  read_descriptor_data,
  output logic         read_staging_valid,
  output logic [127:0] read_staging_data,
  input  logic [7:0]   read_staging_level,

  // status counts toward the core
  output logic [7:0]   completion_gray,
  output logic [15:0]  write_error_gray,
  output logic [15:0]  read_error_gray,

  // axi4 master
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  // writes keep as many bursts open as the staging buffer holds, to ride out a long write response
  localparam int WRITE_OUTSTANDING = 8;
  localparam int READ_OUTSTANDING = 4;

  // read staging room kept back for beats already accepted but not yet in the level
  localparam logic [7:0] READ_ROOM_LIMIT = 8'd124;

  logic closing;

  assign closing = core_closing_in_mem;

  // write descriptor register
  logic        write_held;
  logic [35:0] write_address;
  logic [3:0]  write_length;
  logic        write_last;
  logic        write_discard;
  logic        write_take;
  logic        write_issue;
  logic        aw_in_ready;
  logic        aw_out_valid;
  logic [39:0] aw_out_data;
  logic [3:0]  write_outstanding;
  logic [3:0]  burst_count;

  assign write_take = write_held && !closing && (burst_count != 4'(WRITE_OUTSTANDING))
                      && (write_discard || (aw_in_ready && (write_outstanding != 4'(WRITE_OUTSTANDING))));
  assign write_issue = write_take && !write_discard;
  assign write_descriptor_ready = !closing && (!write_held || write_take);

  // a descriptor held at a core reset is dropped, its words are flushed with the staging buffer
  always_ff @(posedge clk) begin
    if (rst || closing) begin
      write_held <= 1'b0;
    end else if (write_descriptor_ready) begin
      write_held <= write_descriptor_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_descriptor_ready && write_descriptor_valid) begin
      write_address <= write_descriptor_data[DESC_ADDRESS_MSB:DESC_ADDRESS_LSB];
      write_length <= write_descriptor_data[DESC_LENGTH_MSB:DESC_LENGTH_LSB];
      write_last <= write_descriptor_data[DESC_LAST];
      write_discard <= write_descriptor_data[DESC_DISCARD];
    end
  end

  // write address channel
  vcap_axi_skid #(
    .WIDTH(40),
    .RESET_WIDTH(4)
  ) u_aw_skid (
    .clk,
    .rst,
    .in_valid(write_issue),
    .in_ready(aw_in_ready),
    .in_data({write_address, write_length}),
    .out_valid(aw_out_valid),
    .out_ready(axi_awready),
    .out_data(aw_out_data)
  );

  assign axi_awaddr = {aw_out_data[39:4], 4'b0000};
  assign axi_awlen = {4'b0000, aw_out_data[3:0]};
  assign axi_awvalid = aw_out_valid & ~mem_port_block;

  // bursts owed on w, in address order, discard bursts included
  logic [3:0]   burst_length [WRITE_OUTSTANDING];
  logic         burst_discard [WRITE_OUTSTANDING];
  logic [2:0]   burst_write_pointer;
  logic [2:0]   burst_read_pointer;
  logic [3:0]   beat_count;
  logic         beat_last;
  logic         head_discard;
  logic         w_in_ready;
  logic         w_out_valid;
  logic [128:0] w_out_data;
  logic         w_go;
  logic         aw_handshake_q;
  logic [3:0]   addresses_open;
  logic         address_sent;
  logic         burst_done;

  assign head_discard = burst_discard[burst_read_pointer];
  assign beat_last = beat_count == burst_length[burst_read_pointer];
  assign w_go = (burst_count != 4'd0) && write_staging_valid && (head_discard || (w_in_ready && address_sent));

  // write addresses taken by the slave whose bursts still owe beats. A beat enters the W
  // register only once its burst's address has been taken, so no W beat leaves ahead of it.
  assign address_sent = aw_handshake_q || (addresses_open != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_handshake_q <= 1'b0;
      addresses_open <= 4'd0;
    end else begin
      aw_handshake_q <= aw_out_valid && axi_awready;
      addresses_open <= addresses_open + 4'(aw_handshake_q) - 4'(burst_done && !head_discard);
    end
  end

  assign burst_done = w_go && beat_last;
  assign write_staging_ready = w_go;

  always_ff @(posedge clk) begin
    if (write_take) begin
      burst_length[burst_write_pointer] <= write_length;
      burst_discard[burst_write_pointer] <= write_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_write_pointer <= 3'd0;
      burst_read_pointer <= 3'd0;
      burst_count <= 4'd0;
      beat_count <= 4'd0;
    end else begin
      if (write_take) begin
        burst_write_pointer <= burst_write_pointer + 3'd1;
      end
      if (burst_done) begin
        burst_read_pointer <= burst_read_pointer + 3'd1;
      end
      burst_count <= burst_count + 4'(write_take) - 4'(burst_done);
      if (w_go) begin
        beat_count <= beat_last ? 4'd0 : beat_count + 4'd1;
      end
    end
  end

  // write data channel
  vcap_axi_skid #(
    .WIDTH(129),
    .RESET_WIDTH(1)
  ) u_w_skid (
    .clk,
    .rst,
    .in_valid(w_go && !head_discard),
    .in_ready(w_in_ready),
    .in_data({write_staging_data, beat_last}),
    .out_valid(w_out_valid),
    .out_ready(axi_wready),
    .out_data(w_out_data)
  );

  assign axi_wdata = w_out_data[128:1];
  assign axi_wlast = w_out_data[0];
  assign axi_wvalid = w_out_valid & ~mem_port_block;

  // write response channel, registered at the pins
  logic       bready;
  logic       bready_seen;
  logic       bvalid_in;
  logic [1:0] bresp_in;
  logic       response_take;
  logic       response_last [WRITE_OUTSTANDING];
  logic [2:0] response_write_pointer;
  logic [2:0] response_read_pointer;

  always_ff @(posedge clk) begin
    bresp_in <= axi_bresp;
    if (rst) begin
      bvalid_in <= 1'b0;
      bready <= 1'b0;
      bready_seen <= 1'b0;
    end else begin
      bvalid_in <= axi_bvalid;
      bready <= 1'b1;
      bready_seen <= bready;
    end
  end

  assign axi_bready = bready & ~mem_port_block;
  assign response_take = bvalid_in && bready_seen && (write_outstanding != 4'd0);

  always_ff @(posedge clk) begin
    if (write_issue) begin
      response_last[response_write_pointer] <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_write_pointer <= 3'd0;
      response_read_pointer <= 3'd0;
      write_outstanding <= 4'd0;
    end else begin
      if (write_issue) begin
        response_write_pointer <= response_write_pointer + 3'd1;
      end
      if (response_take) begin
        response_read_pointer <= response_read_pointer + 3'd1;
      end
      write_outstanding <= write_outstanding + 4'(write_issue) - 4'(response_take);
    end
  end

  vcap_gray_counter #(
    .WIDTH(8),
    .SATURATE(1'b0)
  ) u_completion_count (
    .clk,
    .rst,
    .increment(response_take && response_last[response_read_pointer]),
    .gray(completion_gray)
  );

  vcap_gray_counter #(
    .WIDTH(16),
    .SATURATE(1'b1)
  ) u_write_error_count (
    .clk,
    .rst,
    .increment(response_take && (bresp_in != 2'b00)),
    .gray(write_error_gray)
  );

  // read descriptor register
  logic        read_held;
  logic [35:0] read_address;
  logic [3:0]  read_length;
  logic        read_take;
  logic        ar_in_ready;
  logic        ar_out_valid;
  logic [39:0] ar_out_data;
  logic [2:0]  read_outstanding;
  logic        read_end;

  assign read_take = read_held && !closing && ar_in_ready && (read_outstanding != 3'(READ_OUTSTANDING));
  assign read_descriptor_ready = !closing && (!read_held || read_take);

  always_ff @(posedge clk) begin
    if (rst || closing) begin
      read_held <= 1'b0;
    end else if (read_descriptor_ready) begin
      read_held <= read_descriptor_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_descriptor_ready && read_descriptor_valid) begin
      read_address <= read_descriptor_data[DESC_ADDRESS_MSB:DESC_ADDRESS_LSB];
      read_length <= read_descriptor_data[DESC_LENGTH_MSB:DESC_LENGTH_LSB];
    end
  end

  // read address channel
  vcap_axi_skid #(
    .WIDTH(40),
    .RESET_WIDTH(4)
  ) u_ar_skid (
    .clk,
    .rst,
    .in_valid(read_take),
    .in_ready(ar_in_ready),
    .in_data({read_address, read_length}),
    .out_valid(ar_out_valid),
    .out_ready(axi_arready),
    .out_data(ar_out_data)
  );

  assign axi_araddr = {ar_out_data[39:4], 4'b0000};
  assign axi_arlen = {4'b0000, ar_out_data[3:0]};
  assign axi_arvalid = ar_out_valid & ~mem_port_block;

  // read data channel, registered at the pins
  logic         rready;
  logic         rready_seen;
  logic         rvalid_in;
  logic [127:0] rdata_in;
  logic [1:0]   rresp_in;
  logic         rlast_in;
  logic         beat_take;

  always_ff @(posedge clk) begin
    rdata_in <= axi_rdata;
    rresp_in <= axi_rresp;
    rlast_in <= axi_rlast;
    if (rst) begin
      rvalid_in <= 1'b0;
      rready <= 1'b0;
      rready_seen <= 1'b0;
    end else begin
      rvalid_in <= axi_rvalid;
      rready <= closing || (read_staging_level < READ_ROOM_LIMIT);
      rready_seen <= rready;
    end
  end

  assign axi_rready = rready & ~mem_port_block;
  assign beat_take = rvalid_in && rready_seen;
  assign read_end = beat_take && rlast_in && (read_outstanding != 3'd0);

  // beats of reads issued before a core reset are taken and dropped
  assign read_staging_valid = beat_take && !closing;
  assign read_staging_data = rdata_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_outstanding <= 3'd0;
    end else begin
      read_outstanding <= read_outstanding + 3'(read_take) - 3'(read_end);
    end
  end

  vcap_gray_counter #(
    .WIDTH(16),
    .SATURATE(1'b1)
  ) u_read_error_count (
    .clk,
    .rst,
    .increment(beat_take && (rresp_in != 2'b00)),
    .gray(read_error_gray)
  );

  // quiet toward the core: nothing issued is still owed on any channel
  // write responses are waited for too, so no completion from before a core reset can follow it
  logic idle;

  assign idle = !aw_out_valid && aw_in_ready && !ar_out_valid && ar_in_ready
                && !w_out_valid && w_in_ready && (burst_count == 4'd0)
                && (write_outstanding == 4'd0) && (read_outstanding == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_quiet_for_core <= 1'b0;
    end else begin
      mem_quiet_for_core <= closing && idle;
    end
  end

endmodule
