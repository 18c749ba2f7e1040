module vcap_rf_128x128 (
  input  logic         write_clock,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_clock,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data
);

  fakeregfile_128x64 u_low (
    .rdata_out(read_data[63:0]),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .rclk(read_clock),
    .wdata_in(write_data[63:0]),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wclk(write_clock),
    .wmask_in({64{1'b1}})
  );

  fakeregfile_128x64 u_high (
    .rdata_out(read_data[127:64]),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .rclk(read_clock),
    .wdata_in(write_data[127:64]),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wclk(write_clock),
    .wmask_in({64{1'b1}})
  );

endmodule
