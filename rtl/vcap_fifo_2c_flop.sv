module vcap_fifo_2c_flop #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 32,
  parameter int READ_STAGES = 3,
  parameter int WRITE_STAGES = 2
) (
  input  logic                   write_clock,
  input  logic                   write_rst,
  input  logic                   write_valid,
  output logic                   write_ready,
  input  logic [WIDTH-1:0]       write_data,
  output logic [$clog2(DEPTH):0] write_level,
  input  logic                   read_clock,
  input  logic                   read_rst,
  output logic                   read_valid,
  input  logic                   read_ready,
  output logic [WIDTH-1:0]       read_data,
  output logic [$clog2(DEPTH):0] read_level
);

  localparam int ADDRESS = $clog2(DEPTH);
  localparam int POINTER = ADDRESS + 1;

  function automatic logic [POINTER-1:0] to_gray(input logic [POINTER-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER-1:0] to_binary(input logic [POINTER-1:0] gray);
    logic [POINTER-1:0] binary;
    binary[POINTER-1] = gray[POINTER-1];
    for (int i = POINTER - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [POINTER-1:0] write_gray;
  logic [POINTER-1:0] read_gray;
  logic [POINTER-1:0] write_gray_synced;
  logic [POINTER-1:0] read_gray_synced;

  // write side

  logic [WRITE_STAGES+1:0] write_open;
  logic                    write_active;
  logic [POINTER-1:0]      write_pointer;
  logic [POINTER-1:0]      write_pointer_next;
  logic                    write_full;
  logic                    push;
  logic [POINTER-1:0]      full_gray;
  logic [POINTER-1:0]      read_binary_synced;

  assign write_active = write_open[WRITE_STAGES+1];
  assign write_ready = write_active & ~write_full;
  assign push = write_valid & write_ready;
  assign write_pointer_next = write_pointer + 1'b1;
  assign full_gray = {~read_gray_synced[POINTER-1:POINTER-2], read_gray_synced[POINTER-3:0]};

  // a side opens only after the other side's pointer has been resampled since its reset
  always_ff @(posedge write_clock) begin
    if (write_rst) begin
      write_open <= '0;
    end else begin
      write_open <= {write_open[WRITE_STAGES:0], 1'b1};
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_rst) begin
      write_pointer <= '0;
      write_full <= 1'b0;
      write_gray <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer_next;
        write_full <= to_gray(write_pointer_next) == full_gray;
        write_gray <= to_gray(write_pointer_next);
      end else begin
        write_full <= to_gray(write_pointer) == full_gray;
      end
    end
  end

  always_ff @(posedge write_clock) begin
    if (push) begin
      storage[write_pointer[ADDRESS-1:0]] <= write_data;
    end
  end

  vcap_sync #(
    .STAGES(WRITE_STAGES),
    .WIDTH(POINTER)
  ) u_read_pointer_sync (
    .clk(write_clock),
    .d(read_gray),
    .q(read_gray_synced)
  );

  always_ff @(posedge write_clock) begin
    read_binary_synced <= to_binary(read_gray_synced);
  end

  always_ff @(posedge write_clock) begin
    if (write_rst) begin
      write_level <= '0;
    end else begin
      write_level <= write_pointer - read_binary_synced;
    end
  end

  // read side

  logic [READ_STAGES+1:0] read_open;
  logic                   read_active;
  logic [POINTER-1:0]     read_pointer;
  logic [POINTER-1:0]     read_pointer_next;
  logic                   read_empty;
  logic                   issue;
  logic                   pop;
  logic [WIDTH-1:0]       buffer [2];
  logic                   buffer_head;
  logic                   buffer_tail;
  logic [1:0]             buffer_count;
  logic [1:0]             buffer_count_next;
  logic [POINTER-1:0]     write_binary_synced;

  assign read_active = read_open[READ_STAGES+1];
  assign issue = read_active & ~read_empty & ~buffer_count[1];
  assign pop = read_valid & read_ready;
  assign read_pointer_next = read_pointer + 1'b1;
  assign read_data = buffer[buffer_head];
  assign buffer_count_next = buffer_count + {1'b0, issue} - {1'b0, pop};

  always_ff @(posedge read_clock) begin
    if (read_rst) begin
      read_open <= '0;
    end else begin
      read_open <= {read_open[READ_STAGES:0], 1'b1};
    end
  end

  vcap_sync #(
    .STAGES(READ_STAGES),
    .WIDTH(POINTER)
  ) u_write_pointer_sync (
    .clk(read_clock),
    .d(write_gray),
    .q(write_gray_synced)
  );

  always_ff @(posedge read_clock) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_empty <= 1'b1;
      read_gray <= '0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer_next;
        read_empty <= to_gray(read_pointer_next) == write_gray_synced;
        read_gray <= to_gray(read_pointer_next);
      end else begin
        read_empty <= to_gray(read_pointer) == write_gray_synced;
      end
    end
  end

  // read-ahead buffer
  always_ff @(posedge read_clock) begin
    if (issue) begin
      buffer[buffer_tail] <= storage[read_pointer[ADDRESS-1:0]];
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_rst) begin
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      buffer_count <= '0;
      read_valid <= 1'b0;
    end else begin
      if (issue) begin
        buffer_tail <= ~buffer_tail;
      end
      if (pop) begin
        buffer_head <= ~buffer_head;
      end
      buffer_count <= buffer_count_next;
      read_valid <= buffer_count_next != 2'd0;
    end
  end

  always_ff @(posedge read_clock) begin
    write_binary_synced <= to_binary(write_gray_synced);
  end

  always_ff @(posedge read_clock) begin
    if (read_rst) begin
      read_level <= '0;
    end else begin
      read_level <= write_binary_synced - read_pointer + {{(POINTER-2){1'b0}}, buffer_count};
    end
  end

endmodule
