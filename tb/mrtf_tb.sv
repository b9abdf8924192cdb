// Marialite-RTF top-level testbench
`timescale 1ns/1ps

module mrtf_tb;

  localparam int LANES = 8;
  localparam int PORTS = LANES * 4;
  localparam int SEL_MAX = 16384;
  localparam int COL_MAX = 65536;
  localparam int RES_MAX = 32768;
  localparam int PST_MAX = 16384;
  localparam int SKIP_MAX = 4096;
  localparam int SEG_MAX = 64;
  localparam int SEG_WORDS = 32;
  localparam int LSEG_WORDS = 8;
  localparam int ROW_BOUND = 14;
  localparam int PAGE_BOUND = 6;
  localparam int SWITCH_CYCLES = 24;
  localparam int POWER_UP_RESET = 8;
  localparam int IDLE_LIMIT = 3000;
  localparam int TAIL_CYCLES = 60;
  localparam int ERROR_PRINTS = 40;

  // segment table fields
  localparam int F_SETUP_START = 0, F_SETUP_COUNT = 1, F_CONC_START = 2, F_CONC_COUNT = 3;
  localparam int F_CONC_DELAY = 4, F_SKIP_START = 5, F_SKIP_COUNT = 6, F_USED = 7;
  localparam int F_RESET_AT = 8, F_RESET_LEN = 9, F_COL_GAP = 10, F_SEL_GAP = 11, F_PST_GAP = 12;
  localparam int F_RES_STALL = 13, F_SKIP_STALL = 14, F_SEL_DELAY = 15, F_FLAGS = 16;
  localparam int F_WIN_START = 17, F_WIN_LEN = 18, F_LOAD_FIRST = 19, F_LOAD_LAST = 20, F_SETTLE = 21;
  localparam int F_RATE_MIN = 22;

  localparam int FLAG_WINDOW = 1, FLAG_LOAD_RATE = 2, FLAG_GROUP0_RATE = 4;

  // clock, reset and scan
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  // lane ports, column port d = 4 * lane + port
  logic [PORTS-1:0] col_valid = '0;
  logic [63:0] col_data [PORTS];
  logic [PORTS-1:0] col_null = '0;
  wire [PORTS-1:0] col_ready;
  logic [LANES-1:0] sel_valid = '0;
  logic [63:0] sel_mask [LANES];
  logic [3:0] sel_dense [LANES];
  logic [5:0] sel_rows [LANES];
  logic [LANES-1:0] sel_first = '0;
  wire [LANES-1:0] sel_ready;
  wire [LANES-1:0] res_valid;
  wire [LANES-1:0] res_pass;
  wire [15:0] res_offset [LANES];
  logic [LANES-1:0] res_ready = '0;

  // page-statistics and skip ports
  logic pstat_valid = 1'b0;
  logic [63:0] pstat_data = '0;
  logic pstat_last = 1'b0;
  wire pstat_ready;
  wire skip_valid;
  wire skip_page;
  logic skip_ready = 1'b0;

  mrtf_top dut (
    .clk(clk), .scan_clk(scan_clk), .rst_n(rst_n), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out),
    .pstat_valid(pstat_valid), .pstat_data(pstat_data), .pstat_last(pstat_last),
    .pstat_ready(pstat_ready), .skip_valid(skip_valid), .skip_page(skip_page),
    .skip_ready(skip_ready),
    .lane0_col0_valid(col_valid[0]), .lane0_col0_data(col_data[0]),
    .lane0_col0_null(col_null[0]), .lane0_col0_ready(col_ready[0]),
    .lane0_col1_valid(col_valid[1]), .lane0_col1_data(col_data[1]),
    .lane0_col1_null(col_null[1]), .lane0_col1_ready(col_ready[1]),
    .lane0_col2_valid(col_valid[2]), .lane0_col2_data(col_data[2]),
    .lane0_col2_null(col_null[2]), .lane0_col2_ready(col_ready[2]),
    .lane0_col3_valid(col_valid[3]), .lane0_col3_data(col_data[3]),
    .lane0_col3_null(col_null[3]), .lane0_col3_ready(col_ready[3]),
    .lane0_sel_valid(sel_valid[0]), .lane0_sel_mask(sel_mask[0]),
    .lane0_sel_dense(sel_dense[0]), .lane0_sel_rows(sel_rows[0]),
    .lane0_sel_first(sel_first[0]), .lane0_sel_ready(sel_ready[0]),
    .lane0_res_valid(res_valid[0]), .lane0_res_pass(res_pass[0]),
    .lane0_res_offset(res_offset[0]), .lane0_res_ready(res_ready[0]),
    .lane1_col0_valid(col_valid[4]), .lane1_col0_data(col_data[4]),
    .lane1_col0_null(col_null[4]), .lane1_col0_ready(col_ready[4]),
    .lane1_col1_valid(col_valid[5]), .lane1_col1_data(col_data[5]),
    .lane1_col1_null(col_null[5]), .lane1_col1_ready(col_ready[5]),
    .lane1_col2_valid(col_valid[6]), .lane1_col2_data(col_data[6]),
    .lane1_col2_null(col_null[6]), .lane1_col2_ready(col_ready[6]),
    .lane1_col3_valid(col_valid[7]), .lane1_col3_data(col_data[7]),
    .lane1_col3_null(col_null[7]), .lane1_col3_ready(col_ready[7]),
    .lane1_sel_valid(sel_valid[1]), .lane1_sel_mask(sel_mask[1]),
    .lane1_sel_dense(sel_dense[1]), .lane1_sel_rows(sel_rows[1]),
    .lane1_sel_first(sel_first[1]), .lane1_sel_ready(sel_ready[1]),
    .lane1_res_valid(res_valid[1]), .lane1_res_pass(res_pass[1]),
    .lane1_res_offset(res_offset[1]), .lane1_res_ready(res_ready[1]),
    .lane2_col0_valid(col_valid[8]), .lane2_col0_data(col_data[8]),
    .lane2_col0_null(col_null[8]), .lane2_col0_ready(col_ready[8]),
    .lane2_col1_valid(col_valid[9]), .lane2_col1_data(col_data[9]),
    .lane2_col1_null(col_null[9]), .lane2_col1_ready(col_ready[9]),
    .lane2_col2_valid(col_valid[10]), .lane2_col2_data(col_data[10]),
    .lane2_col2_null(col_null[10]), .lane2_col2_ready(col_ready[10]),
    .lane2_col3_valid(col_valid[11]), .lane2_col3_data(col_data[11]),
    .lane2_col3_null(col_null[11]), .lane2_col3_ready(col_ready[11]),
    .lane2_sel_valid(sel_valid[2]), .lane2_sel_mask(sel_mask[2]),
    .lane2_sel_dense(sel_dense[2]), .lane2_sel_rows(sel_rows[2]),
    .lane2_sel_first(sel_first[2]), .lane2_sel_ready(sel_ready[2]),
    .lane2_res_valid(res_valid[2]), .lane2_res_pass(res_pass[2]),
    .lane2_res_offset(res_offset[2]), .lane2_res_ready(res_ready[2]),
    .lane3_col0_valid(col_valid[12]), .lane3_col0_data(col_data[12]),
    .lane3_col0_null(col_null[12]), .lane3_col0_ready(col_ready[12]),
    .lane3_col1_valid(col_valid[13]), .lane3_col1_data(col_data[13]),
    .lane3_col1_null(col_null[13]), .lane3_col1_ready(col_ready[13]),
    .lane3_col2_valid(col_valid[14]), .lane3_col2_data(col_data[14]),
    .lane3_col2_null(col_null[14]), .lane3_col2_ready(col_ready[14]),
    .lane3_col3_valid(col_valid[15]), .lane3_col3_data(col_data[15]),
    .lane3_col3_null(col_null[15]), .lane3_col3_ready(col_ready[15]),
    .lane3_sel_valid(sel_valid[3]), .lane3_sel_mask(sel_mask[3]),
    .lane3_sel_dense(sel_dense[3]), .lane3_sel_rows(sel_rows[3]),
    .lane3_sel_first(sel_first[3]), .lane3_sel_ready(sel_ready[3]),
    .lane3_res_valid(res_valid[3]), .lane3_res_pass(res_pass[3]),
    .lane3_res_offset(res_offset[3]), .lane3_res_ready(res_ready[3]),
    .lane4_col0_valid(col_valid[16]), .lane4_col0_data(col_data[16]),
    .lane4_col0_null(col_null[16]), .lane4_col0_ready(col_ready[16]),
    .lane4_col1_valid(col_valid[17]), .lane4_col1_data(col_data[17]),
    .lane4_col1_null(col_null[17]), .lane4_col1_ready(col_ready[17]),
    .lane4_col2_valid(col_valid[18]), .lane4_col2_data(col_data[18]),
    .lane4_col2_null(col_null[18]), .lane4_col2_ready(col_ready[18]),
    .lane4_col3_valid(col_valid[19]), .lane4_col3_data(col_data[19]),
    .lane4_col3_null(col_null[19]), .lane4_col3_ready(col_ready[19]),
    .lane4_sel_valid(sel_valid[4]), .lane4_sel_mask(sel_mask[4]),
    .lane4_sel_dense(sel_dense[4]), .lane4_sel_rows(sel_rows[4]),
    .lane4_sel_first(sel_first[4]), .lane4_sel_ready(sel_ready[4]),
    .lane4_res_valid(res_valid[4]), .lane4_res_pass(res_pass[4]),
    .lane4_res_offset(res_offset[4]), .lane4_res_ready(res_ready[4]),
    .lane5_col0_valid(col_valid[20]), .lane5_col0_data(col_data[20]),
    .lane5_col0_null(col_null[20]), .lane5_col0_ready(col_ready[20]),
    .lane5_col1_valid(col_valid[21]), .lane5_col1_data(col_data[21]),
    .lane5_col1_null(col_null[21]), .lane5_col1_ready(col_ready[21]),
    .lane5_col2_valid(col_valid[22]), .lane5_col2_data(col_data[22]),
    .lane5_col2_null(col_null[22]), .lane5_col2_ready(col_ready[22]),
    .lane5_col3_valid(col_valid[23]), .lane5_col3_data(col_data[23]),
    .lane5_col3_null(col_null[23]), .lane5_col3_ready(col_ready[23]),
    .lane5_sel_valid(sel_valid[5]), .lane5_sel_mask(sel_mask[5]),
    .lane5_sel_dense(sel_dense[5]), .lane5_sel_rows(sel_rows[5]),
    .lane5_sel_first(sel_first[5]), .lane5_sel_ready(sel_ready[5]),
    .lane5_res_valid(res_valid[5]), .lane5_res_pass(res_pass[5]),
    .lane5_res_offset(res_offset[5]), .lane5_res_ready(res_ready[5]),
    .lane6_col0_valid(col_valid[24]), .lane6_col0_data(col_data[24]),
    .lane6_col0_null(col_null[24]), .lane6_col0_ready(col_ready[24]),
    .lane6_col1_valid(col_valid[25]), .lane6_col1_data(col_data[25]),
    .lane6_col1_null(col_null[25]), .lane6_col1_ready(col_ready[25]),
    .lane6_col2_valid(col_valid[26]), .lane6_col2_data(col_data[26]),
    .lane6_col2_null(col_null[26]), .lane6_col2_ready(col_ready[26]),
    .lane6_col3_valid(col_valid[27]), .lane6_col3_data(col_data[27]),
    .lane6_col3_null(col_null[27]), .lane6_col3_ready(col_ready[27]),
    .lane6_sel_valid(sel_valid[6]), .lane6_sel_mask(sel_mask[6]),
    .lane6_sel_dense(sel_dense[6]), .lane6_sel_rows(sel_rows[6]),
    .lane6_sel_first(sel_first[6]), .lane6_sel_ready(sel_ready[6]),
    .lane6_res_valid(res_valid[6]), .lane6_res_pass(res_pass[6]),
    .lane6_res_offset(res_offset[6]), .lane6_res_ready(res_ready[6]),
    .lane7_col0_valid(col_valid[28]), .lane7_col0_data(col_data[28]),
    .lane7_col0_null(col_null[28]), .lane7_col0_ready(col_ready[28]),
    .lane7_col1_valid(col_valid[29]), .lane7_col1_data(col_data[29]),
    .lane7_col1_null(col_null[29]), .lane7_col1_ready(col_ready[29]),
    .lane7_col2_valid(col_valid[30]), .lane7_col2_data(col_data[30]),
    .lane7_col2_null(col_null[30]), .lane7_col2_ready(col_ready[30]),
    .lane7_col3_valid(col_valid[31]), .lane7_col3_data(col_data[31]),
    .lane7_col3_null(col_null[31]), .lane7_col3_ready(col_ready[31]),
    .lane7_sel_valid(sel_valid[7]), .lane7_sel_mask(sel_mask[7]),
    .lane7_sel_dense(sel_dense[7]), .lane7_sel_rows(sel_rows[7]),
    .lane7_sel_first(sel_first[7]), .lane7_sel_ready(sel_ready[7]),
    .lane7_res_valid(res_valid[7]), .lane7_res_pass(res_pass[7]),
    .lane7_res_offset(res_offset[7]), .lane7_res_ready(res_ready[7])
  );

  // case files
  logic [31:0] info_mem [0:15];
  logic [31:0] seg_mem [0:SEG_MAX*SEG_WORDS-1];
  logic [31:0] lseg_mem [0:SEG_MAX*LANES*LSEG_WORDS-1];
  logic [74:0] sel_mem [0:SEL_MAX-1];
  logic [64:0] col_mem [0:COL_MAX-1];
  logic [63:0] res_mem [0:RES_MAX-1];
  logic [64:0] pst_mem [0:PST_MAX-1];
  logic [3:0] skip_mem [0:SKIP_MAX-1];

  // run settings
  string test_name;
  string case_dir;
  int unsigned seed;
  real period_ns;
  int max_cycles;
  bit workload;

  // random source, own generator so both simulators draw the same gaps
  int unsigned rand_state;

  function automatic int unsigned next_rand();
    rand_state ^= rand_state << 13;
    rand_state ^= rand_state >> 17;
    rand_state ^= rand_state << 5;
    return rand_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_rand() % 100) < percent;
  endfunction

  // error reporting
  int errors;
  int cycle;
  int seg;

  task automatic fail(string text);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR cycle %0d segment %0d: %s", cycle, seg, text);
  endtask

  // segment state
  int nseg;
  int seg_start;
  int phase;
  int settle_until;
  int traffic_start;
  int seg_f [SEG_WORDS];
  int used;
  int nused;
  int rank [4];
  bit all_done;
  bit started;
  int last_progress;

  localparam int PH_SETUP = 0, PH_SETTLE = 1, PH_TRAFFIC = 2, PH_END = 3;

  // reset state
  int rst_fall;
  int rst_rise;
  int rst_release_drive;
  int first_rise = -1;
  int reset_pending_at;
  bit rst_ready_seen_pstat;
  bit [LANES-1:0] rst_ready_seen_sel;

  // lane segment bounds
  int l_sel_start [LANES];
  int l_sel_end [LANES];
  int l_res_start [LANES];
  int l_res_end [LANES];
  int l_col_start [LANES];

  // selection drivers
  int sd_ptr [LANES];
  int sd_accepted [LANES];

  // column drivers
  int cd_grp [PORTS];
  int cd_pos [PORTS];
  int cd_row [PORTS];
  int cd_beat_grp [PORTS];
  int cd_rowid [PORTS];
  bit cd_pace [PORTS];
  bit cd_done [PORTS];
  int owed [PORTS];

  // row bookkeeping
  int row_beats [RES_MAX];
  int row_edge [RES_MAX];

  // result checking
  int res_ptr [LANES];
  int res_first [LANES];
  bit [LANES-1:0] res_held;
  logic [16:0] res_held_data [LANES];
  int row_latency_max;
  int results_seen;
  int switch_old;
  int switch_new;
  int switch_either;

  // page-statistics driver and skip checking
  int pd_ptr;
  int pd_end;
  int pd_conc_ptr;
  int pd_conc_end;
  bit pd_in_packet;
  bit pd_is_stats;
  int pst_edge [PST_MAX];
  int skip_ptr;
  int skip_end;
  int page_q [SKIP_MAX];
  int page_head;
  int page_tail;
  int skip_first;
  bit skip_held;
  logic skip_held_data;
  int page_latency_max;

  // throughput
  int pace_window [LANES];
  int pace_load [LANES];
  real load_rate;
  real group0_rate;
  real lane_rate;
  bit lane_rate_done;
  bit load_rate_done;
  bit group0_rate_done;

  // samples taken at the falling edge, as the next rising edge sees them
  logic [PORTS-1:0] s_col_valid, s_col_ready;
  logic [LANES-1:0] s_sel_valid, s_sel_ready, s_res_valid, s_res_ready, s_res_pass;
  logic [15:0] s_res_offset [LANES];
  logic s_pstat_valid, s_pstat_ready, s_skip_valid, s_skip_ready, s_skip_page;

  task automatic sample();
    s_col_valid = col_valid;
    s_col_ready = col_ready;
    s_sel_valid = sel_valid;
    s_sel_ready = sel_ready;
    s_res_valid = res_valid;
    s_res_ready = res_ready;
    s_res_pass = res_pass;
    for (int l = 0; l < LANES; l++)
      s_res_offset[l] = res_offset[l];
    s_pstat_valid = pstat_valid;
    s_pstat_ready = pstat_ready;
    s_skip_valid = skip_valid;
    s_skip_ready = skip_ready;
    s_skip_page = skip_page;
  endtask

  // helpers

  function automatic int group_rows(logic [74:0] g);
    return g[73:68] == 6'd0 ? 64 : int'(g[73:68]);
  endfunction

  function automatic int pace_port(logic [74:0] g);
    for (int p = 0; p < 4; p++)
      if (used[p] && g[64 + p])
        return p;
    for (int p = 0; p < 4; p++)
      if (used[p])
        return p;
    return 0;
  endfunction

  function automatic logic [63:0] junk64();
    logic [31:0] high = next_rand();
    logic [31:0] low = next_rand();
    return {high, low};
  endfunction

  // Cycle 0 ends with the first edge E that sees rst_n at its new level, so the outputs of cycle
  // n are those sampled at edge E + n. The window also takes in cycle 3 after the rise, one more
  // than the specification asks, since the design's ready outputs rise later.
  function automatic bit in_reset_window(int e);
    return rst_fall > 0 && e >= rst_fall + 4 && (rst_rise < 0 || e <= rst_rise + 3);
  endfunction

  function automatic bit near_reset(int e);
    return rst_fall > 0 && e >= rst_fall && (rst_rise < 0 || e <= rst_rise + 4);
  endfunction

  // set up the next beat of a column port; 0 when the port has no more beats
  function automatic bit col_fetch(int d);
    int l = d / 4;
    int p = d % 4;
    while (cd_grp[d] < l_sel_end[l]) begin
      logic [74:0] g = sel_mem[cd_grp[d]];
      int n = group_rows(g);
      bit dense = g[64 + p];
      while (cd_pos[d] < n) begin
        bit selected = g[cd_pos[d]];
        cd_pos[d]++;
        if (dense || selected) begin
          cd_beat_grp[d] = cd_grp[d];
          cd_pace[d] = pace_port(g) == p;
          if (selected) begin
            logic [64:0] beat = col_mem[l_col_start[l] + cd_row[d] * nused + rank[p]];
            cd_rowid[d] = l_res_start[l] + cd_row[d];
            cd_row[d]++;
            col_data[d] = beat[63:0];
            col_null[d] = beat[64];
          end else begin
            cd_rowid[d] = -1;
            col_data[d] = junk64();
            col_null[d] = next_rand() % 4 == 0;
          end
          return 1'b1;
        end
      end
      cd_grp[d]++;
      cd_pos[d] = 0;
    end
    return 1'b0;
  endfunction

  // segment start

  task automatic start_segment(int e);
    int base = seg * SEG_WORDS;
    string reset_note = "";
    seg_start = e;
    for (int f = 0; f < SEG_WORDS; f++)
      seg_f[f] = seg_mem[base + f];
    used = seg_f[F_USED];
    nused = 0;
    for (int p = 0; p < 4; p++) begin
      rank[p] = nused;
      if (used[p])
        nused++;
    end
    for (int l = 0; l < LANES; l++) begin
      int lb = (seg * LANES + l) * LSEG_WORDS;
      l_sel_start[l] = lseg_mem[lb];
      l_sel_end[l] = lseg_mem[lb] + lseg_mem[lb + 1];
      l_res_start[l] = lseg_mem[lb + 2];
      l_res_end[l] = lseg_mem[lb + 2] + lseg_mem[lb + 3];
      l_col_start[l] = lseg_mem[lb + 4];
      sd_ptr[l] = l_sel_start[l];
      sd_accepted[l] = l_sel_start[l];
      res_ptr[l] = l_res_start[l];
      pace_window[l] = 0;
      pace_load[l] = 0;
      for (int p = 0; p < 4; p++) begin
        int d = 4 * l + p;
        cd_grp[d] = l_sel_start[l];
        cd_pos[d] = 0;
        cd_row[d] = 0;
        cd_done[d] = !used[p];
        owed[d] = 0;
      end
      for (int r = l_res_start[l]; r < l_res_end[l]; r++) begin
        row_beats[r] = 0;
        row_edge[r] = -1;
      end
    end
    col_valid = '0;
    sel_valid = '0;
    pstat_valid = 1'b0;
    pd_ptr = seg_f[F_SETUP_START];
    pd_end = seg_f[F_SETUP_START] + seg_f[F_SETUP_COUNT];
    pd_conc_ptr = seg_f[F_CONC_START];
    pd_conc_end = seg_f[F_CONC_START] + seg_f[F_CONC_COUNT];
    pd_in_packet = 1'b0;
    for (int i = seg_f[F_SETUP_START]; i < pd_end; i++)
      pst_edge[i] = -1;
    for (int i = pd_conc_ptr; i < pd_conc_end; i++)
      pst_edge[i] = -1;
    skip_ptr = seg_f[F_SKIP_START];
    skip_end = seg_f[F_SKIP_START] + seg_f[F_SKIP_COUNT];
    page_head = 0;
    page_tail = 0;
    reset_pending_at = seg_f[F_RESET_AT] > 0 ? e + seg_f[F_RESET_AT] : -1;
    phase = seg_f[F_SETUP_COUNT] > 0 ? PH_SETUP : PH_TRAFFIC;
    traffic_start = phase == PH_TRAFFIC ? e : -1;
    if (seg_f[F_RESET_AT] > 0)
      reset_note = $sformatf(", reset after %0d cycles", seg_f[F_RESET_AT]);
    $display("segment %0d starts at cycle %0d: %0d setup beats, %0d beats in traffic, used ports %b%s",
             seg, e, seg_f[F_SETUP_COUNT], seg_f[F_CONC_COUNT], used[3:0], reset_note);
  endtask

  // transfers at rising edge e

  task automatic take_columns(int e);
    for (int d = 0; d < PORTS; d++) begin
      int l = d / 4;
      if (s_col_valid[d] && s_col_ready[d]) begin
        last_progress = e;
        if (!used[d % 4]) begin
          fail($sformatf("lane %0d column %0d took a beat on a port the key map does not use", l, d % 4));
        end else if (cd_beat_grp[d] >= sd_accepted[l]) begin
          fail($sformatf("lane %0d column %0d took a beat of group %0d before its selection beat",
                         l, d % 4, cd_beat_grp[d] - l_sel_start[l]));
        end
        owed[d]--;
        if (cd_rowid[d] >= 0) begin
          row_beats[cd_rowid[d]]++;
          if (e > row_edge[cd_rowid[d]])
            row_edge[cd_rowid[d]] = e;
        end
        if (cd_pace[d]) begin
          if (seg_f[F_FLAGS] & FLAG_WINDOW && traffic_start >= 0
              && e >= traffic_start + seg_f[F_WIN_START]
              && e < traffic_start + seg_f[F_WIN_START] + seg_f[F_WIN_LEN])
            pace_window[l]++;
          if (seg_f[F_FLAGS] & (FLAG_LOAD_RATE | FLAG_GROUP0_RATE)) begin
            int first = pst_edge[seg_f[F_LOAD_FIRST]];
            int last = pst_edge[seg_f[F_LOAD_LAST]];
            if (first >= 0 && e > first && (last < 0 || e <= last))
              pace_load[l]++;
          end
        end
        col_valid[d] = 1'b0;
      end else if (s_col_valid[d] === 1'b0 && s_col_ready[d] === 1'b1 && !used[d % 4]
                   && phase == PH_TRAFFIC && !near_reset(e)) begin
        fail($sformatf("lane %0d column %0d is ready on a port the key map does not use", l, d % 4));
      end
    end
  endtask

  task automatic take_selections(int e);
    // check that no column is ready without a beat owed by an accepted selection beat
    if (started && !near_reset(e))
      for (int d = 0; d < PORTS; d++)
        if (used[d % 4] && s_col_ready[d] === 1'b1 && owed[d] <= 0)
          fail($sformatf("lane %0d column %0d is ready with no beat owed", d / 4, d % 4));

    for (int l = 0; l < LANES; l++)
      if (s_sel_valid[l] && s_sel_ready[l]) begin
        logic [74:0] g = sel_mem[sd_ptr[l]];
        int n = group_rows(g);
        int selected = 0;

        // add the beats that the group owes each used port
        for (int i = 0; i < n; i++)
          selected += g[i];
        for (int p = 0; p < 4; p++)
          if (used[p])
            owed[4 * l + p] += g[64 + p] ? n : selected;
        last_progress = e;
        sd_accepted[l] = sd_ptr[l] + 1;
        sd_ptr[l]++;
        sel_valid[l] = 1'b0;
      end
  endtask

  task automatic take_pstat(int e);
    if (s_pstat_valid && s_pstat_ready) begin
      int index = pstat_index();
      logic [64:0] beat = pst_mem[index];
      last_progress = e;
      pst_edge[index] = e;
      if (!pd_in_packet)
        pd_is_stats = beat[63:60] == 4'd1;
      pd_in_packet = !beat[64];
      if (beat[64] && pd_is_stats) begin
        page_q[page_tail % SKIP_MAX] = e;
        page_tail++;
      end
      if (pd_ptr < pd_end)
        pd_ptr++;
      else
        pd_conc_ptr++;
      pstat_valid = 1'b0;
    end
  endtask

  function automatic int pstat_index();
    return pd_ptr < pd_end ? pd_ptr : pd_conc_ptr;
  endfunction

  // result checks at rising edge e

  task automatic check_results(int e);
    bit backpressure = seg_f[F_RES_STALL] != 0;
    if (!started)
      return;
    for (int l = 0; l < LANES; l++) begin
      if (!near_reset(e) && !near_reset(e - 1) && res_held[l]) begin
        if (s_res_valid[l] !== 1'b1)
          fail($sformatf("lane %0d dropped res_valid before the result was taken", l));
        else if ({s_res_pass[l], s_res_offset[l]} !== res_held_data[l])
          fail($sformatf("lane %0d changed its result from pass %0d offset %0d before it was taken",
                         l, res_held_data[l][16], res_held_data[l][15:0]));
      end
      if (s_res_valid[l] === 1'b1 && !(res_held[l] && !near_reset(e)))
        res_first[l] = e;
      res_held[l] = s_res_valid[l] === 1'b1 && s_res_ready[l] !== 1'b1;
      res_held_data[l] = {s_res_pass[l], s_res_offset[l]};
      if (s_res_valid[l] === 1'b1 && s_res_ready[l]) begin
        last_progress = e;
        results_seen++;
        if (res_ptr[l] >= l_res_end[l]) begin
          fail($sformatf("lane %0d gave a result that no row owes: pass %0d offset %0d",
                         l, s_res_pass[l], s_res_offset[l]));
        end else begin
          logic [63:0] want = res_mem[res_ptr[l]];
          int row = res_ptr[l] - l_res_start[l];
          int r = row_edge[res_ptr[l]];
          bit old_pass = want[29];
          bit new_pass = want[28];
          bit switch_mode = want[30];
          bit expect_pass;
          bit either;
          string how_switch = $sformatf("load header taken at %0d, last beat at %0d",
                                        pst_edge[want[47:32]], pst_edge[want[63:48]]);
          string how_fixed = "fixed";
          if (row_beats[res_ptr[l]] < nused) begin
            fail($sformatf("lane %0d row %0d gave its result before its %0d key beats were taken",
                           l, row, nused));
          end
          expect_pass = new_pass;
          either = 1'b0;
          if (switch_mode) begin
            int first = pst_edge[want[47:32]];
            int last = pst_edge[want[63:48]];
            if (first < 0 || r <= first) begin
              expect_pass = old_pass;
              switch_old++;
            end else if (last >= 0 && r >= last + SWITCH_CYCLES) begin
              expect_pass = new_pass;
              switch_new++;
            end else begin
              either = 1'b1;
              switch_either++;
            end
          end
          if ($isunknown({s_res_pass[l], s_res_offset[l]}))
            fail($sformatf("lane %0d row %0d result has unknown bits: pass %b offset %h",
                           l, row, s_res_pass[l], s_res_offset[l]));
          if (s_res_offset[l] !== want[15:0])
            fail($sformatf("lane %0d row %0d: offset %0d expected, %0d seen", l, row, want[15:0],
                           s_res_offset[l]));
          if (!either && s_res_pass[l] !== expect_pass)
            fail($sformatf("lane %0d row %0d offset %0d: pass %0d expected, %0d seen (%s, last key beat at %0d)",
                           l, row, want[15:0], expect_pass, s_res_pass[l],
                           switch_mode ? how_switch : how_fixed, r));
          if (either && s_res_pass[l] !== old_pass && s_res_pass[l] !== new_pass)
            fail($sformatf("lane %0d row %0d offset %0d: pass %0d (old) or %0d (new) expected, %0d seen (%s, last key beat at %0d)",
                           l, row, want[15:0], old_pass, new_pass, s_res_pass[l], how_switch, r));
          if (!backpressure && r >= 0) begin
            int latency = res_first[l] - r;
            if (latency > row_latency_max)
              row_latency_max = latency;
            if (latency > ROW_BOUND)
              fail($sformatf("lane %0d row %0d took %0d cycles from its last key beat to its result",
                             l, row, latency));
          end
          res_ptr[l]++;
        end
      end
    end
  endtask

  task automatic check_skips(int e);
    bit backpressure = seg_f[F_SKIP_STALL] != 0;
    if (!started)
      return;
    if (!near_reset(e) && !near_reset(e - 1) && skip_held) begin
      if (s_skip_valid !== 1'b1)
        fail("skip_valid dropped before the decision was taken");
      else if (s_skip_page !== skip_held_data)
        fail("skip_page changed before the decision was taken");
    end
    if (s_skip_valid === 1'b1 && !(skip_held && !near_reset(e)))
      skip_first = e;
    skip_held = s_skip_valid === 1'b1 && s_skip_ready !== 1'b1;
    skip_held_data = s_skip_page;
    if (s_skip_valid === 1'b1 && s_skip_ready) begin
      last_progress = e;
      if (skip_ptr >= skip_end) begin
        fail($sformatf("a page decision (skip %0d) appeared that no statistics packet owes", s_skip_page));
      end else begin
        if (s_skip_page !== skip_mem[skip_ptr][0])
          fail($sformatf("page %0d of the segment: skip %0d expected, %b seen",
                         skip_ptr - seg_f[F_SKIP_START], skip_mem[skip_ptr][0], s_skip_page));
        if (page_head < page_tail) begin
          int latency = skip_first - page_q[page_head % SKIP_MAX];
          if (!backpressure) begin
            if (latency > page_latency_max)
              page_latency_max = latency;
            if (latency > PAGE_BOUND)
              fail($sformatf("page %0d took %0d cycles from its last statistics beat to its decision",
                             skip_ptr - seg_f[F_SKIP_START], latency));
          end
          page_head++;
        end else begin
          fail("a page decision appeared before its statistics packet was taken");
        end
        skip_ptr++;
      end
    end
  endtask

  // reset window checks

  task automatic check_reset_window(int e);
    if (in_reset_window(e)) begin
      if (s_col_ready !== '0)
        fail($sformatf("column ready %h high inside the reset window", s_col_ready));
      if (s_sel_ready !== '0)
        fail($sformatf("selection ready %b high inside the reset window", s_sel_ready));
      if (s_res_valid !== '0)
        fail($sformatf("res_valid %b high inside the reset window", s_res_valid));
      if (s_pstat_ready !== 1'b0)
        fail("pstat_ready high inside the reset window");
      if (s_skip_valid !== 1'b0)
        fail("skip_valid high inside the reset window");
    end
    if (!in_reset_window(e) && first_rise >= 0 && e > first_rise + 3
        && $isunknown({s_col_ready, s_sel_ready, s_res_valid, s_pstat_ready, s_skip_valid}))
      fail("a ready or valid output is unknown");
    if (rst_rise >= 0 && e > rst_rise + 3 && e <= rst_rise + 8) begin
      if (s_pstat_ready === 1'b1)
        rst_ready_seen_pstat = 1'b1;
      for (int l = 0; l < LANES; l++)
        if (s_sel_ready[l] === 1'b1)
          rst_ready_seen_sel[l] = 1'b1;
      if (e == rst_rise + 8) begin
        if (!rst_ready_seen_pstat)
          fail("pstat_ready did not rise within 8 cycles after reset release");
        if (rst_ready_seen_sel != '1)
          fail($sformatf("sel_ready of lanes %b did not rise within 8 cycles after reset release",
                         ~rst_ready_seen_sel));
      end
    end
  endtask

  // segment progress

  function automatic bit traffic_done();
    for (int l = 0; l < LANES; l++) begin
      if (sd_ptr[l] < l_sel_end[l] || sel_valid[l])
        return 1'b0;
      if (res_ptr[l] < l_res_end[l])
        return 1'b0;
      for (int p = 0; p < 4; p++)
        if (!cd_done[4 * l + p] || col_valid[4 * l + p])
          return 1'b0;
    end
    return pd_ptr >= pd_end && pd_conc_ptr >= pd_conc_end && !pstat_valid && skip_ptr >= skip_end;
  endfunction

  task automatic end_of_segment_figures();
    if (seg_f[F_FLAGS] & FLAG_WINDOW && seg_f[F_WIN_LEN] > 0) begin
      int lowest = 0;
      for (int l = 1; l < LANES; l++)
        if (pace_window[l] < pace_window[lowest])
          lowest = l;
      lane_rate = real'(pace_window[lowest]) / real'(seg_f[F_WIN_LEN]);
      lane_rate_done = 1'b1;
      $display("rows per cycle over %0d cycles, lowest lane %0d: %0.3f", seg_f[F_WIN_LEN], lowest, lane_rate);

      // check every lane against the floor, in thousandths of a row a cycle
      for (int l = 0; l < LANES; l++)
        if (pace_window[l] * 1000 < seg_f[F_RATE_MIN] * seg_f[F_WIN_LEN])
          fail($sformatf("lane %0d took %0d rows in %0d cycles at full rate, below %0d.%03d a cycle",
                         l, pace_window[l], seg_f[F_WIN_LEN], seg_f[F_RATE_MIN] / 1000,
                         seg_f[F_RATE_MIN] % 1000));
    end
    if (seg_f[F_FLAGS] & (FLAG_LOAD_RATE | FLAG_GROUP0_RATE)) begin
      int first = pst_edge[seg_f[F_LOAD_FIRST]];
      int last = pst_edge[seg_f[F_LOAD_LAST]];
      int lowest = 0;
      real rate;
      for (int l = 1; l < LANES; l++)
        if (pace_load[l] < pace_load[lowest])
          lowest = l;
      rate = last > first ? real'(pace_load[lowest]) / real'(last - first) : 0.0;
      $display("rows per cycle during a load of %0d cycles, lowest lane %0d: %0.3f", last - first, lowest, rate);

      // check every lane against the floor during the load
      for (int l = 0; l < LANES; l++)
        if (pace_load[l] * 1000 < seg_f[F_RATE_MIN] * (last - first))
          fail($sformatf("lane %0d took %0d rows in the %0d cycles of a load, below %0d.%03d a cycle",
                         l, pace_load[l], last - first, seg_f[F_RATE_MIN] / 1000, seg_f[F_RATE_MIN] % 1000));
      if (seg_f[F_FLAGS] & FLAG_LOAD_RATE) begin
        load_rate = rate;
        load_rate_done = 1'b1;
      end else begin
        group0_rate = rate;
        group0_rate_done = 1'b1;
      end
    end
  endtask

  task automatic begin_reset(int e);
    rst_n = 1'b0;
    rst_fall = e + 1;
    rst_rise = -1;
    rst_release_drive = e + seg_f[F_RESET_LEN];
    rst_ready_seen_pstat = 1'b0;
    rst_ready_seen_sel = '0;
    $display("reset falls at cycle %0d for %0d cycles", rst_fall, seg_f[F_RESET_LEN]);
  endtask

  task automatic advance_segment(int e);
    // fire a planned reset
    if (reset_pending_at >= 0 && e == reset_pending_at) begin
      begin_reset(e);
      reset_pending_at = -1;
    end

    // drop what the reset lost and move on
    if (e == rst_fall + 4 && seg < nseg) begin
      for (int l = 0; l < LANES; l++)
        if (res_ptr[l] < l_res_end[l])
          $display("reset drops %0d results of lane %0d", l_res_end[l] - res_ptr[l], l);
      seg++;
      res_held = '0;
      skip_held = 1'b0;
      if (seg < nseg)
        start_segment(e);
      else begin
        phase = PH_END;
        all_done = 1'b1;
      end
      return;
    end

    case (phase)
      PH_SETUP: begin
        if (pd_ptr >= pd_end && !pstat_valid) begin
          phase = PH_SETTLE;
          settle_until = e + seg_f[F_SETTLE];
        end
      end
      PH_SETTLE: begin
        if (e >= settle_until) begin
          phase = PH_TRAFFIC;
          traffic_start = e;
        end
      end
      PH_TRAFFIC: begin
        if (traffic_done() && seg_f[F_RESET_AT] == 0) begin
          end_of_segment_figures();
          seg++;
          if (seg < nseg)
            start_segment(e);
          else begin
            phase = PH_END;
            all_done = 1'b1;
          end
        end
      end
      default: ;
    endcase
  endtask

  // drive the next cycle

  task automatic drive(int e);
    bit traffic = phase == PH_TRAFFIC;
    for (int l = 0; l < LANES; l++) begin
      if (traffic && !sel_valid[l] && sd_ptr[l] < l_sel_end[l]
          && e >= traffic_start + seg_f[F_SEL_DELAY] && !chance(seg_f[F_SEL_GAP])) begin
        logic [74:0] g = sel_mem[sd_ptr[l]];
        sel_valid[l] = 1'b1;
        sel_mask[l] = g[63:0];
        sel_dense[l] = g[67:64];
        sel_rows[l] = g[73:68];
        sel_first[l] = g[74];
      end
      for (int p = 0; p < 4; p++) begin
        int d = 4 * l + p;
        if (traffic && !col_valid[d] && !cd_done[d] && !chance(seg_f[F_COL_GAP])) begin
          if (col_fetch(d))
            col_valid[d] = 1'b1;
          else
            cd_done[d] = 1'b1;
        end
      end
      res_ready[l] = started && (phase == PH_END || !chance(seg_f[F_RES_STALL]));
    end
    skip_ready = started && (phase == PH_END || !chance(seg_f[F_SKIP_STALL]));

    if (!pstat_valid && phase != PH_END) begin
      bit setup_beat = pd_ptr < pd_end;
      bit conc_beat = phase == PH_TRAFFIC && pd_conc_ptr < pd_conc_end
                      && e >= traffic_start + seg_f[F_CONC_DELAY];
      if ((setup_beat || conc_beat) && !chance(seg_f[F_PST_GAP])) begin
        logic [64:0] beat = pst_mem[pstat_index()];
        pstat_valid = 1'b1;
        pstat_data = beat[63:0];
        pstat_last = beat[64];
      end
    end
  endtask

  // watchdog on progress

  task automatic watchdog(int e);
    if (e - last_progress > IDLE_LIMIT || e > max_cycles) begin
      $display("ERROR cycle %0d: no progress in segment %0d (phase %0d)", e, seg, phase);
      for (int l = 0; l < LANES; l++)
        $display("  lane %0d: selection %0d of %0d sent, results %0d of %0d, columns done %b",
                 l, sd_ptr[l] - l_sel_start[l], l_sel_end[l] - l_sel_start[l],
                 res_ptr[l] - l_res_start[l], l_res_end[l] - l_res_start[l],
                 {cd_done[4 * l + 3], cd_done[4 * l + 2], cd_done[4 * l + 1], cd_done[4 * l]});
      $display("  statistics beats %0d of %0d (setup) and %0d of %0d, decisions %0d of %0d",
               pd_ptr - seg_f[F_SETUP_START], seg_f[F_SETUP_COUNT], pd_conc_ptr - seg_f[F_CONC_START],
               seg_f[F_CONC_COUNT], skip_ptr - seg_f[F_SKIP_START], seg_f[F_SKIP_COUNT]);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  endtask

  // clock

  initial begin
    period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // main sequence

  initial begin
    int tail;
    for (int i = 0; i < PORTS; i++) begin
      col_data[i] = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      sel_mask[l] = '0;
      sel_dense[l] = '0;
      sel_rows[l] = '0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 60000;
    workload = test_name == "workload";
    rand_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (rand_state == 0)
      rand_state = 1;
    case_dir = {"tests/cases/", test_name, "/"};
    $display("run %s, seed %0d, clock period %0.4f ns, cases in %s", test_name, seed, period_ns, case_dir);
    $readmemh({case_dir, "info.hex"}, info_mem);
    $readmemh({case_dir, "seg.hex"}, seg_mem);
    $readmemh({case_dir, "lseg.hex"}, lseg_mem);
    $readmemh({case_dir, "sel.hex"}, sel_mem);
    $readmemh({case_dir, "col.hex"}, col_mem);
    $readmemh({case_dir, "res.hex"}, res_mem);
    $readmemh({case_dir, "pst.hex"}, pst_mem);
    $readmemh({case_dir, "skip.hex"}, skip_mem);
    nseg = info_mem[0];
    if (nseg <= 0 || nseg > SEG_MAX) begin
      $display("BENCH FAIL no case data for run %s", test_name);
      $finish;
    end

    // clear counters, as a gate-level run may start them at random
    errors = 0;
    results_seen = 0;
    row_latency_max = 0;
    page_latency_max = 0;
    switch_old = 0;
    switch_new = 0;
    switch_either = 0;
    all_done = 1'b0;
    started = 1'b0;
    lane_rate_done = 1'b0;
    load_rate_done = 1'b0;
    group0_rate_done = 1'b0;
    lane_rate = 0.0;
    load_rate = 0.0;
    group0_rate = 0.0;
    first_rise = -1;
    rst_ready_seen_pstat = 1'b0;
    rst_ready_seen_sel = '0;
    skip_first = 0;
    page_head = 0;
    page_tail = 0;
    pd_ptr = 0;
    pd_end = 0;
    pd_conc_ptr = 0;
    pd_conc_end = 0;
    pd_in_packet = 1'b0;
    pd_is_stats = 1'b0;
    skip_ptr = 0;
    skip_end = 0;
    traffic_start = -1;
    settle_until = 0;
    used = 0;
    nused = 0;
    for (int l = 0; l < LANES; l++) begin
      res_first[l] = 0;
      res_ptr[l] = 0;
      l_sel_start[l] = 0;
      l_res_start[l] = 0;
      l_col_start[l] = 0;
      sd_ptr[l] = 0;
      sd_accepted[l] = 0;
    end
    for (int d = 0; d < PORTS; d++) begin
      cd_done[d] = 1'b1;
      cd_grp[d] = 0;
    end

    // power-up reset, handled as any other reset
    cycle = 0;
    seg = 0;
    phase = PH_END;
    rst_fall = 1;
    rst_rise = -1;
    rst_release_drive = POWER_UP_RESET;
    reset_pending_at = -1;
    res_held = '0;
    skip_held = 1'b0;
    last_progress = 0;
    for (int l = 0; l < LANES; l++) begin
      l_sel_end[l] = 0;
      l_res_end[l] = 0;
    end
    for (int f = 0; f < SEG_WORDS; f++)
      seg_f[f] = 0;
    tail = 0;

    while (tail < TAIL_CYCLES) begin
      @(negedge clk);
      sample();
      @(posedge clk);
      cycle++;
      #(period_ns / 4.0);
      check_reset_window(cycle);
      take_selections(cycle);
      take_columns(cycle);
      take_pstat(cycle);
      check_results(cycle);
      check_skips(cycle);
      if (cycle == rst_fall + 4 && !started) begin
        start_segment(cycle);
        started = 1'b1;
      end else if (started) begin
        advance_segment(cycle);
      end
      if (rst_n === 1'b0 && cycle == rst_release_drive) begin
        rst_n = 1'b1;
        rst_rise = cycle + 1;
        if (first_rise < 0)
          first_rise = rst_rise;
      end
      drive(cycle);
      watchdog(cycle);
      if (all_done) begin
        tail++;
        last_progress = cycle;
        if (s_res_valid !== '0 && tail > 1)
          fail($sformatf("results offered after every expected one was taken (lanes %b)", s_res_valid));
        if (s_skip_valid !== 1'b0 && tail > 1)
          fail("a page decision offered after every expected one was taken");
      end
    end

    $display("run %s: %0d cycles, %0d results checked, row latency max %0d, page latency max %0d",
             test_name, cycle, results_seen, row_latency_max, page_latency_max);
    if (switch_old + switch_new + switch_either > 0)
      $display("rows that a load changes: %0d before it, %0d after it, %0d in between (either accepted)",
               switch_old, switch_new, switch_either);
    if (load_rate_done)
      $display("FIGURE load_rows_per_cycle %0.3f", load_rate);
    if (group0_rate_done)
      $display("FIGURE load_group0_rows_per_cycle %0.3f", group0_rate);
    if (workload) begin
      $display("FIGURE lane_rows_per_cycle %0.3f", lane_rate);
      $display("FIGURE row_latency_cycles %0d", row_latency_max);
      $display("FIGURE page_latency_cycles %0d", page_latency_max);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
