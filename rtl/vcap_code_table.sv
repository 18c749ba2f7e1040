module vcap_code_table #(
  parameter int CW_ENTRIES = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [CW_ENTRIES:0]           entry_write,
  input  logic [25:0]                   entry_data,

  input  logic [9:0]                    symbol,
  output logic [21:0]                   field,
  output logic [4:0]                    field_length,

  output logic [32*(CW_ENTRIES+1)-1:0]  entries
);

  // table registers, one clock gate per entry; reset opens every gate

  logic [25:0] entry_value [CW_ENTRIES];
  logic [15:0] escape_value;

  for (genvar e = 0; e < CW_ENTRIES; e++) begin : g_entry
    logic        entry_clock;
    logic [25:0] value_q;

    vcap_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[e] | rst),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        value_q <= '0;
      end else begin
        value_q <= entry_data;
      end
    end

    assign entry_value[e] = value_q;
    assign entries[32*e +: 32] = {6'd0, value_q};
  end

  logic escape_clock;

  vcap_clock_gate u_escape_gate (
    .clk(clk),
    .enable(entry_write[CW_ENTRIES] | rst),
    .scan_en(scan_en),
    .gated_clk(escape_clock)
  );

  always_ff @(posedge escape_clock) begin
    if (rst) begin
      escape_value <= '0;
    end else begin
      escape_value <= entry_data[25:10];
    end
  end

  assign entries[32*CW_ENTRIES +: 32] = {6'd0, escape_value, 10'd0};

  // match

  logic [CW_ENTRIES-1:0] hit_q;
  logic [9:0]            symbol_q;

  always_ff @(posedge clk) begin
    for (int e = 0; e < CW_ENTRIES; e++) begin
      hit_q[e] <= (entry_value[e][25:22] != 4'd0) & (entry_value[e][9:0] == symbol);
    end
    symbol_q <= symbol;
  end

  // lowest matching entry

  logic [CW_ENTRIES-1:0] first;
  logic [11:0]           code;
  logic [3:0]            length;
  logic                  found;
  logic [11:0]           code_q;
  logic [3:0]            length_q;
  logic                  found_q;
  logic [9:0]            raw_q;

  always_comb begin
    found = 1'b0;
    for (int e = 0; e < CW_ENTRIES; e++) begin
      first[e] = hit_q[e] & ~found;
      found = found | hit_q[e];
    end
    code = '0;
    length = '0;
    for (int e = 0; e < CW_ENTRIES; e++) begin
      code = code | ({12{first[e]}} & entry_value[e][21:10]);
      length = length | ({4{first[e]}} & entry_value[e][25:22]);
    end
  end

  always_ff @(posedge clk) begin
    code_q <= code;
    length_q <= length;
    found_q <= found;
    raw_q <= symbol_q;
  end

  // left-aligned field: the code, or the escape code followed by the raw symbol

  logic [11:0] field_code;
  logic [9:0]  field_raw;
  logic [3:0]  code_length;
  logic [3:0]  align;

  assign field_code = found_q ? code_q : escape_value[11:0];
  assign field_raw = found_q ? 10'd0 : raw_q;
  assign code_length = found_q ? length_q : escape_value[15:12];
  assign align = 4'd12 - code_length;

  always_ff @(posedge clk) begin
    field <= {field_code, field_raw} << align;
    field_length <= found_q ? {1'b0, length_q} : {1'b0, escape_value[15:12]} + 5'd10;
  end

endmodule
