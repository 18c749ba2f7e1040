module vcap_med (
  input  logic       clk,
  input  logic [9:0] left,
  input  logic [9:0] above,
  input  logic [9:0] above_left,
  input  logic [9:0] value,
  output logic [9:0] symbol
);

  // comparisons and the three candidate residuals side by side, then the choice
  logic       left_below_q;
  logic       corner_high_q;
  logic       corner_low_q;
  logic [9:0] minus_left_q;
  logic [9:0] minus_above_q;
  logic [9:0] value_corner_q;
  logic [9:0] left_above_q;
  logic [9:0] minus_plane;
  logic [9:0] residual;

  always_ff @(posedge clk) begin
    left_below_q <= left < above;
    corner_high_q <= (above_left >= left) & (above_left >= above);
    corner_low_q <= (above_left <= left) & (above_left <= above);
    minus_left_q <= value - left;
    minus_above_q <= value - above;
    value_corner_q <= value + above_left;
    left_above_q <= left + above;
  end

  assign minus_plane = value_corner_q - left_above_q;

  always_comb begin
    if (corner_high_q) begin
      residual = left_below_q ? minus_left_q : minus_above_q;
    end else if (corner_low_q) begin
      residual = left_below_q ? minus_above_q : minus_left_q;
    end else begin
      residual = minus_plane;
    end
  end

  // zigzag: 2s for s >= 0, -2s - 1 below
  assign symbol = {residual[8:0], 1'b0} ^ {10{residual[9]}};

endmodule
