module vcap_gray_counter #(
  parameter int WIDTH = 8,
  parameter bit SATURATE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             increment,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;
  logic             full;

  assign full = SATURATE && (&count);

  always_comb begin
    count_next = count;
    if (increment && !full) begin
      count_next = count + 1'b1;
    end
  end

  // the gray code is a flop of its own, so a reader in another clock sees one bit change per event
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      gray <= '0;
    end else begin
      count <= count_next;
      gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
