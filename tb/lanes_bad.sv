// ============================================================================
// lanes_bad.sv : wrong bank index in partition 3, for the bad run
// ============================================================================

module lanes_bad #(
  parameter int LANES = 4
);

  // Bank index with the row bits one higher than in the design, a bijection
  // of the 16 banks, so every footprint still meets four banks
  function automatic logic [3:0][15:0] wrong_banks(logic [6:0] x, logic [8:0] y);
    logic [1:0] column;
    logic [1:0] row;
    for (int k = 0; k < 4; k++) begin
      column = 2'(x + 7'(k % 2));
      row = 2'(y + 9'(k / 2)) + 2'd1;
      wrong_banks[k] = 16'd1 << {row, column};
    end
  endfunction

  logic [3:0][15:0] lane0_banks;
  logic [3:0][15:0] lane1_banks;

  assign lane0_banks = wrong_banks(vgb_tb.dut.u_part3.g_lane[0].u_footprint.x, vgb_tb.dut.u_part3.g_lane[0].u_footprint.y);
  assign lane1_banks = wrong_banks(vgb_tb.dut.u_part3.g_lane[1].u_footprint.x, vgb_tb.dut.u_part3.g_lane[1].u_footprint.y);

  initial begin
    if (LANES != 4)
      $fatal(1, "lanes_bad: the wrong bank index is written for LANES = 4");
    force vgb_tb.dut.u_part3.g_lane[0].u_footprint.cell_bank_next = lane0_banks;
    force vgb_tb.dut.u_part3.g_lane[1].u_footprint.cell_bank_next = lane1_banks;
  end

endmodule
