module vcap_encode
  import vcap_pkg::*;
#(
  parameter int CW_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         reg_write,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_write_data,

  input  logic         residual_valid,
  output logic         residual_ready,
  input  logic [1:0]   residual_kind,
  input  logic [29:0]  residual_data,
  input  logic         residual_sol,
  input  logic         residual_eol,
  input  logic [97:0]  residual_packet,

  output logic         code_valid,
  input  logic         code_ready,
  output logic [1:0]   code_kind,
  output logic         code_sol,
  output logic         code_eol,
  output logic [97:0]  code_packet,
  output logic [65:0]  code_bits,
  output logic [6:0]   code_length,

  input  logic [4:0]   table_word_index,
  output logic [127:0] table_word
);

  localparam int TW = table_words(CW_ENTRIES);
  localparam int ENTRY_BITS = 32 * (CW_ENTRIES + 1);
  localparam int STAGES = 5;

  // the pipeline never stalls; the predictor paces items at its own input
  assign residual_ready = code_ready;

  // table writes, registered before they reach the gated entries

  logic [CW_ENTRIES:0] entry_write_q [3];
  logic [25:0]         entry_data_q;
  logic                table_address;
  logic [1:0]          table_component;
  logic [5:0]          table_entry;

  assign table_address = reg_write & (reg_address[15:8] == ADDR_TABLE_BASE[15:8]) & (reg_address[7:6] != 2'd3);
  assign table_component = reg_address[7:6];
  assign table_entry = reg_address[5:0];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int e = 0; e < CW_ENTRIES; e++) begin
        entry_write_q[c][e] <= ~rst & table_address & (table_component == 2'(c)) & (table_entry == 6'(e));
      end
      entry_write_q[c][CW_ENTRIES] <= ~rst & table_address & (table_component == 2'(c)) & (table_entry == 6'(TABLE_ESCAPE_INDEX));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_data_q <= '0;
    end else if (table_address) begin
      entry_data_q <= reg_write_data[25:0];
    end
  end

  // one table and matcher per component

  logic [21:0]          field [3];
  logic [4:0]           field_length [3];
  logic [ENTRY_BITS-1:0] entries [3];

  for (genvar c = 0; c < 3; c++) begin : g_component
    vcap_code_table #(
      .CW_ENTRIES(CW_ENTRIES)
    ) u_table (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .entry_write(entry_write_q[c]),
      .entry_data(entry_data_q),
      .symbol(residual_data[10*c +: 10]),
      .field(field[c]),
      .field_length(field_length[c]),
      .entries(entries[c])
    );
  end

  // join the three fields, component 0 first

  logic [43:0] pair_q;
  logic [5:0]  pair_length_q;
  logic [21:0] last_field_q;
  logic [4:0]  last_length_q;

  always_ff @(posedge clk) begin
    pair_q <= {field[0], 22'd0} | ({field[1], 22'd0} >> field_length[0]);
    pair_length_q <= {1'b0, field_length[0]} + {1'b0, field_length[1]};
    last_field_q <= field[2];
    last_length_q <= field_length[2];
  end

  always_ff @(posedge clk) begin
    code_bits <= {pair_q, 22'd0} | ({last_field_q, 44'd0} >> pair_length_q);
    code_length <= {1'b0, pair_length_q} + {2'd0, last_length_q};
  end

  // item fields alongside

  logic [STAGES-1:0] valid_q;
  logic [1:0]        kind_q [STAGES];
  logic [STAGES-1:0] sol_q;
  logic [STAGES-1:0] eol_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], residual_valid};
    end
  end

  always_ff @(posedge clk) begin
    kind_q[0] <= residual_kind;
    for (int i = 1; i < STAGES; i++) begin
      kind_q[i] <= kind_q[i-1];
    end
    sol_q <= {sol_q[STAGES-2:0], residual_sol};
    eol_q <= {eol_q[STAGES-2:0], residual_eol};
  end

  assign code_valid = valid_q[STAGES-1];
  assign code_kind = kind_q[STAGES-1];
  assign code_sol = sol_q[STAGES-1];
  assign code_eol = eol_q[STAGES-1];

  // non-pixel items are at least eight cycles apart, so one register carries each packet
  always_ff @(posedge clk) begin
    if (residual_valid && residual_kind != KIND_PIXELS) begin
      code_packet <= residual_packet;
    end
  end

  // table words for the frame header: component c's entries from word c*TW, four per word

  logic [127:0] table_words_flat [32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      table_words_flat[i] = '0;
    end
    for (int c = 0; c < 3; c++) begin
      for (int w = 0; w < TW; w++) begin
        for (int k = 0; k < 4; k++) begin
          if (4 * w + k <= CW_ENTRIES) begin
            table_words_flat[c*TW + w][32*k +: 32] = entries[c][32*(4*w + k) +: 32];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    table_word <= table_words_flat[table_word_index];
  end

endmodule
