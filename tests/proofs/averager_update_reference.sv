// Averager update before commit 48e5267

module averager_update_reference (
  input  logic [63:0] operand,
  input  logic [31:0] stage3_data,
  input  logic [3:0]  stage3_shift,
  input  logic [8:0]  stage3_bin,
  output logic [63:0] new_word
);

  logic [32:0] low_difference;
  logic [32:0] high_difference;
  logic [31:0] low_step;
  logic [31:0] high_step;
  logic [31:0] low_average;
  logic [31:0] high_average;

  // add the shifted 33-bit difference
  assign low_difference  = {1'b0, stage3_data} - {1'b0, operand[31:0]};
  assign low_step        = 32'($signed(low_difference) >>> stage3_shift);
  assign low_average     = operand[31:0] + low_step;

  assign high_difference = {1'b0, stage3_data} - {1'b0, operand[63:32]};
  assign high_step       = 32'($signed(high_difference) >>> stage3_shift);
  assign high_average    = operand[63:32] + high_step;

  // update the half that holds the bin
  assign new_word = stage3_bin[0] ? {high_average, operand[31:0]} : {operand[63:32], low_average};

endmodule
