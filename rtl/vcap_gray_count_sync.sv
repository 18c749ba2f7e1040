module vcap_gray_count_sync #(
  parameter int WIDTH = 8,
  parameter int STAGES = 3
) (
  input  logic             source_clock,
  input  logic             source_rst,
  input  logic             source_event,
  output logic [WIDTH-1:0] source_gray,
  input  logic             destination_clock,
  input  logic             destination_rst,
  output logic [WIDTH-1:0] destination_events
);

  function automatic logic [WIDTH-1:0] to_binary(input logic [WIDTH-1:0] gray);
    logic [WIDTH-1:0] binary;
    binary[WIDTH-1] = gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] source_count;
  logic [WIDTH-1:0] source_count_next;
  logic [WIDTH-1:0] gray_synced;
  logic [WIDTH-1:0] received;
  logic [WIDTH-1:0] seen;

  assign source_count_next = source_count + 1'b1;

  always_ff @(posedge source_clock) begin
    if (source_rst) begin
      source_count <= '0;
      source_gray <= '0;
    end else if (source_event) begin
      source_count <= source_count_next;
      source_gray <= source_count_next ^ (source_count_next >> 1);
    end
  end

  vcap_sync #(
    .STAGES(STAGES),
    .WIDTH(WIDTH)
  ) u_count_sync (
    .clk(destination_clock),
    .d(source_gray),
    .q(gray_synced)
  );

  // events seen during reset are discarded, not reported afterwards
  always_ff @(posedge destination_clock) begin
    received <= to_binary(gray_synced);
    seen <= received;
  end

  always_ff @(posedge destination_clock) begin
    if (destination_rst) begin
      destination_events <= '0;
    end else begin
      destination_events <= received - seen;
    end
  end

endmodule
