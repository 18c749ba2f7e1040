// both read_bank versions behind the same two banks, from the same start
module miter (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic [8:0]  address,
  input logic [31:0] write_data
);
  logic [31:0] bank_read_data [2];
  logic        read_bank;
  logic        mutant_bank;
  logic [31:0] read_data;
  logic [31:0] mutant_data;
  logic [1:0]  read_age = 2'b00;

  fakeram7_256x32 u_bank0 (.rd_out(bank_read_data[0]), .addr_in(address[7:0]), .we_in(write), .wd_in(write_data),
                           .clk(clk), .ce_in(enable & ~address[8]));
  fakeram7_256x32 u_bank1 (.rd_out(bank_read_data[1]), .addr_in(address[7:0]), .we_in(write), .wd_in(write_data),
                           .clk(clk), .ce_in(enable & address[8]));

  always_ff @(posedge clk) begin
    if (enable && !write) read_bank <= address[8];
    if (!write) mutant_bank <= address[8];
    read_data <= bank_read_data[read_bank];
    mutant_data <= bank_read_data[mutant_bank];
    read_age <= {read_age[0], enable & ~write};
  end

  // the allocator samples read data only in the second cycle after an enabled read
  always_comb begin
    if (read_age[1]) assert (read_data == mutant_data);
  end

  // and the bug is real elsewhere: read data can differ in other cycles
  always_comb cover (read_data != mutant_data);
endmodule
