module vcap_axi_skid #(
  parameter int WIDTH = 8,
  parameter int RESET_WIDTH = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;

  // out_ready comes straight from a pin and reaches only the load selects below
  assign out_free = out_ready | ~out_valid;
  assign in_ready = ~skid_valid;

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | in_valid;
    end
  end

  // control fields sit in the low RESET_WIDTH bits and change only with a beat, the rest is datapath
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_out_data
    if (bit_index < RESET_WIDTH) begin : g_reset
      always_ff @(posedge clk) begin
        if (rst) begin
          out_data[bit_index] <= 1'b0;
        end else if (out_free && (skid_valid || in_valid)) begin
          out_data[bit_index] <= skid_valid ? skid_data[bit_index] : in_data[bit_index];
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (out_free) begin
          out_data[bit_index] <= skid_valid ? skid_data[bit_index] : in_data[bit_index];
        end
      end
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // loads whenever empty so that its enable stays off the ready pin
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
