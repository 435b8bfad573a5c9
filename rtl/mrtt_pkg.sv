package mrtt_pkg;

  // array size
  localparam int TRP_ROWS = 4;
  localparam int LAG_COLS = 3;
  localparam int LAGS = 64;
  localparam int PASSES = (LAGS + LAG_COLS - 1) / LAG_COLS;
  localparam int RES_PER_ROW = 2048;

  // array timing: a feeder or NCO shows RE k of a pass FEED_LAT + row (or column) + k cycles after
  // pass_start; a PE copies its shadow at most PE_LAT cycles after its forwarding registers hold the last RE
  localparam int FEED_LAT = 4;
  localparam int PE_LAT = 6;
  localparam int UNLOAD_DELAY = FEED_LAT + TRP_ROWS + LAG_COLS + PE_LAT + 4;

  // datapath widths
  localparam int SAMPLE_W = 8;
  localparam int TWIDDLE_W = 6;
  localparam int PRODUCT_W = 14;
  localparam int SUM_W = 15;
  localparam int ACC_W = 28;

  // memories
  localparam int RE_BANKS = 8;
  localparam int TRP_IDS = 64;

  // timing events
  localparam int TA_QUEUE_DEPTH = 8;
  localparam int SLOT_HISTORY = 4;

  // register ring
  localparam logic [5:0] RING_NODE_ID = 6'h15;

  // scan
  localparam int SCAN_CHAINS = 20;

  // configuration copied into the core at START
  typedef struct packed {
    logic [3:0] row_enable;
    logic [3:0] occasion_tag;
    logic [3:0] profiles_m1;
    logic [3:0] re_shift;
    logic [3:0] power_shift;
    logic [19:0] occasion_slot;
    logic [7:0] slot_in_frame;
    logic [19:0] slot_count;
    logic [15:0] phase_base;
    logic [15:0] phase_step;
    logic [3:0] peak_factor;
    logic [7:0] noise_factor;
    logic [15:0] lag_scale;
    logic [23:0] rx_offset;
    logic [21:0] ta_offset;
    logic [3:0][5:0] trp_id;
    logic [3:0][1:0] comb;
    logic [3:0][3:0] comb_offset;
    logic [3:0][3:0] first_symbol;
    logic [3:0][11:0] sequence_id;
  } config_t;

  // status sent from the core to the ring
  typedef struct packed {
    logic busy;
    logic start_seen;
    logic clear_seen;
    logic report_seen;
    logic ta_overflow;
    logic late_start;
    logic stream_error;
    logic [7:0] occasions_done;
    logic [15:0] profile_cycles;
    logic [4:0] passes;
    logic [15:0] ingest_cycles;
    logic [23:0] occasion_cycles;
  } status_t;

endpackage
