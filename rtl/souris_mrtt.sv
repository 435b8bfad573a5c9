module souris_mrtt
  import mrtt_pkg::*;
(
  input logic clk_core,
  input logic rst_core_n,
  input logic clk_ring,
  input logic rst_ring_n,
  input logic [63:0] re_tdata,
  input logic re_tvalid,
  output logic re_tready,
  input logic re_tlast,
  input logic [4:0] re_tuser,
  input logic [63:0] tev_data,
  input logic tev_valid,
  output logic tev_ready,
  output logic [63:0] rpt_data,
  output logic rpt_valid,
  input logic rpt_ready,
  input logic [7:0] ring_in_data,
  input logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,
  input logic scan_en,
  input logic test_mode,
  input logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_pin;
  logic ring_rst_pin;
  logic core_rst;
  logic core_rst_next;
  logic ring_rst;

  mrtt_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_pin(rst_core_n),
    .test_mode(test_mode),
    .rst(core_rst_pin)
  );

  mrtt_reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_n_pin(rst_ring_n),
    .test_mode(test_mode),
    .rst(ring_rst_pin)
  );

  // register ring and crossing
  config_t ring_cfg;
  config_t cfg;
  logic [19:0] slot_count;
  status_t ring_status;
  status_t core_status;
  logic [5:0] ring_report_first;
  logic [5:0] ring_report_last;
  logic [5:0] report_first;
  logic [5:0] report_last;
  logic ring_start;
  logic ring_clear;
  logic ring_report;
  logic core_busy;
  logic start_pending;
  logic clear_pending;
  logic report_pending;
  logic core_in_reset;
  logic start_command;
  logic clear_command;
  logic report_command;
  logic report_waiting;

  mrtt_ring_node u_ring (
    .clk(clk_ring),
    .rst(ring_rst),
    .scan_en(scan_en),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .cfg(ring_cfg),
    .report_first(ring_report_first),
    .report_last(ring_report_last),
    .start_command(ring_start),
    .clear_command(ring_clear),
    .report_command(ring_report),
    .core_busy(core_busy),
    .start_pending(start_pending),
    .clear_pending(clear_pending),
    .report_pending(report_pending),
    .core_in_reset(core_in_reset),
    .status(ring_status)
  );

  mrtt_ring_cdc u_cdc (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .core_rst_pin(core_rst_pin),
    .ring_rst_pin(ring_rst_pin),
    .core_rst(core_rst),
    .core_rst_next(core_rst_next),
    .ring_rst(ring_rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ring_cfg(ring_cfg),
    .ring_report_first(ring_report_first),
    .ring_report_last(ring_report_last),
    .ring_start(ring_start),
    .ring_clear(ring_clear),
    .ring_report(ring_report),
    .core_busy(core_busy),
    .start_pending(start_pending),
    .clear_pending(clear_pending),
    .report_pending(report_pending),
    .core_in_reset(core_in_reset),
    .ring_status(ring_status),
    .core_cfg(cfg),
    .core_slot_count(slot_count),
    .core_report_first(report_first),
    .core_report_last(report_last),
    .core_start(start_command),
    .core_clear(clear_command),
    .core_report(report_command),
    .report_waiting(report_waiting),
    .core_status(core_status)
  );

  // sequencer
  logic ingest_start;
  logic ingest_done;
  logic ingest_first_beat;
  logic ingest_stream_error;
  logic pass_start;
  logic [4:0] pass_index;
  logic unload_start;
  logic [4:0] unload_pass;
  logic first_profile;
  logic unload_done;
  logic first_path_start;
  logic first_path_done;
  logic occasion_end;
  logic accumulate_done;
  logic occasion_request;
  logic occasion_accept;
  logic occasion_late;
  logic nta_missed;
  logic ta_overflow;

  mrtt_sequencer u_sequencer (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .start_command(start_command),
    .clear_command(clear_command),
    .ingest_start(ingest_start),
    .ingest_done(ingest_done),
    .ingest_first_beat(ingest_first_beat),
    .ingest_stream_error(ingest_stream_error),
    .pass_start(pass_start),
    .pass_index(pass_index),
    .unload_start(unload_start),
    .unload_pass(unload_pass),
    .first_profile(first_profile),
    .unload_done(unload_done),
    .first_path_start(first_path_start),
    .first_path_done(first_path_done),
    .occasion_end(occasion_end),
    .accumulate_done(accumulate_done),
    .occasion_request(occasion_request),
    .occasion_accept(occasion_accept),
    .occasion_late(occasion_late),
    .nta_missed(nta_missed),
    .ta_overflow(ta_overflow),
    .status(core_status)
  );

  // RE stream
  logic [63:0] re_data;
  logic re_last;
  logic [4:0] re_user;
  logic re_valid;
  logic re_ready;
  logic re_open_gate;
  logic re_port_last;
  logic re_port_done;
  logic [69:0] re_pin_data;
  logic re_pin_beat;
  logic [RE_BANKS-1:0] ingest_bank_write;
  logic [7:0] ingest_bank_address;
  logic [63:0] ingest_bank_data;
  logic [RE_BANKS-1:0] bank_write;
  logic [7:0] bank_write_address;
  logic [63:0] bank_write_data;

  mrtt_skid #(.WIDTH(70)) u_re_skid (
    .clk(clk_core),
    .rst(core_rst),
    .rst_next(core_rst_next),
    .in_data({re_tuser, re_tlast, re_tdata}),
    .in_valid(re_tvalid),
    .in_ready(re_tready),
    .out_data({re_user, re_last, re_data}),
    .out_valid(re_valid),
    .out_ready(re_ready),
    .open_gate(re_open_gate),
    .port_last(re_port_last),
    .port_done(re_port_done),
    .pin_beat_data(re_pin_data),
    .pin_beat(re_pin_beat),
    .scan_en(scan_en)
  );

  mrtt_ingest u_ingest (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .re_data(re_data),
    .re_last(re_last),
    .re_user(re_user),
    .re_valid(re_valid),
    .re_ready(re_ready),
    .open_gate(re_open_gate),
    .pin_user(re_pin_data[69:65]),
    .pin_beat(re_pin_beat),
    .port_last(re_port_last),
    .port_done(re_port_done),
    .ingest_start(ingest_start),
    .ingest_done(ingest_done),
    .stream_error(ingest_stream_error),
    .first_beat(ingest_first_beat),
    .bank_write(ingest_bank_write),
    .bank_address(ingest_bank_address),
    .bank_data(ingest_bank_data)
  );

  // The write bus runs east along the whole bank row, so it is registered once at mid-span: a write
  // reaches its bank one cycle after the ingest presents it. The ingest raises ingest_done one cycle
  // after its last write and the sequencer starts the first pass a cycle after that, so the last
  // write lands at least one cycle before the first read.
  logic write_bus_clk;

  mrtt_clock_gate u_write_bus_gate (
    .clk(clk_core),
    .enable(|ingest_bank_write),
    .reset(core_rst),
    .test_enable(scan_en),
    .gated_clk(write_bus_clk)
  );

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      bank_write <= '0;
    end else begin
      bank_write <= ingest_bank_write;
    end
  end

  always_ff @(posedge write_bus_clk) begin
    bank_write_address <= ingest_bank_address;
    bank_write_data <= ingest_bank_data;
  end

  // RE banks, each port taken by the ingest write or by its row's feeder
  logic [RE_BANKS-1:0] bank_read;
  logic [TRP_ROWS-1:0][7:0] feeder_address;
  logic [RE_BANKS-1:0] bank_enable;
  logic [RE_BANKS-1:0][7:0] bank_address;
  logic [RE_BANKS-1:0][63:0] bank_read_data;

  for (genvar b = 0; b < RE_BANKS; b++) begin : g_bank_port
    assign bank_enable[b] = bank_write[b] || bank_read[b];
    assign bank_address[b] = bank_write[b] ? bank_write_address : feeder_address[b / 2];
  end

  mrtt_re_bank u_re_bank_0 (
    .clk(clk_core),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[0])
  );

  mrtt_re_bank u_re_bank_1 (
    .clk(clk_core),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[1])
  );

  mrtt_re_bank u_re_bank_2 (
    .clk(clk_core),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[2])
  );

  mrtt_re_bank u_re_bank_3 (
    .clk(clk_core),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[3])
  );

  mrtt_re_bank u_re_bank_4 (
    .clk(clk_core),
    .enable(bank_enable[4]),
    .write(bank_write[4]),
    .address(bank_address[4]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[4])
  );

  mrtt_re_bank u_re_bank_5 (
    .clk(clk_core),
    .enable(bank_enable[5]),
    .write(bank_write[5]),
    .address(bank_address[5]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[5])
  );

  mrtt_re_bank u_re_bank_6 (
    .clk(clk_core),
    .enable(bank_enable[6]),
    .write(bank_write[6]),
    .address(bank_address[6]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[6])
  );

  mrtt_re_bank u_re_bank_7 (
    .clk(clk_core),
    .enable(bank_enable[7]),
    .write(bank_write[7]),
    .address(bank_address[7]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[7])
  );

  // row feeders
  logic [TRP_ROWS-1:0][15:0] sample;
  logic [TRP_ROWS-1:0] sample_valid;
  logic [TRP_ROWS-1:0] sample_first;
  logic [TRP_ROWS-1:0] sample_last;

  for (genvar t = 0; t < TRP_ROWS; t++) begin : g_row
    mrtt_feeder #(.ROW(t)) u_feeder (
      .clk(clk_core),
      .rst(core_rst),
      .scan_en(scan_en),
      .comb(cfg.comb[t]),
      .row_enable(cfg.row_enable[t]),
      .pass_start(pass_start),
      .bank_read(bank_read[2*t+1:2*t]),
      .bank_address(feeder_address[t]),
      .bank_data_even(bank_read_data[2*t]),
      .bank_data_odd(bank_read_data[2*t+1]),
      .sample(sample[t]),
      .sample_valid(sample_valid[t]),
      .sample_first(sample_first[t]),
      .sample_last(sample_last[t])
    );
  end

  // lag NCOs
  logic [LAG_COLS-1:0][11:0] twiddle;
  logic [LAG_COLS-1:0] twiddle_valid;

  for (genvar c = 0; c < LAG_COLS; c++) begin : g_col
    mrtt_nco #(.COLUMN(c)) u_nco (
      .clk(clk_core),
      .rst(core_rst),
      .scan_en(scan_en),
      .phase_base(cfg.phase_base),
      .phase_step(cfg.phase_step),
      .pass_start(pass_start),
      .pass_index(pass_index),
      .twiddle(twiddle[c]),
      .twiddle_valid(twiddle_valid[c])
    );
  end

  // correlator array
  logic [TRP_ROWS-1:0] shadow_shift;
  logic [TRP_ROWS-1:0][55:0] shadow_data;
  logic [TRP_ROWS-1:0] shadow_valid;

  mrtt_array u_array (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .sample(sample),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_last(sample_last),
    .twiddle(twiddle),
    .twiddle_valid(twiddle_valid),
    .shadow_shift(shadow_shift),
    .shadow_data(shadow_data),
    .shadow_valid(shadow_valid)
  );

  // power unit and first path share the profile bank
  logic power_ram_enable;
  logic power_ram_write;
  logic [7:0] power_ram_address;
  logic [31:0] power_ram_write_data;
  logic first_path_ram_enable;
  logic [7:0] first_path_ram_address;
  logic profile_enable;
  logic profile_write;
  logic [7:0] profile_address;
  logic [31:0] profile_read_data;

  mrtt_power u_power (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .power_shift(cfg.power_shift),
    .row_enable(cfg.row_enable),
    .unload_start(unload_start),
    .unload_pass(unload_pass),
    .first_profile(first_profile),
    .unload_done(unload_done),
    .shadow_shift(shadow_shift),
    .shadow_data(shadow_data),
    .shadow_valid(shadow_valid),
    .ram_enable(power_ram_enable),
    .ram_write(power_ram_write),
    .ram_address(power_ram_address),
    .ram_write_data(power_ram_write_data),
    .ram_read_data(profile_read_data)
  );

  logic fp_valid;
  logic fp_ready;
  logic [1:0] fp_row;
  logic fp_hit;
  logic [9:0] fp_value;

  mrtt_first_path u_first_path (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .row_enable(cfg.row_enable),
    .peak_factor(cfg.peak_factor),
    .noise_factor(cfg.noise_factor),
    .start(first_path_start),
    .result_valid(fp_valid),
    .result_ready(fp_ready),
    .result_row(fp_row),
    .result_hit(fp_hit),
    .result_fp(fp_value),
    .done(first_path_done),
    .ram_enable(first_path_ram_enable),
    .ram_address(first_path_ram_address),
    .ram_read_data(profile_read_data)
  );

  assign profile_enable = power_ram_enable || first_path_ram_enable;
  assign profile_write = power_ram_enable && power_ram_write;
  assign profile_address = power_ram_enable ? power_ram_address : first_path_ram_address;

  mrtt_profile_ram u_profile_ram (
    .clk(clk_core),
    .enable(profile_enable),
    .write(profile_write),
    .address(profile_address),
    .write_data(power_ram_write_data),
    .read_data(profile_read_data)
  );

  // timing events
  logic [63:0] event_data;
  logic event_valid;
  logic nta_valid;
  logic [21:0] nta;

  // the timeline takes an event every cycle, so tev_ready falls only in reset
  mrtt_skid #(.WIDTH(64)) u_tev_skid (
    .clk(clk_core),
    .rst(core_rst),
    .rst_next(core_rst_next),
    .in_data(tev_data),
    .in_valid(tev_valid),
    .in_ready(tev_ready),
    .out_data(event_data),
    .out_valid(event_valid),
    .out_ready(1'b1),
    .open_gate(1'b1),
    .port_last(1'b0),
    .port_done(1'b0),
    .pin_beat_data(),
    .pin_beat(),
    .scan_en(scan_en)
  );

  mrtt_timeline u_timeline (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .event_data(event_data),
    .event_valid(event_valid),
    .slot_count(slot_count),
    .occasion_request(occasion_request),
    .occasion_slot(cfg.occasion_slot),
    .occasion_accept(occasion_accept),
    .occasion_late(occasion_late),
    .nta_valid(nta_valid),
    .nta(nta),
    .nta_missed(nta_missed),
    .ta_overflow(ta_overflow)
  );

  // results and report
  logic results_enable;
  logic results_write;
  logic [6:0] results_address;
  logic [63:0] results_write_data;
  logic [63:0] results_read_data;

  mrtt_result u_result (
    .clk(clk_core),
    .rst(core_rst),
    .rst_next(core_rst_next),
    .scan_en(scan_en),
    .cfg(cfg),
    .fp_valid(fp_valid),
    .fp_ready(fp_ready),
    .fp_row(fp_row),
    .fp_hit(fp_hit),
    .fp_value(fp_value),
    .nta_valid(nta_valid),
    .nta(nta),
    .nta_missed(nta_missed),
    .occasion_end(occasion_end),
    .accumulate_done(accumulate_done),
    .clear_command(clear_command),
    .report_command(report_command),
    .report_first(report_first),
    .report_last(report_last),
    .report_waiting(report_waiting),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .ram_enable(results_enable),
    .ram_write(results_write),
    .ram_address(results_address),
    .ram_write_data(results_write_data),
    .ram_read_data(results_read_data)
  );

  mrtt_results_ram u_results_ram (
    .clk(clk_core),
    .enable(results_enable),
    .write(results_write),
    .address(results_address),
    .write_data(results_write_data),
    .read_data(results_read_data)
  );

  // scan outputs, chains are stitched in after placement
  assign scan_out = scan_in & {SCAN_CHAINS{scan_en}};

endmodule
