module vcap_sram_line (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [9:0]   address,
  input  logic [119:0] write_data,
  output logic [119:0] read_data
);

  logic [3:0]   bank_enable;
  logic [127:0] bank_read_data [4];
  logic [1:0]   read_bank;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_enable[b] = enable & (address[9:8] == b);
  end

  fakeram_256x128 u_bank0 (
    .rd_out(bank_read_data[0]),
    .addr_in(address[7:0]),
    .we_in(write),
    .wd_in({8'd0, write_data}),
    .clk(clk),
    .ce_in(bank_enable[0])
  );

  fakeram_256x128 u_bank1 (
    .rd_out(bank_read_data[1]),
    .addr_in(address[7:0]),
    .we_in(write),
    .wd_in({8'd0, write_data}),
    .clk(clk),
    .ce_in(bank_enable[1])
  );

  fakeram_256x128 u_bank2 (
    .rd_out(bank_read_data[2]),
    .addr_in(address[7:0]),
    .we_in(write),
    .wd_in({8'd0, write_data}),
    .clk(clk),
    .ce_in(bank_enable[2])
  );

  fakeram_256x128 u_bank3 (
    .rd_out(bank_read_data[3]),
    .addr_in(address[7:0]),
    .we_in(write),
    .wd_in({8'd0, write_data}),
    .clk(clk),
    .ce_in(bank_enable[3])
  );

  // bank of the last read, so the output register follows the macro that holds it
  always_ff @(posedge clk) begin
    if (enable && !write) begin
      read_bank <= address[9:8];
    end
  end

  always_ff @(posedge clk) begin
    read_data <= bank_read_data[read_bank][119:0];
  end

endmodule
