module mrtt_ingest
  import mrtt_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input config_t cfg,
  input logic [63:0] re_data,
  input logic re_last,
  input logic [4:0] re_user,
  input logic re_valid,
  output logic re_ready,
  output logic open_gate,
  input logic [4:0] pin_user,
  input logic pin_beat,
  output logic port_last,
  output logic port_done,
  input logic ingest_start,
  output logic ingest_done,
  output logic stream_error,
  output logic first_beat,
  output logic [7:0] bank_write,
  output logic [7:0] bank_address,
  output logic [63:0] bank_data
);

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    PREP,
    WAIT,
    DISCARD,
    RUN,
    STALL,
    FINISH
  } state_t;

  // comb helpers
  function automatic logic [3:0] comb_size(input logic [1:0] comb);
    case (comb)
      2'd0: comb_size = 4'd2;
      2'd1: comb_size = 4'd4;
      2'd2: comb_size = 4'd6;
      default: comb_size = 4'd12;
    endcase
  endfunction

  // k' of the PRS symbol table
  function automatic logic [3:0] comb_shift(input logic [1:0] comb, input logic [3:0] index);
    case (comb)
      2'd0: comb_shift = {3'd0, index[0]};
      2'd1: comb_shift = {2'd0, index[0], index[1]};
      2'd2: comb_shift = {2'd0, index[2:1]} + (index[0] ? 4'd3 : 4'd0);
      default: comb_shift = {2'd0, index[3:2]} + {index[0], index[1], 2'd0} - {2'd0, index[0], index[1]};
    endcase
  endfunction

  function automatic logic [17:0] sign_extend(input logic [16:0] value);
    sign_extend = {value[16], value};
  endfunction

  function automatic logic [7:0] saturate(input logic [17:0] value);
    if (value[17:7] == {11{value[17]}}) begin
      saturate = value[7:0];
    end else begin
      saturate = value[17] ? 8'h80 : 8'h7f;
    end
  endfunction

  function automatic logic [3:0] offset_mod(input logic [1:0] comb, input logic [3:0] offset);
    case (comb)
      2'd0: offset_mod = {3'd0, offset[0]};
      2'd1: offset_mod = {2'd0, offset[1:0]};
      2'd2: offset_mod = (offset >= 4'd12) ? offset - 4'd12 : (offset >= 4'd6) ? offset - 4'd6 : offset;
      default: offset_mod = (offset >= 4'd12) ? offset - 4'd12 : offset;
    endcase
  endfunction

  // beats per row: 1,024 for combs 2 and 4, 1,026 for comb 6 and 1,028 for comb 12
  function automatic logic [12:0] row_beats(input logic enable, input logic [1:0] comb);
    if (!enable) begin
      row_beats = 13'd0;
    end else begin
      row_beats = 13'd1024 + {10'd0, comb[1] & comb[0], comb[1] & ~comb[0], 1'b0};
    end
  endfunction

  // per-row fields
  logic [3:0][1:0] row_comb;
  logic [3:0][3:0] row_offset;
  logic [3:0][3:0] row_first_symbol;
  logic [3:0][11:0] row_sequence_id;

  assign row_comb = cfg.comb;
  assign row_offset = cfg.comb_offset;
  assign row_first_symbol = cfg.first_symbol;
  assign row_sequence_id = cfg.sequence_id;

  // state and stream control, free-running clock
  state_t state;
  state_t state_next;
  logic head_match;
  logic take;
  logic discard;
  logic load;
  logic [2:0] stall_count;
  logic [3:0] profile_index;
  logic final_write;
  logic first_pending;

  // current symbol
  logic [1:0] symbol_row;
  logic [3:0] symbol_k;
  logic symbol_tail_two;
  logic symbol_has_tail;
  logic symbol_odd;
  logic symbol_last_index;
  logic symbol_last_row;
  logic [8:0] beats_left;
  logic symbol_end;
  logic beat_tail;
  logic beat_odd;
  logic [8:0] word_index;
  logic [4:0] tail_index;
  logic [30:0] gold_x1;
  logic [30:0] gold_x2;
  logic row_end;
  logic profile_end;

  // next symbol
  logic [1:0] next_row;
  logic [3:0] next_index;
  logic next_valid;
  logic next_ready;
  logic next_last_index;
  logic next_last_row;
  logic [3:0] next_residue;
  logic [30:0] next_x2;
  logic [1:0] next_comb;
  logic [1:0] follow_row;
  logic [3:0] follow_index;
  logic follow_valid;
  logic [3:0] lowest_row_mask;
  logic [3:0] above_row_mask;

  assign head_match = re_user[4] & (re_user[3:0] == cfg.occasion_tag);
  assign take = re_valid & re_ready & (state == RUN);
  assign discard = re_valid & re_ready & (state == DISCARD);
  assign row_end = symbol_end & symbol_last_index;
  assign profile_end = row_end & symbol_last_row;
  assign load = ((state == PREP) & next_ready) | (take & symbol_end & next_valid);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (ingest_start & (cfg.row_enable != 4'd0)) begin
          state_next = INIT;
        end
      end
      INIT: begin
        state_next = PREP;
      end
      PREP: begin
        if (next_ready) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (re_valid & head_match) begin
          state_next = RUN;
        end else if (re_valid) begin
          state_next = DISCARD;
        end
      end
      DISCARD: begin
        state_next = WAIT;
      end
      RUN: begin
        if (take) begin
          if (profile_end) begin
            state_next = FINISH;
          end else if (row_end & symbol_has_tail) begin
            state_next = STALL;
          end
        end
      end
      STALL: begin
        if (stall_count == 3'd0) begin
          state_next = RUN;
        end
      end
      default: begin
        if (final_write) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // profile beats still to cross the port, counted at the skid's pin register
  // The count starts at the beat that the WAIT state will take as the profile's first, so beats
  // that the ingest discards are not counted. The port then closes right after the last beat.
  logic [12:0] port_left;
  logic port_counting;
  logic pin_counts;

  assign pin_counts = pin_beat & (port_counting | (pin_user[4] & (pin_user[3:0] == cfg.occasion_tag)));
  assign port_done = (port_left == 13'd0) | ((port_left == 13'd1) & pin_counts);
  assign port_last = ((port_left == 13'd1) & ~pin_counts) | ((port_left == 13'd2) & pin_counts);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_left <= 13'd0;
      port_counting <= 1'b0;
    end else if (state == INIT) begin
      port_left <= row_beats(cfg.row_enable[0], row_comb[0]) + row_beats(cfg.row_enable[1], row_comb[1])
        + row_beats(cfg.row_enable[2], row_comb[2]) + row_beats(cfg.row_enable[3], row_comb[3]);
      port_counting <= 1'b0;
    end else begin
      port_left <= port_left - {12'd0, pin_counts};
      port_counting <= port_counting | pin_counts;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      re_ready <= 1'b0;
      open_gate <= 1'b0;
      stall_count <= 3'd0;
      profile_index <= 4'd0;
      ingest_done <= 1'b0;
      stream_error <= 1'b0;
      first_beat <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      state <= state_next;
      re_ready <= (state_next == DISCARD) | (state_next == RUN);
      open_gate <= (state_next == WAIT) | (state_next == DISCARD) | (state_next == RUN) | (state_next == STALL);
      if (state == STALL) begin
        stall_count <= stall_count - 3'd1;
      end else begin
        stall_count <= symbol_k[3] ? 3'd7 : 3'd1;
      end

      // an empty configuration ends at once
      ingest_done <= final_write | ((state == IDLE) & ingest_start & (cfg.row_enable == 4'd0));
      if (ingest_done) begin
        profile_index <= (profile_index == cfg.profiles_m1) ? 4'd0 : profile_index + 4'd1;
      end
      stream_error <= (discard & (profile_index != 4'd0)) | (take & (re_last != symbol_end));
      first_beat <= take & first_pending;
      if (state == WAIT) begin
        first_pending <= 1'b1;
      end else if (take) begin
        first_pending <= 1'b0;
      end
    end
  end

  // datapath clock, open from INIT to the last write
  logic datapath_clk;
  logic datapath_enable;

  assign datapath_enable = state != IDLE;

  mrtt_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // symbol after the next one
  always_comb begin
    lowest_row_mask = cfg.row_enable & ~(cfg.row_enable - 4'd1);
    above_row_mask = cfg.row_enable & ~((4'd2 << next_row) - 4'd1);
    follow_row = next_row;
    follow_index = next_index + 4'd1;
    follow_valid = 1'b1;
    if (next_last_index) begin
      follow_index = 4'd0;
      follow_valid = above_row_mask != 4'd0;
      follow_row = above_row_mask[1] ? 2'd1 : above_row_mask[2] ? 2'd2 : 2'd3;
    end
  end

  // c_init and x2 of the next symbol, computed by shift and add
  logic [3:0] engine_step;
  logic engine_busy;
  logic [11:0] slot_term;
  logic [4:0] symbol_number;
  logic [11:0] sequence_id;
  logic [20:0] multiplicand;
  logic [10:0] multiplier;
  logic [20:0] product;
  logic [30:0] c_init;
  logic [30:0] x2_start;
  logic [4:0] residue_sum;

  assign next_comb = row_comb[next_row];
  assign residue_sum = {1'b0, offset_mod(next_comb, row_offset[next_row])} + {1'b0, comb_shift(next_comb, next_index)};

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
      next_ready <= 1'b0;
      next_valid <= 1'b0;
      engine_step <= 4'd0;
    end else begin
      slot_term <= cfg.slot_in_frame * 12'd14 + 12'd1;
      if ((state == INIT) | load) begin
        engine_step <= 4'd0;
        next_ready <= 1'b0;
      end

      if (state == INIT) begin
        next_row <= lowest_row_mask[1] ? 2'd1 : lowest_row_mask[2] ? 2'd2 : lowest_row_mask[3] ? 2'd3 : 2'd0;
        next_index <= 4'd0;
        next_valid <= 1'b1;
        engine_busy <= 1'b1;
      end else if (load) begin
        next_row <= follow_row;
        next_index <= follow_index;
        next_valid <= follow_valid;
        engine_busy <= follow_valid;
      end else if (engine_busy) begin
        engine_step <= engine_step + 4'd1;
        case (engine_step)
          4'd0: begin
            symbol_number <= {1'b0, row_first_symbol[next_row]} + {1'b0, next_index};
            sequence_id <= row_sequence_id[next_row];
            next_residue <= (residue_sum >= {1'b0, comb_size(next_comb)}) ? residue_sum[3:0] - comb_size(next_comb) : residue_sum[3:0];
            next_last_index <= next_index == comb_size(next_comb) - 4'd1;
            next_last_row <= above_row_mask == 4'd0;
          end
          4'd1: begin
            multiplicand <= {9'd0, slot_term + {7'd0, symbol_number}};
            multiplier <= {sequence_id[9:0], 1'b1};
            product <= 21'd0;
          end
          4'd13: begin
            c_init <= {product[20:12] + {7'd0, sequence_id[11:10]}, product[11:0], sequence_id[9:0]};
          end
          4'd14: begin
            next_x2 <= x2_start;
            next_ready <= 1'b1;
            engine_busy <= 1'b0;
          end
          default: begin
            if (multiplier[0]) begin
              product <= product + multiplicand;
            end
            multiplicand <= {multiplicand[19:0], 1'b0};
            multiplier <= {1'b0, multiplier[10:1]};
          end
        endcase
      end
    end
  end

  // x1 and x2 1600 steps on, terms generated by scripts/gold_advance.py
  localparam logic [30:0] X1_START = 31'h5e485840;

  assign x2_start[0] = ^(c_init & 31'h0099110e);
  assign x2_start[1] = ^(c_init & 31'h0132221c);
  assign x2_start[2] = ^(c_init & 31'h02644438);
  assign x2_start[3] = ^(c_init & 31'h04c88870);
  assign x2_start[4] = ^(c_init & 31'h099110e0);
  assign x2_start[5] = ^(c_init & 31'h132221c0);
  assign x2_start[6] = ^(c_init & 31'h26444380);
  assign x2_start[7] = ^(c_init & 31'h4c888700);
  assign x2_start[8] = ^(c_init & 31'h19110e0f);
  assign x2_start[9] = ^(c_init & 31'h32221c1e);
  assign x2_start[10] = ^(c_init & 31'h6444383c);
  assign x2_start[11] = ^(c_init & 31'h48887077);
  assign x2_start[12] = ^(c_init & 31'h1110e0e1);
  assign x2_start[13] = ^(c_init & 31'h2221c1c2);
  assign x2_start[14] = ^(c_init & 31'h44438384);
  assign x2_start[15] = ^(c_init & 31'h08870707);
  assign x2_start[16] = ^(c_init & 31'h110e0e0e);
  assign x2_start[17] = ^(c_init & 31'h221c1c1c);
  assign x2_start[18] = ^(c_init & 31'h44383838);
  assign x2_start[19] = ^(c_init & 31'h0870707f);
  assign x2_start[20] = ^(c_init & 31'h10e0e0fe);
  assign x2_start[21] = ^(c_init & 31'h21c1c1fc);
  assign x2_start[22] = ^(c_init & 31'h438383f8);
  assign x2_start[23] = ^(c_init & 31'h070707ff);
  assign x2_start[24] = ^(c_init & 31'h0e0e0ffe);
  assign x2_start[25] = ^(c_init & 31'h1c1c1ffc);
  assign x2_start[26] = ^(c_init & 31'h38383ff8);
  assign x2_start[27] = ^(c_init & 31'h70707ff0);
  assign x2_start[28] = ^(c_init & 31'h60e0ffef);
  assign x2_start[29] = ^(c_init & 31'h41c1ffd1);
  assign x2_start[30] = ^(c_init & 31'h0383ffad);

  // symbol counters and Gold registers
  logic load_odd;
  logic load_tail_two;
  logic [8:0] load_beats_m1;

  // beats per symbol: 512, 256, 171, and 86 or 85; the last beat carries one RE when M is odd
  always_comb begin
    load_odd = 1'b0;
    load_tail_two = 1'b0;
    case (next_comb)
      2'd0: load_beats_m1 = 9'd511;
      2'd1: load_beats_m1 = 9'd255;
      2'd2: begin
        load_beats_m1 = 9'd170;
        load_odd = next_residue >= 4'd2;
      end
      default: begin
        load_beats_m1 = (next_residue <= 4'd7) ? 9'd85 : 9'd84;
        load_odd = next_residue <= 4'd7;
        load_tail_two = next_residue <= 4'd7;
      end
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    if (load) begin
      symbol_row <= next_row;
      symbol_k <= comb_size(next_comb);
      symbol_has_tail <= next_comb[1];
      symbol_tail_two <= load_tail_two;
      symbol_odd <= load_odd;
      symbol_last_index <= next_last_index;
      symbol_last_row <= next_last_row;
      beats_left <= load_beats_m1;
      symbol_end <= 1'b0;
      beat_tail <= 1'b0;
      beat_odd <= 1'b0;
      word_index <= {5'd0, next_residue};
      tail_index <= {1'b0, next_residue};
      gold_x1 <= X1_START;
      gold_x2 <= next_x2;
    end else if (take) begin
      beats_left <= beats_left - 9'd1;
      symbol_end <= beats_left == 9'd1;
      beat_tail <= symbol_has_tail & ((beats_left == 9'd1) | (symbol_tail_two & (beats_left == 9'd2)));
      beat_odd <= ~beat_odd;
      if (beat_odd) begin
        word_index <= word_index + {5'd0, symbol_k};
      end
      if (beat_tail) begin
        tail_index <= tail_index + {symbol_k, 1'b0};
      end
      gold_x1 <= {gold_x1[6:3] ^ gold_x1[3:0], gold_x1[30:4]};
      gold_x2 <= {gold_x2[6:3] ^ gold_x2[5:2] ^ gold_x2[4:1] ^ gold_x2[3:0], gold_x2[30:4]};
    end
  end

  // beat pipeline valid bits
  logic [4:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], take};
    end
  end

  // input register
  logic [63:0] s0_data;
  logic [3:0] sequence_bits;
  logic [1:0] s0_negate;
  logic [1:0] s0_same;
  logic s0_odd;
  logic s0_tail;
  logic s0_second;
  logic [8:0] s0_word;
  logic [4:0] s0_index;
  logic [4:0] s0_index_second;
  logic [1:0] s0_row;
  logic s0_row_end;
  logic s0_profile_end;

  // c(4b) to c(4b + 3) of beat b
  assign sequence_bits = gold_x1[3:0] ^ gold_x2[3:0];

  always_ff @(posedge datapath_clk) begin
    if (take) begin
      s0_data <= re_data;
      s0_negate[0] <= sequence_bits[0];
      s0_negate[1] <= sequence_bits[2];
      s0_same[0] <= sequence_bits[0] ~^ sequence_bits[1];
      s0_same[1] <= sequence_bits[2] ~^ sequence_bits[3];
      s0_odd <= beat_odd;
      s0_tail <= beat_tail;
      s0_second <= ~(symbol_end & symbol_odd);
      s0_word <= word_index;
      s0_index <= tail_index;
      s0_index_second <= tail_index + {1'b0, symbol_k};
      s0_row <= symbol_row;
      s0_row_end <= row_end;
      s0_profile_end <= profile_end;
    end
  end

  // descramble: y_I = a (I + ab Q), y_Q = a (Q - ab I)
  logic [3:0][16:0] s1_sum;
  logic [1:0] s1_negate;
  logic [1:0][17:0] s1_offset;
  logic [17:0] round_half;
  logic s1_odd;
  logic s1_tail;
  logic s1_second;
  logic [8:0] s1_word;
  logic [4:0] s1_index;
  logic [4:0] s1_index_second;
  logic [1:0] s1_row;
  logic s1_row_end;
  logic s1_profile_end;
  logic [3:0][16:0] s0_part;
  logic [3:0][16:0] sum;

  // the rounding offset also carries the +1 of the negation, so the next stage has one adder
  assign round_half = (cfg.re_shift == 4'd0) ? 18'd0 : 18'd1 << (cfg.re_shift - 4'd1);

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      s0_part[part] = {s0_data[16 * part + 15], s0_data[16 * part +: 16]};
    end
    for (int re = 0; re < 2; re++) begin
      sum[2 * re] = s0_part[2 * re] + (s0_same[re] ? s0_part[2 * re + 1] : ~s0_part[2 * re + 1]) + {16'd0, ~s0_same[re]};
      sum[2 * re + 1] = s0_part[2 * re + 1] + (s0_same[re] ? ~s0_part[2 * re] : s0_part[2 * re]) + {16'd0, s0_same[re]};
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (stage_valid[0]) begin
      s1_sum <= sum;
      s1_negate <= s0_negate;
      s1_offset[0] <= round_half + {17'd0, s0_negate[0]};
      s1_offset[1] <= round_half + {17'd0, s0_negate[1]};
      s1_odd <= s0_odd;
      s1_tail <= s0_tail;
      s1_second <= s0_second;
      s1_word <= s0_word;
      s1_index <= s0_index;
      s1_index_second <= s0_index_second;
      s1_row <= s0_row;
      s1_row_end <= s0_row_end;
      s1_profile_end <= s0_profile_end;
    end
  end

  // sign and rounding
  logic [3:0][17:0] s2_value;
  logic s2_odd;
  logic s2_tail;
  logic s2_second;
  logic [8:0] s2_word;
  logic [4:0] s2_index;
  logic [4:0] s2_index_second;
  logic [1:0] s2_row;
  logic s2_row_end;
  logic s2_profile_end;

  logic [3:0][17:0] signed_sum;
  logic [3:0][17:0] rounded;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      signed_sum[part] = sign_extend(s1_sum[part]);
      if (s1_negate[part / 2]) begin
        signed_sum[part] = ~signed_sum[part];
      end
      rounded[part] = signed_sum[part] + s1_offset[part / 2];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (stage_valid[1]) begin
      s2_value <= rounded;
      s2_odd <= s1_odd;
      s2_tail <= s1_tail;
      s2_second <= s1_second;
      s2_word <= s1_word;
      s2_index <= s1_index;
      s2_index_second <= s1_index_second;
      s2_row <= s1_row;
      s2_row_end <= s1_row_end;
      s2_profile_end <= s1_profile_end;
    end
  end

  // shift
  logic [3:0][17:0] s3_value;
  logic s3_odd;
  logic s3_tail;
  logic s3_second;
  logic [8:0] s3_word;
  logic [4:0] s3_index;
  logic [4:0] s3_index_second;
  logic [1:0] s3_row;
  logic s3_row_end;
  logic s3_profile_end;

  logic [3:0][17:0] shifted;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      shifted[part] = $signed(s2_value[part]) >>> cfg.re_shift;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (stage_valid[2]) begin
      s3_value <= shifted;
      s3_odd <= s2_odd;
      s3_tail <= s2_tail;
      s3_second <= s2_second;
      s3_word <= s2_word;
      s3_index <= s2_index;
      s3_index_second <= s2_index_second;
      s3_row <= s2_row;
      s3_row_end <= s2_row_end;
      s3_profile_end <= s2_profile_end;
    end
  end

  // saturate to {Q, I} lanes
  logic [31:0] s4_lanes;
  logic s4_odd;
  logic s4_tail;
  logic s4_second;
  logic [8:0] s4_word;
  logic [4:0] s4_index;
  logic [4:0] s4_index_second;
  logic [1:0] s4_row;
  logic s4_row_end;
  logic s4_profile_end;
  logic [3:0][7:0] saturated;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      saturated[part] = saturate(s3_value[part]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (stage_valid[3]) begin
      s4_lanes <= saturated;
      s4_odd <= s3_odd;
      s4_tail <= s3_tail;
      s4_second <= s3_second;
      s4_word <= s3_word;
      s4_index <= s3_index;
      s4_index_second <= s3_index_second;
      s4_row <= s3_row;
      s4_row_end <= s3_row_end;
      s4_profile_end <= s3_profile_end;
    end
  end

  // word assembly, tail buffer and tail words
  logic [31:0] low_lanes;
  logic [31:0][15:0] tail_buffer;
  logic [2:0] tail_word;
  logic tail_active;
  logic tail_final;
  logic [1:0] tail_row;
  logic tail_long;
  logic tail_start;
  logic tail_last;
  logic word_ready;
  logic [7:0] tail_base;
  logic [1:0] s4_comb;

  assign word_ready = stage_valid[4] & ~s4_tail & s4_odd;
  assign s4_comb = row_comb[s4_row];
  assign tail_start = stage_valid[4] & s4_row_end & s4_comb[1];
  assign tail_last = tail_active & (tail_word == (tail_long ? 3'd7 : 3'd1));
  assign tail_base = tail_long ? 8'd248 : 8'd254;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_active <= 1'b0;
      bank_write <= 8'd0;
      final_write <= 1'b0;
    end else begin
      if (tail_start) begin
        tail_active <= 1'b1;
      end else if (tail_last) begin
        tail_active <= 1'b0;
      end
      bank_write <= 8'd0;
      if (tail_active) begin
        bank_write[{tail_row, 1'b1}] <= 1'b1;
      end else if (word_ready) begin
        bank_write[{s4_row, s4_word[8]}] <= 1'b1;
      end
      final_write <= (tail_last & tail_final) | (word_ready & s4_profile_end);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (tail_start) begin
      tail_word <= 3'd0;
      tail_row <= s4_row;
      tail_long <= s4_comb[0];
      tail_final <= s4_profile_end;
    end else if (tail_active) begin
      tail_word <= tail_word + 3'd1;
    end

    if (stage_valid[4] & ~s4_tail & ~s4_odd) begin
      low_lanes <= s4_lanes;
    end

    if (stage_valid[4] & s4_tail) begin
      tail_buffer[s4_index] <= s4_lanes[15:0];
      if (s4_second) begin
        tail_buffer[s4_index_second] <= s4_lanes[31:16];
      end
    end

    if (tail_active) begin
      bank_address <= tail_base + {5'd0, tail_word};
      bank_data <= {tail_buffer[{tail_word, 2'd3}], tail_buffer[{tail_word, 2'd2}], tail_buffer[{tail_word, 2'd1}], tail_buffer[{tail_word, 2'd0}]};
    end else if (word_ready) begin
      bank_address <= s4_word[7:0];
      bank_data <= {s4_lanes, low_lanes};
    end
  end

endmodule
