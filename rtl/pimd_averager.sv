// Spectrum averager

module pimd_averager (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         stall_next,
  input  logic         clearing,
  input  logic         clearing_next,
  input  logic [7:0]   clear_address,

  input  logic         s_spec_tvalid,
  input  logic [31:0]  s_spec_tdata,
  input  logic         s_spec_tlast,
  output logic         s_spec_tready,

  input  logic [3:0]   avg_shift,
  input  logic [31:0]  threshold,
  input  logic [127:0] mask_levels,
  input  logic         mask_write,
  input  logic [3:0]   mask_group,
  input  logic [31:0]  mask_data,

  output logic         threshold_valid,
  output logic [63:0]  threshold_report,
  output logic         spectrum_error_valid,
  output logic [63:0]  spectrum_error_report,
  input  logic         spectrum_error_grant,
  input  logic         hold_spectrum,

  output logic         m_res_tvalid,
  output logic [31:0]  m_res_tdata,
  output logic         m_res_tlast,
  input  logic         m_res_tready,

  output logic         residual_flag_next
);

  // West tready

  // Every spectrum error also takes s_spec_tready low for one cycle without
  // a stall. An early tlast on an even bin adds a memory write with no free
  // cycle of its own, and that cycle pays it back, which keeps the write-back
  // queue within two entries. The cycle that hold_spectrum gives can fall on
  // a stall, so it cannot be relied on.
  logic bubble_owed;
  logic bubble_owed_next;
  logic error_raise;

  assign bubble_owed_next = (~stall & error_raise) | (bubble_owed & (stall | s_spec_tready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_spec_tready <= 1'b0;
    end else begin
      s_spec_tready <= ~stall_next & ~clearing_next & ~hold_spectrum & ~bubble_owed_next;
    end
  end

  // Input register

  logic        input_valid;
  logic        input_ready;
  logic        input_last;
  logic [31:0] input_data;
  logic        gclk_input;
  logic        gclk_input_data;

  pimd_clock_gate u_input_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (gclk_input)
  );

  pimd_clock_gate u_input_data_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & s_spec_tready),
    .scan_en (scan_en),
    .gclk    (gclk_input_data)
  );

  always_ff @(posedge gclk_input or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
      bubble_owed <= 1'b0;
    end else begin
      input_valid <= s_spec_tvalid;
      input_ready <= s_spec_tready;
      bubble_owed <= bubble_owed_next;
    end
  end

  always_ff @(posedge gclk_input_data or negedge rst_n) begin
    if (!rst_n) begin
      input_last <= 1'b0;
    end else begin
      input_last <= s_spec_tlast;
    end
  end

  always_ff @(posedge gclk_input_data) begin
    input_data <= s_spec_tdata;
  end

  // Bin counter and spectrum framing

  logic        taken;
  logic        accept;
  logic        bin_end;
  logic        early_end;
  logic        late_end;
  logic [8:0]  bin_count;
  logic        dropping;
  logic [15:0] spectrum_count;
  logic        gclk_count;

  assign taken     = input_valid & input_ready;
  assign accept    = taken & ~dropping;
  assign bin_end   = input_last | (bin_count == 9'd511);
  assign early_end = accept & input_last & (bin_count != 9'd511);
  assign late_end  = accept & ~input_last & (bin_count == 9'd511);

  pimd_clock_gate u_count_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & taken),
    .scan_en (scan_en),
    .gclk    (gclk_count)
  );

  always_ff @(posedge gclk_count or negedge rst_n) begin
    if (!rst_n) begin
      bin_count      <= 9'd0;
      dropping       <= 1'b0;
      spectrum_count <= 16'd0;
    end else if (dropping) begin
      dropping <= ~input_last;
    end else begin
      dropping <= late_end;
      if (bin_end) begin
        bin_count      <= 9'd0;
        spectrum_count <= spectrum_count + 16'd1;
      end else begin
        bin_count <= bin_count + 9'd1;
      end
    end
  end

  // Averages memory schedule

  // The newest copy of a word is the update register if its address
  // matches, else the newer write-back entry, else the older one, else the
  // memory. An even bin reads the memory only when none of these holds its
  // word and no bin of that word is still ahead of it in the pipeline.
  logic [7:0]  read_address;
  logic        in_flight;
  logic        updated_hit;
  logic        newer_hit;
  logic        older_hit;
  logic        forward_hit;
  logic        memory_read;
  logic        write_older;
  logic        write_newer;

  logic        stage2_valid;
  logic [8:0]  stage2_bin;
  logic        stage3_valid;
  logic [8:0]  stage3_bin;
  logic        updated_valid;
  logic [7:0]  updated_address;
  logic [63:0] updated_word;
  logic        newer_valid;
  logic        newer_pending;
  logic [7:0]  newer_address;
  logic [63:0] newer_word;
  logic        older_valid;
  logic        older_pending;
  logic [7:0]  older_address;
  logic [63:0] older_word;

  assign read_address = bin_count[8:1];
  assign in_flight    = (stage2_valid & (stage2_bin[8:1] == read_address))
                      | (stage3_valid & (stage3_bin[8:1] == read_address));
  assign updated_hit  = updated_valid & (updated_address == read_address);
  assign newer_hit    = newer_valid & (newer_address == read_address);
  assign older_hit    = older_valid & (older_address == read_address);
  assign forward_hit  = updated_hit | newer_hit | older_hit;
  assign memory_read  = accept & ~bin_count[0] & ~forward_hit & ~in_flight;

  // write back in the first cycle without a read, older entry first
  assign write_older = older_pending & ~memory_read;
  assign write_newer = newer_pending & ~older_pending & ~memory_read;

  // Averages memory

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  assign sram_enable = ~stall & (clearing | memory_read | write_older | write_newer);
  assign sram_write  = clearing | write_older | write_newer;

  always_comb begin
    if (clearing) begin
      sram_address    = clear_address;
      sram_write_data = 64'd0;
    end else if (memory_read) begin
      sram_address    = read_address;
      sram_write_data = newer_word;
    end else if (write_older) begin
      sram_address    = older_address;
      sram_write_data = older_word;
    end else begin
      sram_address    = newer_address;
      sram_write_data = newer_word;
    end
  end

  pimd_sram_256x64 u_averages (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Stage 2, memory read

  logic        stage2_end;
  logic        stage2_read;
  logic        stage2_forward;
  logic [31:0] stage2_data;
  logic [63:0] stage2_forward_word;
  logic        gclk_stage2;
  logic        gclk_stage2_data;
  logic        gclk_stage2_forward;

  pimd_clock_gate u_stage2_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (gclk_stage2)
  );

  pimd_clock_gate u_stage2_data_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & accept),
    .scan_en (scan_en),
    .gclk    (gclk_stage2_data)
  );

  pimd_clock_gate u_stage2_forward_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & accept & forward_hit),
    .scan_en (scan_en),
    .gclk    (gclk_stage2_forward)
  );

  always_ff @(posedge gclk_stage2 or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= accept;
    end
  end

  always_ff @(posedge gclk_stage2_data or negedge rst_n) begin
    if (!rst_n) begin
      stage2_bin     <= 9'd0;
      stage2_end     <= 1'b0;
      stage2_read    <= 1'b0;
      stage2_forward <= 1'b0;
    end else begin
      stage2_bin     <= bin_count;
      stage2_end     <= bin_end;
      stage2_read    <= memory_read;
      stage2_forward <= forward_hit;
    end
  end

  always_ff @(posedge gclk_stage2_data) begin
    stage2_data <= input_data;
  end

  always_ff @(posedge gclk_stage2_forward) begin
    if (updated_hit) begin
      stage2_forward_word <= updated_word;
    end else if (newer_hit) begin
      stage2_forward_word <= newer_word;
    end else begin
      stage2_forward_word <= older_word;
    end
  end

  // Settings of the spectrum

  // Copies are taken as bin 0 leaves the input register, one edge after its
  // handshake, because the parser writes a setting one edge after the
  // handshake of the packet's tlast. Each class's report limit (its level
  // plus the threshold) is summed here once a spectrum, which keeps the adder
  // off the bin path.
  logic [3:0]   shift_copy;
  logic [127:0] levels_copy;
  logic [32:0]  limits_copy [4];
  logic         gclk_settings;

  pimd_clock_gate u_settings_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & accept & (bin_count == 9'd0)),
    .scan_en (scan_en),
    .gclk    (gclk_settings)
  );

  always_ff @(posedge gclk_settings or negedge rst_n) begin
    if (!rst_n) begin
      shift_copy     <= 4'd4;
      levels_copy    <= '0;
      for (int level = 0; level < 4; level++) begin
        limits_copy[level] <= 33'h0_FFFF_FFFF;
      end
    end else begin
      shift_copy     <= avg_shift;
      levels_copy    <= mask_levels;
      for (int level = 0; level < 4; level++) begin
        limits_copy[level] <= {1'b0, mask_levels[32 * level +: 32]} + {1'b0, threshold};
      end
    end
  end

  // Mask map

  logic [511:0] mask_classes;

  for (genvar group = 0; group < 16; group++) begin : g_mask
    logic        gclk_mask;
    logic [31:0] classes;

    pimd_clock_gate u_mask_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (~stall & mask_write & (mask_group == 4'(group))),
      .scan_en (scan_en),
      .gclk    (gclk_mask)
    );

    always_ff @(posedge gclk_mask or negedge rst_n) begin
      if (!rst_n) begin
        classes <= '0;
      end else begin
        classes <= mask_data;
      end
    end

    assign mask_classes[32 * group +: 32] = classes;
  end

  // Look up the mask level

  // The map is read one cycle after the bin's handshake, so a map word that
  // the parser writes two edges after the tlast handshake reaches every bin
  // accepted after that tlast.
  logic [1:0]  mask_class;
  logic [31:0] mask_level;
  logic [32:0] report_limit;

  assign mask_class   = mask_classes[2 * stage2_bin[8:1] +: 2];
  assign mask_level   = levels_copy[32 * mask_class +: 32];
  assign report_limit = limits_copy[mask_class];

  // Stage 3, read data

  logic        updated_hit2;
  logic        stage3_end;
  logic        stage3_read;
  (* keep *) logic [7:0] stage3_use_updated;
  (* keep *) logic [7:0] stage3_forward;
  logic [3:0]  stage3_shift;
  logic [31:0] stage3_data;
  logic [31:0] stage3_level;
  logic [32:0] stage3_limit;
  logic [63:0] stage3_forward_word;
  logic [63:0] read_word;
  logic        gclk_stage3;
  logic        gclk_stage3_data;
  logic        gclk_stage3_forward;
  logic        gclk_read_data;

  assign updated_hit2 = updated_valid & (updated_address == stage2_bin[8:1]);

  pimd_clock_gate u_stage3_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (gclk_stage3)
  );

  pimd_clock_gate u_stage3_data_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & stage2_valid),
    .scan_en (scan_en),
    .gclk    (gclk_stage3_data)
  );

  pimd_clock_gate u_stage3_forward_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & stage2_valid & (updated_hit2 | stage2_forward)),
    .scan_en (scan_en),
    .gclk    (gclk_stage3_forward)
  );

  pimd_clock_gate u_read_data_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & stage2_valid & stage2_read),
    .scan_en (scan_en),
    .gclk    (gclk_read_data)
  );

  always_ff @(posedge gclk_stage3 or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge gclk_stage3_data or negedge rst_n) begin
    if (!rst_n) begin
      stage3_bin   <= 9'd0;
      stage3_end   <= 1'b0;
      stage3_read  <= 1'b0;
      stage3_shift <= 4'd0;
    end else begin
      stage3_bin   <= stage2_bin;
      stage3_end   <= stage2_end;
      stage3_read  <= stage2_read;
      stage3_shift <= shift_copy;
    end
  end

  // The update register holds the word at stage 3 time if the bin now in
  // stage 3 belongs to it, or if it already does and stage 3 is empty. Each
  // byte of the operand gets its own copy of both selects, written as a
  // register of its own because synthesis cuts a replicated vector down to
  // one bit.
  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_select
    always_ff @(posedge gclk_stage3_data or negedge rst_n) begin
      if (!rst_n) begin
        stage3_use_updated[byte_index] <= 1'b0;
        stage3_forward[byte_index]     <= 1'b0;
      end else begin
        stage3_use_updated[byte_index] <= stage3_valid ? (stage3_bin[8:1] == stage2_bin[8:1]) : updated_hit2;
        stage3_forward[byte_index]     <= updated_hit2 | stage2_forward;
      end
    end
  end

  always_ff @(posedge gclk_stage3_data) begin
    stage3_data  <= stage2_data;
    stage3_level <= mask_level;
    stage3_limit <= report_limit;
  end

  always_ff @(posedge gclk_stage3_forward) begin
    stage3_forward_word <= updated_hit2 ? updated_word : stage2_forward_word;
  end

  // capture the macro output with no logic in front
  always_ff @(posedge gclk_read_data) begin
    read_word <= sram_read_data;
  end

  // Average update, one datapath per half

  logic [63:0] operand;
  logic [31:0] data_step;
  logic [14:0] remainder_mask;
  logic [31:0] new_average [2];
  logic [63:0] new_word;

  // select the old word by byte
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (stage3_use_updated[byte_index]) begin
        operand[8 * byte_index +: 8] = updated_word[8 * byte_index +: 8];
      end else if (stage3_forward[byte_index]) begin
        operand[8 * byte_index +: 8] = stage3_forward_word[8 * byte_index +: 8];
      end else begin
        operand[8 * byte_index +: 8] = read_word[8 * byte_index +: 8];
      end
    end
  end

  // shift the bin and mask the bits it drops
  assign data_step      = stage3_data >> stage3_shift;
  assign remainder_mask = ~(15'h7FFF << stage3_shift);

  // The new average is computed as old - (old >> shift) + (bin >> shift) -
  // borrow, which equals old + ((bin - old) >>> shift) but lets both shifts
  // start from registers side by side. The borrow is set when the bits that
  // the shift drops from the bin are below those it drops from the old value.
  for (genvar half = 0; half < 2; half++) begin : g_update
    logic [31:0] old_average;
    logic [31:0] old_step;
    logic        borrow;
    logic [31:0] partial_sum;
    logic [30:0] partial_carry;

    assign old_average = operand[32 * half +: 32];
    assign old_step    = ~(old_average >> stage3_shift);
    assign borrow      = (stage3_data[14:0] & remainder_mask) < (old_average[14:0] & remainder_mask);

    // reduce three terms to two, borrow as carry-in
    assign partial_sum       = old_average ^ old_step ^ data_step;
    assign partial_carry     = 31'((old_average & old_step) | (old_average & data_step) | (old_step & data_step));
    assign new_average[half] = partial_sum + {partial_carry, ~borrow};
  end

  assign new_word = stage3_bin[0] ? {new_average[1], operand[31:0]} : {operand[63:32], new_average[0]};

  // Stage 4, update register

  logic        stage4_valid;
  logic [8:0]  stage4_bin;
  logic        stage4_end;
  logic [31:0] stage4_level;
  logic [32:0] stage4_limit;
  logic        gclk_stage4;
  logic        gclk_stage4_data;

  pimd_clock_gate u_stage4_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (gclk_stage4)
  );

  pimd_clock_gate u_stage4_data_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & stage3_valid),
    .scan_en (scan_en),
    .gclk    (gclk_stage4_data)
  );

  always_ff @(posedge gclk_stage4 or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge gclk_stage4_data or negedge rst_n) begin
    if (!rst_n) begin
      stage4_bin    <= 9'd0;
      stage4_end    <= 1'b0;
      updated_valid <= 1'b0;
    end else begin
      stage4_bin    <= stage3_bin;
      stage4_end    <= stage3_end;
      updated_valid <= 1'b1;
    end
  end

  always_ff @(posedge gclk_stage4_data) begin
    updated_word <= new_word;
    stage4_level <= stage3_level;
    stage4_limit <= stage3_limit;
  end

  assign updated_address = stage4_bin[8:1];

  // Write-back entries

  // A word waits here after its odd bin, or after an even bin that ends a
  // spectrum, and is written in the first cycle without a read. The older
  // entry is written first and the newer one forwards first.
  logic word_complete;
  logic same_word;
  logic shift_entries;
  logic gclk_newer;
  logic gclk_older;
  logic gclk_entries;

  assign word_complete = stage3_valid & (stage3_bin[0] | stage3_end);
  assign same_word     = newer_valid & (newer_address == stage3_bin[8:1]);
  assign shift_entries = word_complete & ~same_word;

  pimd_clock_gate u_newer_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & word_complete),
    .scan_en (scan_en),
    .gclk    (gclk_newer)
  );

  pimd_clock_gate u_older_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & shift_entries),
    .scan_en (scan_en),
    .gclk    (gclk_older)
  );

  pimd_clock_gate u_entries_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (gclk_entries)
  );

  always_ff @(posedge gclk_newer or negedge rst_n) begin
    if (!rst_n) begin
      newer_address <= 8'd0;
    end else begin
      newer_address <= stage3_bin[8:1];
    end
  end

  always_ff @(posedge gclk_newer) begin
    newer_word <= new_word;
  end

  always_ff @(posedge gclk_older or negedge rst_n) begin
    if (!rst_n) begin
      older_address <= 8'd0;
    end else begin
      older_address <= newer_address;
    end
  end

  always_ff @(posedge gclk_older) begin
    older_word <= newer_word;
  end

  always_ff @(posedge gclk_entries or negedge rst_n) begin
    if (!rst_n) begin
      newer_valid   <= 1'b0;
      newer_pending <= 1'b0;
      older_valid   <= 1'b0;
      older_pending <= 1'b0;
    end else begin
      newer_valid   <= newer_valid | word_complete;
      newer_pending <= word_complete | (newer_pending & ~write_newer);
      if (shift_entries) begin
        older_valid   <= newer_valid;
        older_pending <= newer_pending & ~write_newer;
      end else begin
        older_pending <= older_pending & ~write_older;
      end
    end
  end

  // Mask and threshold

  logic [31:0] average;
  logic [32:0] excess;
  logic [31:0] residual;
  logic        over_threshold;

  assign average        = stage4_bin[0] ? updated_word[63:32] : updated_word[31:0];
  assign excess         = {1'b0, average} - {1'b0, stage4_level};
  assign residual       = excess[32] ? 32'd0 : excess[31:0];
  assign over_threshold = {1'b0, average} > stage4_limit;

  // Stage 5, residual and threshold report

  logic        stage5_valid;
  logic [8:0]  stage5_bin;
  logic        stage5_end;
  logic [31:0] stage5_residual;
  logic [15:0] report_count;
  logic        gclk_stage5;
  logic        gclk_stage5_data;
  logic        gclk_report_count;

  pimd_clock_gate u_stage5_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (gclk_stage5)
  );

  pimd_clock_gate u_stage5_data_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & stage4_valid),
    .scan_en (scan_en),
    .gclk    (gclk_stage5_data)
  );

  pimd_clock_gate u_report_count_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & stage5_valid & stage5_end),
    .scan_en (scan_en),
    .gclk    (gclk_report_count)
  );

  always_ff @(posedge gclk_stage5 or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid    <= 1'b0;
      threshold_valid <= 1'b0;
    end else begin
      stage5_valid    <= stage4_valid;
      threshold_valid <= stage4_valid & over_threshold;
    end
  end

  always_ff @(posedge gclk_stage5_data or negedge rst_n) begin
    if (!rst_n) begin
      stage5_bin <= 9'd0;
      stage5_end <= 1'b0;
    end else begin
      stage5_bin <= stage4_bin;
      stage5_end <= stage4_end;
    end
  end

  always_ff @(posedge gclk_stage5_data) begin
    stage5_residual <= residual;
  end

  // count spectra again behind the pipeline, for the reports
  always_ff @(posedge gclk_report_count or negedge rst_n) begin
    if (!rst_n) begin
      report_count <= 16'd0;
    end else begin
      report_count <= report_count + 16'd1;
    end
  end

  assign threshold_report = {4'd3, stage5_bin, 3'd0, report_count, stage5_residual};

  // Stage 6, transport

  logic        stage6_valid;
  logic        stage6_end;
  logic [31:0] stage6_residual;
  logic        gclk_stage6;
  logic        gclk_stage6_data;

  pimd_clock_gate u_stage6_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (gclk_stage6)
  );

  pimd_clock_gate u_stage6_data_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & stage5_valid),
    .scan_en (scan_en),
    .gclk    (gclk_stage6_data)
  );

  always_ff @(posedge gclk_stage6 or negedge rst_n) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge gclk_stage6_data or negedge rst_n) begin
    if (!rst_n) begin
      stage6_end <= 1'b0;
    end else begin
      stage6_end <= stage5_end;
    end
  end

  always_ff @(posedge gclk_stage6_data) begin
    stage6_residual <= stage5_residual;
  end

  // Residual FIFO

  logic        incoming;
  logic        fifo_empty;
  logic        fifo_nonempty;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic [32:0] fifo_word [8];
  logic [32:0] next_word;
  logic        next_valid;

  assign incoming   = stage6_valid & ~stall;
  assign fifo_empty    = fifo_count == 4'd0;
  assign fifo_nonempty = ~fifo_empty;

  // The entry at the write pointer takes every incoming word, so the entry
  // enables do not wait for m_res_tready; the pointer moves only on a push.
  for (genvar entry = 0; entry < 8; entry++) begin : g_fifo
    logic        gclk_entry;
    logic [32:0] word;

    pimd_clock_gate u_entry_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (incoming & (write_pointer == 3'(entry))),
      .scan_en (scan_en),
      .gclk    (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      word <= {stage6_end, stage6_residual};
    end

    assign fifo_word[entry] = word;
  end

  assign next_word  = fifo_empty ? {stage6_end, stage6_residual} : fifo_word[read_pointer];
  assign next_valid = fifo_nonempty | incoming;

  // Work out both outcomes from registers, so that m_res_tready only selects
  // between them, one level of logic in front of each register.
  logic       push_taken;
  logic       push_kept;
  logic [2:0] write_pointer_taken;
  logic [2:0] write_pointer_kept;
  logic [2:0] read_pointer_taken;
  logic [3:0] fifo_count_taken;
  logic [3:0] fifo_count_kept;
  logic       output_load;

  assign push_taken          = incoming & fifo_nonempty;
  assign push_kept           = incoming & (fifo_nonempty | m_res_tvalid);
  assign write_pointer_taken = write_pointer + 3'(push_taken);
  assign write_pointer_kept  = write_pointer + 3'(push_kept);
  assign read_pointer_taken  = read_pointer + 3'(fifo_nonempty);
  assign fifo_count_taken    = fifo_count + 4'(push_taken) - 4'(fifo_nonempty);
  assign fifo_count_kept     = fifo_count + 4'(push_kept);
  assign output_load         = m_res_tready | ~m_res_tvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fifo_count    <= 4'd0;
    end else if (m_res_tready) begin
      write_pointer <= write_pointer_taken;
      read_pointer  <= read_pointer_taken;
      fifo_count    <= fifo_count_taken;
    end else begin
      write_pointer <= write_pointer_kept;
      fifo_count    <= fifo_count_kept;
    end
  end

  // Output register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_res_tvalid <= 1'b0;
      m_res_tlast  <= 1'b0;
      m_res_tdata  <= 32'd0;
    end else if (output_load) begin
      m_res_tvalid <= next_valid;
      m_res_tlast  <= next_word[32];
      m_res_tdata  <= next_word[31:0];
    end
  end

  // Nearly-full flag

  // Count the word that enters as if the east took nothing at this edge
  assign residual_flag_next = fifo_count_kept >= 4'd6;

  // Spectrum error reports

  // Up to three errors can be raised before hold_spectrum has closed
  // s_spec_tready, so they queue here until the reporter takes them.
  logic [25:0] error_record;
  logic [2:0]  error_valid;
  logic [25:0] error_entry [3];
  logic [2:0]  next_error_valid;
  logic [25:0] next_error_entry [3];
  logic        gclk_error;

  assign error_raise  = early_end | late_end;
  assign error_record = {late_end, spectrum_count, bin_count};

  always_comb begin
    next_error_valid    = error_valid;
    next_error_entry[0] = error_entry[0];
    next_error_entry[1] = error_entry[1];
    next_error_entry[2] = error_entry[2];

    // remove the granted head
    if (spectrum_error_grant) begin
      next_error_valid    = {1'b0, error_valid[2:1]};
      next_error_entry[0] = error_entry[1];
      next_error_entry[1] = error_entry[2];
    end

    // append at the first free entry
    if (error_raise) begin
      if (!next_error_valid[0]) begin
        next_error_valid[0] = 1'b1;
        next_error_entry[0] = error_record;
      end else if (!next_error_valid[1]) begin
        next_error_valid[1] = 1'b1;
        next_error_entry[1] = error_record;
      end else begin
        next_error_valid[2] = 1'b1;
        next_error_entry[2] = error_record;
      end
    end
  end

  pimd_clock_gate u_error_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & (error_raise | spectrum_error_grant)),
    .scan_en (scan_en),
    .gclk    (gclk_error)
  );

  always_ff @(posedge gclk_error or negedge rst_n) begin
    if (!rst_n) begin
      error_valid    <= 3'd0;
      error_entry[0] <= '0;
      error_entry[1] <= '0;
      error_entry[2] <= '0;
    end else begin
      error_valid    <= next_error_valid;
      error_entry[0] <= next_error_entry[0];
      error_entry[1] <= next_error_entry[1];
      error_entry[2] <= next_error_entry[2];
    end
  end

  assign spectrum_error_valid  = error_valid[0];
  assign spectrum_error_report = {4'd5, 3'b011, error_entry[0][25], 8'd0, error_entry[0][24:9],
                                  23'd0, error_entry[0][8:0]};

  // Checks

  lost_write_back: assert property (@(posedge clk) disable iff (!rst_n)
    stall || !(shift_entries && older_pending && !write_older
               && older_address != stage3_bin[8:1]));

  missing_source: assert property (@(posedge clk) disable iff (!rst_n)
    stall || !(stage3_valid && !stage3_use_updated[0] && !stage3_forward[0] && !stage3_read));

  error_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    stall || !(error_raise && error_valid[2] && !spectrum_error_grant));

  accept_while_clearing: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && clearing));

  fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(fifo_count == 4'd8 && !m_res_tready && push_kept));

endmodule
