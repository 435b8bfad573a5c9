module mrtt_ring_node
  import mrtt_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [7:0] ring_in_data,
  input logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,
  output config_t cfg,
  output logic [5:0] report_first,
  output logic [5:0] report_last,
  output logic start_command,
  output logic clear_command,
  output logic report_command,
  input logic core_busy,
  input logic start_pending,
  input logic clear_pending,
  input logic report_pending,
  input logic core_in_reset,
  input status_t status
);

  localparam logic [1:0] COMMAND_READ = 2'b01;
  localparam logic [1:0] COMMAND_WRITE = 2'b10;

  // pin registers
  logic [7:0] in_data;
  logic in_valid;

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    in_valid <= ring_in_valid;
  end

  // byte position in the frame
  // position has no reset and counts through a ring reset, so a reset that ends inside a frame
  // leaves the node in step with the byte stream. A gap in ring_in_valid sets it at power-up.
  logic [2:0] position;
  logic framed;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      position <= position + 3'd1;
    end else begin
      position <= 3'd0;
    end
  end

  // the rest of a frame that was under way as the reset ended leaves as a gap
  always_ff @(posedge clk) begin
    if (rst) begin
      framed <= 1'b0;
    end else if (!in_valid || position == 3'd0) begin
      framed <= 1'b1;
    end
  end

  logic first_byte;
  logic data_byte;
  logic last_byte;

  assign first_byte = in_valid && position == 3'd0;
  assign data_byte = in_valid && position >= 3'd3 && position <= 3'd6;
  assign last_byte = in_valid && position == 3'd7;

  // frame header
  logic selected;
  logic write_access;
  logic [7:0] address_high;
  logic [15:0] address;
  logic address_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      selected <= 1'b0;
    end else if (first_byte) begin
      selected <= in_data[5:0] == RING_NODE_ID && (in_data[7:6] == COMMAND_READ || in_data[7:6] == COMMAND_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    if (first_byte) begin
      write_access <= in_data[7:6] == COMMAND_WRITE;
    end
    if (in_valid && position == 3'd1) begin
      address_high <= in_data;
    end
  end

  // register read
  logic [15:0] lookup_address;
  logic [31:0] lookup_value;
  logic lookup_hit;
  logic [31:0] status_word;

  assign lookup_address = {address_high, in_data};

  assign status_word = {16'd0, status.occasions_done, core_in_reset, status.stream_error, status.late_start,
                        status.ta_overflow, report_pending, clear_pending, start_pending, core_busy};

  always_comb begin
    lookup_hit = 1'b1;
    lookup_value = 32'd0;
    case (lookup_address)
      16'h0000: lookup_value = 32'h4D525454;
      16'h0004: lookup_value = 32'd0;
      16'h0008: lookup_value = status_word;
      16'h000C: lookup_value = {11'd0, status.passes, status.profile_cycles};
      16'h0010: lookup_value = {16'd0, status.ingest_cycles};
      16'h0014: lookup_value = {8'd0, status.occasion_cycles};
      16'h0018: lookup_value = {18'd0, report_last, 2'd0, report_first};
      16'h0020: lookup_value = {12'd0, cfg.power_shift, cfg.re_shift, cfg.profiles_m1, cfg.occasion_tag, cfg.row_enable};
      16'h0024: lookup_value = {4'd0, cfg.slot_in_frame, cfg.occasion_slot};
      16'h0028: lookup_value = {12'd0, cfg.slot_count};
      16'h002C: lookup_value = {cfg.phase_step, cfg.phase_base};
      16'h0030: lookup_value = {20'd0, cfg.noise_factor, cfg.peak_factor};
      16'h0034: lookup_value = {16'd0, cfg.lag_scale};
      16'h0038: lookup_value = {8'd0, cfg.rx_offset};
      16'h003C: lookup_value = {10'd0, cfg.ta_offset};
      16'h0040: lookup_value = {16'd0, cfg.first_symbol[0], cfg.comb_offset[0], cfg.comb[0], cfg.trp_id[0]};
      16'h0044: lookup_value = {20'd0, cfg.sequence_id[0]};
      16'h0048: lookup_value = {16'd0, cfg.first_symbol[1], cfg.comb_offset[1], cfg.comb[1], cfg.trp_id[1]};
      16'h004C: lookup_value = {20'd0, cfg.sequence_id[1]};
      16'h0050: lookup_value = {16'd0, cfg.first_symbol[2], cfg.comb_offset[2], cfg.comb[2], cfg.trp_id[2]};
      16'h0054: lookup_value = {20'd0, cfg.sequence_id[2]};
      16'h0058: lookup_value = {16'd0, cfg.first_symbol[3], cfg.comb_offset[3], cfg.comb[3], cfg.trp_id[3]};
      16'h005C: lookup_value = {20'd0, cfg.sequence_id[3]};
      default: lookup_hit = 1'b0;
    endcase
  end

  // the value is taken once at byte 2 so that bytes 3 to 6 come from one sample. The same register
  // then collects the write data as the bytes pass.
  logic [31:0] data;

  always_ff @(posedge clk) begin
    if (in_valid && position == 3'd2) begin
      address <= lookup_address;
      address_hit <= lookup_hit;
      data <= lookup_value;
    end else if (data_byte) begin
      data <= {data[23:0], in_data};
    end
  end

  // the write waits for byte 7, one cycle after byte 6, so that a partial frame is never acted on
  logic read_only;
  logic config_register;
  logic command_refused;
  logic config_refused;
  logic range_refused;
  logic write_error;
  logic write_refused;
  logic write_accepted;
  logic act;

  assign read_only = address == 16'h0000 || address == 16'h0008 || address == 16'h000C || address == 16'h0010 ||
                     address == 16'h0014;
  assign config_register = address >= 16'h0020;
  assign command_refused = (data[0] && (core_busy || core_in_reset || start_pending)) ||
                           (data[1] && (clear_pending || report_pending || core_in_reset)) ||
                           (data[2] && (report_pending || core_in_reset));
  assign config_refused = core_busy || start_pending || core_in_reset;
  assign range_refused = report_pending;

  always_comb begin
    write_refused = 1'b0;
    if (address == 16'h0004) begin
      write_refused = command_refused;
    end else if (address == 16'h0018) begin
      write_refused = range_refused;
    end else if (config_register) begin
      write_refused = config_refused;
    end
  end

  assign act = last_byte && selected;
  assign write_error = !address_hit || read_only;
  assign write_accepted = act && write_access && !write_error && !write_refused;

  logic [2:0] answer;

  always_comb begin
    if (write_access) begin
      answer = {write_error, !write_error && write_refused, !write_error && !write_refused};
    end else begin
      answer = {!address_hit, 1'b0, address_hit};
    end
  end

  // configuration and range registers
  logic cfg_clk;

  mrtt_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(write_accepted),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cfg <= '0;
      cfg.slot_count <= 20'd10240;
      report_first <= 6'd0;
      report_last <= 6'd0;
    end else begin
      case (address)
        16'h0018: begin
          report_first <= data[5:0];
          report_last <= data[13:8];
        end
        16'h0020: begin
          cfg.row_enable <= data[3:0];
          cfg.occasion_tag <= data[7:4];
          cfg.profiles_m1 <= data[11:8];
          cfg.re_shift <= data[15:12];
          cfg.power_shift <= data[19:16];
        end
        16'h0024: begin
          cfg.occasion_slot <= data[19:0];
          cfg.slot_in_frame <= data[27:20];
        end
        16'h0028: cfg.slot_count <= data[19:0];
        16'h002C: begin
          cfg.phase_base <= data[15:0];
          cfg.phase_step <= data[31:16];
        end
        16'h0030: begin
          cfg.peak_factor <= data[3:0];
          cfg.noise_factor <= data[11:4];
        end
        16'h0034: cfg.lag_scale <= data[15:0];
        16'h0038: cfg.rx_offset <= data[23:0];
        16'h003C: cfg.ta_offset <= data[21:0];
        16'h0040: begin
          cfg.trp_id[0] <= data[5:0];
          cfg.comb[0] <= data[7:6];
          cfg.comb_offset[0] <= data[11:8];
          cfg.first_symbol[0] <= data[15:12];
        end
        16'h0044: cfg.sequence_id[0] <= data[11:0];
        16'h0048: begin
          cfg.trp_id[1] <= data[5:0];
          cfg.comb[1] <= data[7:6];
          cfg.comb_offset[1] <= data[11:8];
          cfg.first_symbol[1] <= data[15:12];
        end
        16'h004C: cfg.sequence_id[1] <= data[11:0];
        16'h0050: begin
          cfg.trp_id[2] <= data[5:0];
          cfg.comb[2] <= data[7:6];
          cfg.comb_offset[2] <= data[11:8];
          cfg.first_symbol[2] <= data[15:12];
        end
        16'h0054: cfg.sequence_id[2] <= data[11:0];
        16'h0058: begin
          cfg.trp_id[3] <= data[5:0];
          cfg.comb[3] <= data[7:6];
          cfg.comb_offset[3] <= data[11:8];
          cfg.first_symbol[3] <= data[15:12];
        end
        16'h005C: cfg.sequence_id[3] <= data[11:0];
        default: ;
      endcase
    end
  end

  // command pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      start_command <= 1'b0;
      clear_command <= 1'b0;
      report_command <= 1'b0;
    end else begin
      start_command <= write_accepted && address == 16'h0004 && data[0];
      clear_command <= write_accepted && address == 16'h0004 && data[1];
      report_command <= write_accepted && address == 16'h0004 && data[2];
    end
  end

  // outgoing byte
  logic [7:0] out_byte;

  always_comb begin
    out_byte = in_data;
    if (selected && !write_access && data_byte) begin
      out_byte = data[31:24];
    end
    if (act) begin
      out_byte = in_data | {5'd0, answer};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_data <= 8'd0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data <= out_byte;
      ring_out_valid <= in_valid && (framed || position == 3'd0);
    end
  end

endmodule
