// Configuration packet parser

module pimd_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         stall_next,
  input  logic         clearing,
  input  logic         clearing_next,
  input  logic [7:0]   clear_address,

  input  logic         s_cfg_tvalid,
  input  logic [31:0]  s_cfg_tdata,
  input  logic         s_cfg_tlast,
  output logic         s_cfg_tready,

  input  logic         window_open,
  input  logic         table_read,
  input  logic [5:0]   table_read_address,
  output logic [63:0]  table_read_data,

  output logic [63:0]  carrier_valid,
  output logic [31:0]  band_lo,
  output logic [31:0]  band_hi,
  output logic [10:0]  order5_penalty,
  output logic         table_changed,

  output logic [3:0]   avg_shift,
  output logic [31:0]  threshold,
  output logic [127:0] mask_levels,
  output logic         mask_write,
  output logic [3:0]   mask_group,
  output logic [31:0]  mask_data,

  output logic [7:0]   sweeps_per_list,

  output logic         packet_error_valid,
  output logic [63:0]  packet_error_report,
  input  logic         packet_error_grant
);

  localparam logic [3:0] TYPE_SETTING = 4'd1;
  localparam logic [3:0] TYPE_WRITE   = 4'd2;
  localparam logic [3:0] TYPE_DELETE  = 4'd3;
  localparam logic [3:0] TYPE_MASK    = 4'd4;

  localparam logic [7:0] ADDRESS_BAND_LO   = 8'h00;
  localparam logic [7:0] ADDRESS_BAND_HI   = 8'h01;
  localparam logic [7:0] ADDRESS_AVG_SHIFT = 8'h02;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_SWEEPS    = 8'h08;
  localparam logic [7:0] ADDRESS_PENALTY   = 8'h09;

  localparam logic [2:0] ERROR_NONE          = 3'd0;
  localparam logic [2:0] ERROR_UNKNOWN_TYPE  = 3'd1;
  localparam logic [2:0] ERROR_SHORT         = 3'd2;
  localparam logic [2:0] ERROR_LONG          = 3'd3;
  localparam logic [2:0] ERROR_ADDRESS       = 3'd4;
  localparam logic [2:0] ERROR_RANGE         = 3'd5;

  // Input buffer

  // The head word always sits in the same register, so the decode sees no
  // read multiplexer. The spare register takes the word that can still
  // arrive after tready falls.
  logic [32:0] head_word;
  logic [32:0] spare_word;
  logic [1:0]  buffer_count;
  logic        transfer;
  logic        consume;
  logic        head_load;
  logic        spare_load;
  logic        gclk_head;
  logic        gclk_spare;

  logic [31:0] head_data;
  logic        head_last;
  logic        head_valid;

  assign transfer   = s_cfg_tvalid & s_cfg_tready;
  assign head_valid = buffer_count != 2'd0;
  assign head_data  = head_word[31:0];
  assign head_last  = head_word[32];

  assign head_load  = (buffer_count == 2'd2 && consume)
                    | (buffer_count == 2'd1 && consume && transfer)
                    | (buffer_count == 2'd0 && transfer);
  assign spare_load = transfer & (buffer_count == 2'd1) & ~consume;

  pimd_clock_gate u_head_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & head_load),
    .scan_en (scan_en),
    .gclk    (gclk_head)
  );

  pimd_clock_gate u_spare_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & spare_load),
    .scan_en (scan_en),
    .gclk    (gclk_spare)
  );

  always_ff @(posedge gclk_head) begin
    if (buffer_count == 2'd2) begin
      head_word <= spare_word;
    end else begin
      head_word <= {s_cfg_tlast, s_cfg_tdata};
    end
  end

  always_ff @(posedge gclk_spare) begin
    spare_word <= {s_cfg_tlast, s_cfg_tdata};
  end

  // Packet decode

  logic [1:0]  position;
  logic        dropping;
  logic [31:0] header;
  logic [31:0] payload;

  logic [1:0]  next_position;
  logic        next_dropping;
  logic [2:0]  error;
  logic        write_packet;
  logic        delete_packet;
  logic        setting_packet;
  logic        mask_packet;
  logic        table_packet;
  logic [7:0]  setting_address;
  logic        table_setting;

  assign setting_address = header[7:0];
  assign table_setting   = setting_address == ADDRESS_BAND_LO
                         | setting_address == ADDRESS_BAND_HI
                         | setting_address == ADDRESS_PENALTY;

  always_comb begin
    next_position  = position;
    next_dropping  = dropping;
    error          = ERROR_NONE;
    write_packet   = 1'b0;
    delete_packet  = 1'b0;
    setting_packet = 1'b0;
    mask_packet    = 1'b0;

    if (dropping) begin
      next_dropping = ~head_last;
    end else begin
      case (position)
        2'd0: begin
          case (head_data[31:28])
            TYPE_SETTING, TYPE_WRITE, TYPE_MASK: begin
              if (head_last) begin
                error = ERROR_SHORT;
              end else begin
                next_position = 2'd1;
              end
            end
            TYPE_DELETE: begin
              if (head_last) begin
                delete_packet = 1'b1;
              end else begin
                error         = ERROR_LONG;
                next_dropping = 1'b1;
              end
            end
            default: begin
              error         = ERROR_UNKNOWN_TYPE;
              next_dropping = ~head_last;
            end
          endcase
        end

        2'd1: begin
          next_position = 2'd0;
          if (header[31:28] == TYPE_WRITE) begin
            if (head_last) begin
              error = ERROR_SHORT;
            end else begin
              next_position = 2'd2;
            end
          end else if (!head_last) begin
            error         = ERROR_LONG;
            next_dropping = 1'b1;
          end else if (header[31:28] == TYPE_MASK) begin
            mask_packet = 1'b1;
          end else if (setting_address > ADDRESS_PENALTY) begin
            error = ERROR_ADDRESS;
          end else if (setting_address == ADDRESS_SWEEPS && head_data[7:0] == 8'd0) begin
            error = ERROR_RANGE;
          end else begin
            setting_packet = 1'b1;
          end
        end

        default: begin
          next_position = 2'd0;
          if (head_last) begin
            write_packet = 1'b1;
          end else begin
            error         = ERROR_LONG;
            next_dropping = 1'b1;
          end
        end
      endcase
    end
  end

  // Hold a table packet's last word in the buffer until the window opens, and a third error until a report
  // leaves
  logic error_raised;
  logic error_push;
  logic error_second_valid;

  assign table_packet = write_packet | delete_packet | (setting_packet & table_setting);
  assign error_raised = error != ERROR_NONE;
  assign consume      = head_valid & ~(error_raised & error_second_valid) & (~table_packet | window_open);
  assign error_push   = consume & error_raised;

  // Control registers

  logic gclk_control;

  pimd_clock_gate u_control_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (gclk_control)
  );

  always_ff @(posedge gclk_control or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count       <= 2'd0;
      position           <= 2'd0;
      dropping           <= 1'b0;
      packet_error_valid <= 1'b0;
      error_second_valid <= 1'b0;
      table_changed      <= 1'b0;
      mask_write         <= 1'b0;
    end else begin
      buffer_count  <= buffer_count + 2'(transfer) - 2'(consume);
      table_changed <= consume & table_packet;
      mask_write    <= consume & mask_packet;

      if (consume) begin
        position <= next_position;
        dropping <= next_dropping;
      end

      packet_error_valid <= error_push | (packet_error_grant ? error_second_valid : packet_error_valid);
      error_second_valid <= ~packet_error_grant & (error_second_valid | (error_push & packet_error_valid));
    end
  end

  // Header and first payload word

  logic gclk_words;

  pimd_clock_gate u_words_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & consume & ~dropping & (position != 2'd2)),
    .scan_en (scan_en),
    .gclk    (gclk_words)
  );

  always_ff @(posedge gclk_words or negedge rst_n) begin
    if (!rst_n) begin
      header  <= '0;
      payload <= '0;
    end else if (position == 2'd0) begin
      header <= head_data;
    end else begin
      payload <= head_data;
    end
  end

  assign mask_group = header[3:0];
  assign mask_data  = payload;

  // Packet error reports

  // Two reports can wait for the report stream while the parser goes on, so that the packets behind a
  // malformed one still take effect at their tlast edge. Each report keeps its own header, because the decode's
  // header register moves on to the next packet.
  logic [34:0] error_entry;
  logic [34:0] error_first;
  logic [34:0] error_second;
  logic        error_first_load;
  logic        error_second_load;
  logic        gclk_error_first;
  logic        gclk_error_second;

  assign error_entry       = {error, position == 2'd0 ? head_data : header};
  assign error_first_load  = (error_push & (~packet_error_valid | packet_error_grant))
                           | (packet_error_grant & error_second_valid);
  assign error_second_load = error_push & packet_error_valid & ~packet_error_grant;

  pimd_clock_gate u_error_first_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & error_first_load),
    .scan_en (scan_en),
    .gclk    (gclk_error_first)
  );

  pimd_clock_gate u_error_second_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & error_second_load),
    .scan_en (scan_en),
    .gclk    (gclk_error_second)
  );

  always_ff @(posedge gclk_error_first or negedge rst_n) begin
    if (!rst_n) begin
      error_first <= '0;
    end else if (error_push) begin
      error_first <= error_entry;
    end else begin
      error_first <= error_second;
    end
  end

  always_ff @(posedge gclk_error_second or negedge rst_n) begin
    if (!rst_n) begin
      error_second <= '0;
    end else begin
      error_second <= error_entry;
    end
  end

  assign packet_error_report = {4'd4, 1'b0, error_first[34:32], 24'd0, error_first[31:0]};

  // Settings

  logic gclk_settings;

  pimd_clock_gate u_settings_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & consume & setting_packet),
    .scan_en (scan_en),
    .gclk    (gclk_settings)
  );

  always_ff @(posedge gclk_settings or negedge rst_n) begin
    if (!rst_n) begin
      band_lo         <= 32'h8000_0000;
      band_hi         <= 32'h7FFF_FFFF;
      avg_shift       <= 4'd4;
      threshold       <= 32'hFFFF_FFFF;
      mask_levels     <= '0;
      sweeps_per_list <= 8'd16;
      order5_penalty  <= 11'd0;
    end else begin
      case (setting_address)
        ADDRESS_BAND_LO:   band_lo         <= head_data;
        ADDRESS_BAND_HI:   band_hi         <= head_data;
        ADDRESS_AVG_SHIFT: avg_shift       <= head_data[3:0];
        ADDRESS_THRESHOLD: threshold       <= head_data;
        ADDRESS_SWEEPS:    sweeps_per_list <= head_data[7:0];
        ADDRESS_PENALTY:   order5_penalty  <= head_data[10:0];
        // Name each level's slice, because Yosys drops a variable part-select written here
        default: begin
          case (setting_address[1:0])
            2'd0:    mask_levels[31:0]   <= head_data;
            2'd1:    mask_levels[63:32]  <= head_data;
            2'd2:    mask_levels[95:64]  <= head_data;
            default: mask_levels[127:96] <= head_data;
          endcase
        end
      endcase
    end
  end

  // Carrier valid bits

  logic       gclk_valid;
  logic [5:0] carrier_index;

  // A delete has one word, so its index is still at the buffer head.
  assign carrier_index = delete_packet ? head_data[5:0] : header[5:0];

  pimd_clock_gate u_valid_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (~stall & consume & (write_packet | delete_packet)),
    .scan_en (scan_en),
    .gclk    (gclk_valid)
  );

  always_ff @(posedge gclk_valid or negedge rst_n) begin
    if (!rst_n) begin
      carrier_valid <= '0;
    end else begin
      carrier_valid[carrier_index] <= write_packet;
    end
  end

  // Carrier table

  logic        table_write;
  logic        table_enable;
  logic [5:0]  table_address;
  logic [63:0] table_write_data;

  assign table_write  = consume & write_packet;
  assign table_enable = ~stall & (clearing | table_write | table_read);

  assign table_write_data = clearing ? 64'd0 : {24'd0, head_data[7:0], payload};

  always_comb begin
    if (clearing) begin
      table_address = clear_address[5:0];
    end else if (table_write) begin
      table_address = header[5:0];
    end else begin
      table_address = table_read_address;
    end
  end

  pimd_sram_64x64 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (clearing | table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // Ready for the next word

  // Assume that a word arrives whenever tready is high, so that tvalid
  // stays out of this path and the buffer can never overflow.
  logic [1:0] buffer_bound;
  logic       errors_full_next;

  assign buffer_bound = buffer_count + 2'(s_cfg_tready) - 2'(consume && !stall);

  // Stop taking words while two reports wait. At most one word is then in the buffer, so a held third error
  // never has an accepted tlast word of a later packet behind it.
  assign errors_full_next = error_second_valid | (error_push & packet_error_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_cfg_tready <= 1'b0;
    end else begin
      s_cfg_tready <= ~stall_next & ~clearing_next & (buffer_bound <= 2'd1) & ~errors_full_next;
    end
  end

  // Table port ownership

  // The parser writes the table only while the window is open and the
  // generator reads it only while the window is closed.
  always @(posedge clk) begin
    if (rst_n && !stall) begin
      assert (!(table_read && window_open));
      assert (!(table_write && table_read));
      assert (!(transfer && error_second_valid));
    end
  end

endmodule
