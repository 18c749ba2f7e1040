module vcap_sram_link (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] bank_read_data [2];
  logic        read_bank;

  fakeram7_256x32 u_bank0 (
    .rd_out(bank_read_data[0]),
    .addr_in(address[7:0]),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable & ~address[8])
  );

  fakeram7_256x32 u_bank1 (
    .rd_out(bank_read_data[1]),
    .addr_in(address[7:0]),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable & address[8])
  );

  always_ff @(posedge clk) begin
    if (enable && !write) begin
      read_bank <= address[8];
    end
  end

  always_ff @(posedge clk) begin
    read_data <= bank_read_data[read_bank];
  end

endmodule
