module vcap_fifo_2c_ram #(
  parameter int DEPTH_LOG2 = 6,
  parameter int WIDTH = 128,
  parameter int READ_STAGES = 3,
  parameter int WRITE_STAGES = 2,
  parameter int BUFFER = 4
) (
  input  logic                write_clock,
  input  logic                write_rst,
  input  logic                write_valid,
  output logic                write_ready,
  input  logic [WIDTH-1:0]    write_data,
  output logic [DEPTH_LOG2:0] write_level,
  input  logic                read_clock,
  input  logic                read_rst,
  output logic                read_valid,
  input  logic                read_ready,
  output logic [WIDTH-1:0]    read_data,
  output logic [DEPTH_LOG2:0] read_level
);

  localparam int POINTER = DEPTH_LOG2 + 1;
  localparam int BUFFER_INDEX = $clog2(BUFFER);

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
  logic                    macro_write_enable;
  logic [DEPTH_LOG2-1:0]   macro_write_address;
  logic [127:0]            macro_write_data;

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
      macro_write_enable <= 1'b0;
      write_gray <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer_next;
        write_full <= to_gray(write_pointer_next) == full_gray;
      end else begin
        write_full <= to_gray(write_pointer) == full_gray;
      end
      macro_write_enable <= push;
      write_gray <= to_gray(write_pointer);
    end
  end

  always_ff @(posedge write_clock) begin
    macro_write_address <= write_pointer[DEPTH_LOG2-1:0];
    macro_write_data <= 128'(write_data);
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

  // storage

  logic                  macro_read_enable;
  logic [DEPTH_LOG2-1:0] macro_read_address;
  logic [127:0]          macro_read_data;

  if (DEPTH_LOG2 == 6) begin : g_storage
    vcap_rf_64x128 u_storage (
      .write_clock(write_clock),
      .write_enable(macro_write_enable),
      .write_address(macro_write_address),
      .write_data(macro_write_data),
      .read_clock(read_clock),
      .read_enable(macro_read_enable),
      .read_address(macro_read_address),
      .read_data(macro_read_data)
    );
  end else begin : g_storage
    vcap_rf_128x128 u_storage (
      .write_clock(write_clock),
      .write_enable(macro_write_enable),
      .write_address(macro_write_address),
      .write_data(macro_write_data),
      .read_clock(read_clock),
      .read_enable(macro_read_enable),
      .read_address(macro_read_address),
      .read_data(macro_read_data)
    );
  end

  // read side

  logic [READ_STAGES+1:0] read_open;
  logic                   read_active;
  logic [POINTER-1:0]     read_pointer;
  logic [POINTER-1:0]     read_pointer_next;
  logic                   read_empty;
  logic                   issue;
  logic                   pop;
  logic [BUFFER_INDEX:0]  credit_used;
  logic                   macro_data_valid;
  logic [WIDTH-1:0]       buffer [BUFFER];
  logic [BUFFER_INDEX-1:0] buffer_head;
  logic [BUFFER_INDEX-1:0] buffer_tail;
  logic [BUFFER_INDEX:0]  buffer_count;
  logic [BUFFER_INDEX:0]  buffer_count_next;
  logic [POINTER-1:0]     write_binary_synced;

  assign read_active = read_open[READ_STAGES+1];
  assign issue = read_active & ~read_empty & (credit_used < (BUFFER_INDEX+1)'(BUFFER));
  assign pop = read_valid & read_ready;
  assign read_pointer_next = read_pointer + 1'b1;
  assign read_data = buffer[buffer_head];
  assign buffer_count_next = buffer_count + (BUFFER_INDEX+1)'(macro_data_valid) - (BUFFER_INDEX+1)'(pop);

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

  // the published read pointer moves on the edge where the macro reads the word
  always_ff @(posedge read_clock) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_empty <= 1'b1;
      macro_read_enable <= 1'b0;
      macro_data_valid <= 1'b0;
      read_gray <= '0;
      credit_used <= '0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer_next;
        read_empty <= to_gray(read_pointer_next) == write_gray_synced;
      end else begin
        read_empty <= to_gray(read_pointer) == write_gray_synced;
      end
      macro_read_enable <= issue;
      macro_data_valid <= macro_read_enable;
      read_gray <= to_gray(read_pointer);
      credit_used <= credit_used + (BUFFER_INDEX+1)'(issue) - (BUFFER_INDEX+1)'(pop);
    end
  end

  always_ff @(posedge read_clock) begin
    macro_read_address <= read_pointer[DEPTH_LOG2-1:0];
  end

  // read-ahead buffer
  always_ff @(posedge read_clock) begin
    if (macro_data_valid) begin
      buffer[buffer_tail] <= macro_read_data[WIDTH-1:0];
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_rst) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      read_valid <= 1'b0;
    end else begin
      if (macro_data_valid) begin
        buffer_tail <= buffer_tail + 1'b1;
      end
      if (pop) begin
        buffer_head <= buffer_head + 1'b1;
      end
      buffer_count <= buffer_count_next;
      read_valid <= buffer_count_next != '0;
    end
  end

  always_ff @(posedge read_clock) begin
    write_binary_synced <= to_binary(write_gray_synced);
  end

  always_ff @(posedge read_clock) begin
    if (read_rst) begin
      read_level <= '0;
    end else begin
      read_level <= write_binary_synced - read_pointer + POINTER'(credit_used);
    end
  end

endmodule
