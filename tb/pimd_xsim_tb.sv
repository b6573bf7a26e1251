// Unknown-value testbench
`timescale 1ns/1ps

module pimd_xsim_tb;

  localparam real PERIOD = 7.14;
  localparam int RESET_CYCLES = 2;
  localparam int RUN_CYCLES = 800;
  localparam int WAIT_LIMIT = 400;
  localparam int OUTPUTS = 7;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        s_cfg_tvalid = 1'b0;
  logic [31:0] s_cfg_tdata = 32'd0;
  logic        s_cfg_tlast = 1'b0;
  logic        s_cfg_tready;
  logic        s_smp_tvalid = 1'b0;
  logic [23:0] s_smp_tdata = 24'd0;
  logic        s_smp_tready;
  logic        s_spec_tvalid = 1'b0;
  logic [31:0] s_spec_tdata = 32'd0;
  logic        s_spec_tlast = 1'b0;
  logic        s_spec_tready;
  logic        m_rpt_tvalid;
  logic [63:0] m_rpt_tdata;
  logic        m_rpt_tready = 1'b1;
  logic        m_res_tvalid;
  logic [31:0] m_res_tdata;
  logic        m_res_tlast;
  logic        m_res_tready = 1'b1;

  pimd dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // Control outputs

  string names [OUTPUTS] = '{"s_cfg_tready", "s_smp_tready", "s_spec_tready", "m_rpt_tvalid",
                             "m_res_tvalid", "m_res_tlast", "scan_out"};
  logic [7:0] values [OUTPUTS];
  int widths [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 8};
  int first_unknown [OUTPUTS];
  int last_unknown [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int high_cycles [OUTPUTS];

  assign values[0] = {7'd0, s_cfg_tready};
  assign values[1] = {7'd0, s_smp_tready};
  assign values[2] = {7'd0, s_spec_tready};
  assign values[3] = {7'd0, m_rpt_tvalid};
  assign values[4] = {7'd0, m_res_tvalid};
  assign values[5] = {7'd0, m_res_tlast};
  assign values[6] = scan_out;

  // Count edges from the release of rst_n
  int cycle = -1;
  always @(posedge clk) begin
    if (cycle >= 0) begin
      cycle <= cycle + 1;
    end
  end

  // Sample every output in the middle of each cycle from the first edge on
  always @(negedge clk) begin
    if (cycle >= 1) begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if ($isunknown(values[output_index])) begin
          if (unknown_cycles[output_index] == 0) begin
            first_unknown[output_index] = cycle;
            if (widths[output_index] == 1) begin
              $display("xsim: %s is %b at cycle %0d", names[output_index], values[output_index][0], cycle);
            end else begin
              $display("xsim: %s is %b at cycle %0d", names[output_index], values[output_index], cycle);
            end
          end
          last_unknown[output_index] = cycle;
          unknown_cycles[output_index]++;
        end else if (values[output_index] != 0) begin
          high_cycles[output_index]++;
        end
      end
    end
  end

  // Traffic

  int cfg_words = 0;
  int smp_words = 0;
  int spec_words = 0;
  int reports = 0;
  int residuals = 0;
  int lasts = 0;
  int timeouts = 0;

  always @(posedge clk) begin
    if (cycle >= 1) begin
      reports   += m_rpt_tvalid === 1'b1 && m_rpt_tready;
      residuals += m_res_tvalid === 1'b1 && m_res_tready;
      lasts     += m_res_tvalid === 1'b1 && m_res_tready && m_res_tlast === 1'b1;
    end
  end

  task automatic send_cfg(input logic [31:0] data, input logic last);
    int waited = 0;
    s_cfg_tvalid <= 1'b1;
    s_cfg_tdata  <= data;
    s_cfg_tlast  <= last;
    do begin
      @(posedge clk);
      waited++;
    end while (s_cfg_tready !== 1'b1 && waited < WAIT_LIMIT);
    if (s_cfg_tready === 1'b1) begin
      cfg_words++;
    end else begin
      timeouts++;
    end
    s_cfg_tvalid <= 1'b0;
  endtask

  task automatic send_smp(input logic [23:0] data);
    int waited = 0;
    s_smp_tvalid <= 1'b1;
    s_smp_tdata  <= data;
    do begin
      @(posedge clk);
      waited++;
    end while (s_smp_tready !== 1'b1 && waited < WAIT_LIMIT);
    if (s_smp_tready === 1'b1) begin
      smp_words++;
    end else begin
      timeouts++;
    end
    s_smp_tvalid <= 1'b0;
  endtask

  task automatic send_spec(input logic [31:0] data, input logic last);
    int waited = 0;
    s_spec_tvalid <= 1'b1;
    s_spec_tdata  <= data;
    s_spec_tlast  <= last;
    do begin
      @(posedge clk);
      waited++;
    end while (s_spec_tready !== 1'b1 && waited < WAIT_LIMIT);
    if (s_spec_tready === 1'b1) begin
      spec_words++;
    end else begin
      timeouts++;
    end
    s_spec_tvalid <= 1'b0;
  endtask

  // Setting, bad packet type and a short spectrum
  initial begin
    wait (cycle >= 1);
    send_cfg(32'h1000_0002, 1'b0);
    send_cfg(32'd5, 1'b1);
    send_cfg(32'h5000_0000, 1'b1);
  end

  initial begin
    wait (cycle >= 1);
    for (int index = 0; index < 16; index++) begin
      send_smp(24'(index * 24'h01_3579));
    end
  end

  initial begin
    wait (cycle >= 1);
    for (int bin = 0; bin < 4; bin++) begin
      send_spec(32'h0001_0000 << bin, bin == 3);
    end
  end

  // Reset and run
  int failures;

  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    $display("xsim: rst_n held low for %0d cycles and released at %0.2f ns", RESET_CYCLES, $realtime);

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    failures = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown_cycles[output_index] != 0) begin
        failures++;
        $display("xsim: %-14s FAIL unknown in %0d cycles, first at cycle %0d, last at cycle %0d",
                 names[output_index], unknown_cycles[output_index], first_unknown[output_index],
                 last_unknown[output_index]);
      end else begin
        $display("xsim: %-14s pass known in %0d cycles, nonzero in %0d", names[output_index],
                 RUN_CYCLES, high_cycles[output_index]);
      end
    end
    $display("xsim: accepted %0d configuration words, %0d samples, %0d bins; took %0d reports, %0d residuals, %0d with tlast",
             cfg_words, smp_words, spec_words, reports, residuals, lasts);

    // Treat a stuck stream as a failure, because the run then proves less than it claims
    if (timeouts != 0) begin
      failures++;
      $display("xsim: %0d handshakes timed out after %0d cycles", timeouts, WAIT_LIMIT);
    end

    if (failures == 0) begin
      $display("xsim: PASS %0d outputs known for %0d cycles after reset", OUTPUTS, RUN_CYCLES);
    end else begin
      $display("xsim: FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
