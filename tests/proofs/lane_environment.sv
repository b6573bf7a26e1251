// One lane behind the block's reset synchronizer, with the dwell unit's
// load word held at zero while the reset is asserted, as its register is

module lane_environment (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic [1:0]  slot,
  input  logic        sample_valid,
  input  logic        sample_last,
  input  logic [23:0] sample_data,
  input  logic        load_enable,
  input  logic [1:0]  load_slot,
  input  logic [31:0] load_frequency,
  input  logic [1:0]  hold_slot,
  output logic [15:0] hold_i,
  output logic [15:0] hold_q
);

  logic reset_n;

  pimd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (reset_n)
  );

  pimd_lane u_lane (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .stall          (stall),
    .slot           (slot),
    .sample_valid   (sample_valid),
    .sample_last    (sample_last),
    .sample_data    (sample_data),
    .load_enable    (load_enable),
    .load_slot      (load_slot),
    .load_frequency (reset_n ? load_frequency : 32'd0),
    .hold_slot      (hold_slot),
    .hold_i         (hold_i),
    .hold_q         (hold_q)
  );

endmodule
