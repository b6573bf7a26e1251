// Scan shift testbench
`timescale 1ns/1ps

module pimd_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MARGIN = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        s_cfg_tready;
  logic        s_smp_tready;
  logic        s_spec_tready;
  logic        m_rpt_tvalid;
  logic [63:0] m_rpt_tdata;
  logic        m_res_tvalid;
  logic [31:0] m_res_tdata;
  logic        m_res_tlast;

  pimd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_cfg_tvalid  (1'b0),
    .s_cfg_tdata   (32'd0),
    .s_cfg_tlast   (1'b0),
    .s_cfg_tready  (s_cfg_tready),
    .s_smp_tvalid  (1'b0),
    .s_smp_tdata   (24'd0),
    .s_smp_tready  (s_smp_tready),
    .s_spec_tvalid (1'b0),
    .s_spec_tdata  (32'd0),
    .s_spec_tlast  (1'b0),
    .s_spec_tready (s_spec_tready),
    .m_rpt_tvalid  (m_rpt_tvalid),
    .m_rpt_tdata   (m_rpt_tdata),
    .m_rpt_tready  (1'b1),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tdata   (m_res_tdata),
    .m_res_tlast   (m_res_tlast),
    .m_res_tready  (1'b1)
  );

  // Shift clock, 25 MHz
  always #20 clk = ~clk;

  int lengths [CHAINS];
  int cycles;
  bit sent [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failures;

  initial begin
    // Read the chain lengths from the database trace
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("scan_sim: FAIL no length for chain %0d", chain);
        $finish;
      end
      if (2 * lengths[chain] + MARGIN > cycles) begin
        cycles = 2 * lengths[chain] + MARGIN;
      end
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_sim: FAIL %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Reset, then release it through the synchronizer
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    $display("scan_sim: shifting %0d cycles with scan_en high", cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Compare what left each chain at the last edge with the bit sent a chain length before it
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] && scan_out[chain] !== sent[chain][cycle - lengths[chain]]) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
        end
      end

      // Send the next bit of each chain's own sequence
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0400_0007 : 32'd0);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      @(posedge clk);
    end
    @(negedge clk);

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) begin
        failures++;
        $display("scan_sim: chain %0d length 0 FAIL", chain);
      end else if (mismatches[chain] != 0) begin
        failures++;
        $display("scan_sim: chain %0d length %0d FAIL %0d of %0d bits wrong from cycle %0d", chain,
                 lengths[chain], mismatches[chain], cycles - lengths[chain], first_mismatch[chain]);
      end else begin
        $display("scan_sim: chain %0d length %0d pass %0d bits", chain, lengths[chain],
                 cycles - lengths[chain]);
      end
    end
    if (failures == 0) begin
      $display("scan_sim: PASS %0d chains shifted %0d cycles", CHAINS, cycles);
    end else begin
      $display("scan_sim: FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule

// Scan clock gate

// Model the cell by hand because read_liberty drops cells whose function is a state table. The latch is
// open while CLK is low, so GCLK carries whole pulses only.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  always @* begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
