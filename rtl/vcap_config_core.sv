module vcap_config_core
  import vcap_pkg::*;
#(
  parameter int CW_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst,

  // request FIFO read side and response FIFO write side
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [48:0] request_data,
  output logic        response_valid,
  input  logic        response_ready,
  output logic [31:0] response_data,

  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  output logic        capture_enable,
  output logic [31:0] frame_budget,

  input  logic [31:0] frames_captured,
  input  logic [31:0] drop_budget,
  input  logic [31:0] drop_no_page,
  input  logic [31:0] drop_staging,
  input  logic [31:0] drop_malformed,
  input  logic [8:0]  free_head,
  input  logic [8:0]  free_tail,
  input  logic [9:0]  free_count,
  input  logic [3:0]  slot_complete,
  input  logic [31:0] frames_replayed,
  input  logic [31:0] decode_errors,

  // gray counts of the mem and vid domains
  input  logic [15:0] write_error_gray,
  input  logic [15:0] read_error_gray,
  input  logic [15:0] lost_pixels_gray,
  input  logic [7:0]  pkt_overflow_gray,
  input  logic [7:0]  pkt_late_gray,
  input  logic [7:0]  pkt_malformed_gray
);

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [7:0] short_gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // crossings into core_clk
  logic [31:0] mem_counts;
  logic [39:0] vid_counts;
  logic [15:0] write_errors;
  logic [15:0] read_errors;
  logic [15:0] lost_pixels;
  logic [7:0]  pkt_overflow;
  logic [7:0]  pkt_late;
  logic [7:0]  pkt_malformed;

  vcap_sync #(
    .STAGES(3),
    .WIDTH(32)
  ) u_mem_count_sync (
    .clk(clk),
    .d({read_error_gray, write_error_gray}),
    .q(mem_counts)
  );

  vcap_sync #(
    .STAGES(3),
    .WIDTH(40)
  ) u_vid_count_sync (
    .clk(clk),
    .d({pkt_malformed_gray, pkt_late_gray, pkt_overflow_gray, lost_pixels_gray}),
    .q(vid_counts)
  );

  assign write_errors = gray_to_binary(mem_counts[15:0]);
  assign read_errors = gray_to_binary(mem_counts[31:16]);
  assign lost_pixels = gray_to_binary(vid_counts[15:0]);
  assign pkt_overflow = short_gray_to_binary(vid_counts[23:16]);
  assign pkt_late = short_gray_to_binary(vid_counts[31:24]);
  assign pkt_malformed = short_gray_to_binary(vid_counts[39:32]);

  // request in hand
  logic        pending;
  logic        pending_write;
  logic [15:0] pending_address;
  logic [31:0] pending_data;
  logic        table_address;
  logic        guarded;
  logic        refused;
  logic [31:0] table_refused;
  logic [31:0] read_value;

  assign request_ready = ~pending & ~response_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (request_valid && request_ready) begin
      pending <= 1'b1;
    end else begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_ready) begin
      pending_write <= request_data[48];
      pending_address <= request_data[47:32];
      pending_data <= request_data[31:0];
    end
  end

  // pool and table words are writable only with capture disabled
  assign table_address = (pending_address >= ADDR_TABLE_BASE)
                       && (pending_address <= ADDR_TABLE_LAST)
                       && ((pending_address[5:0] < 6'(CW_ENTRIES))
                         || (pending_address[5:0] == 6'(TABLE_ESCAPE_INDEX)));
  assign guarded = table_address
                 || ((pending_address >= ADDR_LINK_BASE) && (pending_address <= ADDR_LINK_LAST))
                 || ((pending_address >= ADDR_FREE_HEAD) && (pending_address <= ADDR_FREE_COUNT));
  assign refused = guarded & capture_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_enable <= 1'b0;
      frame_budget <= '0;
      reg_write <= 1'b0;
      table_refused <= '0;
    end else begin
      reg_write <= pending && pending_write && guarded && !refused;
      if (pending && pending_write) begin
        if (pending_address == ADDR_CTRL) begin
          capture_enable <= pending_data[0];
        end
        if (pending_address == ADDR_FRAME_BUDGET) begin
          frame_budget <= pending_data;
        end
        if (refused && (table_refused != '1)) begin
          table_refused <= table_refused + 32'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending && pending_write) begin
      reg_address <= pending_address;
      reg_write_data <= pending_data;
    end
  end

  // register reads
  always_comb begin
    case (pending_address)
      ADDR_CTRL: read_value = {31'd0, capture_enable};
      ADDR_FRAME_BUDGET: read_value = frame_budget;
      ADDR_FREE_HEAD: read_value = {23'd0, free_head};
      ADDR_FREE_TAIL: read_value = {23'd0, free_tail};
      ADDR_FREE_COUNT: read_value = {22'd0, free_count};
      ADDR_FRAMES_CAPTURED: read_value = frames_captured;
      ADDR_DROP_BUDGET: read_value = drop_budget;
      ADDR_DROP_NO_PAGE: read_value = drop_no_page;
      ADDR_DROP_STAGING: read_value = drop_staging;
      ADDR_DROP_MALFORMED: read_value = drop_malformed;
      ADDR_TABLE_REFUSED: read_value = table_refused;
      ADDR_FRAMES_REPLAYED: read_value = frames_replayed;
      ADDR_DECODE_ERRORS: read_value = decode_errors;
      ADDR_AXI_ERRORS: read_value = {read_errors, write_errors};
      ADDR_LOST_PIXELS: read_value = {16'd0, lost_pixels};
      ADDR_PKT_COUNTS: read_value = {8'd0, pkt_malformed, pkt_late, pkt_overflow};
      ADDR_STATUS: read_value = {17'd0, free_count, slot_complete, capture_enable};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else if (pending && !pending_write) begin
      response_valid <= 1'b1;
    end else if (response_ready) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending && !pending_write) begin
      response_data <= read_value;
    end
  end

endmodule
