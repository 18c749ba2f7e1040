module vcap_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_n,
  output logic reset_request
);

  // the cell has only QN, so stages alternate between clear and preset to keep the
  // polarity right without inverters. the last stage is cleared, so its QN is high
  // while reset_n is low.
  logic [STAGES-1:0] stage_qn;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    localparam bit CLEARED = ((STAGES - 1 - i) % 2) == 0;
    logic data;

    if (i == 0) begin : g_first
      assign data = CLEARED;
    end else begin : g_next
      assign data = stage_qn[i-1];
    end

    if (CLEARED) begin : g_clear
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .QN(stage_qn[i]),
        .D(data),
        .RESETN(reset_n),
        .SETN(1'b1),
        .CLK(clk)
      );
    end else begin : g_preset
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .QN(stage_qn[i]),
        .D(data),
        .RESETN(1'b1),
        .SETN(reset_n),
        .CLK(clk)
      );
    end
  end

  assign reset_request = stage_qn[STAGES-1];

endmodule
