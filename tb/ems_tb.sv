// Self-checking testbench of the Rugao-EMS top
module ems_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int WRITE_PORTS = 4;
  localparam int HANDLES = 4096;
  localparam int CREDIT = 16;
  localparam int NOTICE_SLOTS = 8192;
  localparam int WRITE_SLOTS = 16384;
  localparam int SCRIPT_LINES = 4096;
  localparam int ACCESS_SLOTS = 4096;
  localparam int TX_SLOTS = 256;
  localparam int HISTORY = 16;

  // Register map
  localparam bit [15:0] PORT_CFG = 16'h00;
  localparam bit [15:0] INJECT = 16'h08;
  localparam bit [15:0] CNT_FOREIGN = 16'h10;
  localparam bit [15:0] CNT_FRAMING = 16'h18;
  localparam bit [15:0] CNT_LONE = 16'h20;
  localparam bit [15:0] CNT_OVERFLOW = 16'h28;
  localparam bit [15:0] CNT_CORRECTED = 16'h30;
  localparam bit [15:0] CNT_UNCORRECTABLE = 16'h38;
  localparam bit [15:0] STICKY_OVERFLOW = 16'h40;
  localparam bit [31:0] PORT_CFG_RESET = 32'h0001_5688;

  // Script steps
  localparam int STEP_END = 0;
  localparam int STEP_WRITE = 1;
  localparam int STEP_NOTICE = 2;
  localparam int STEP_WAIT = 3;
  localparam int STEP_IDLE = 4;
  localparam int STEP_READY = 5;
  localparam int STEP_RING = 6;
  localparam int STEP_RING_PAIR = 7;
  localparam int STEP_RING_RAW = 8;
  localparam int STEP_OVERFLOW = 9;
  localparam int STEP_PHASE = 10;
  localparam int STEP_FLOOD = 11;

  // Handle states
  localparam int FREE = 0;
  localparam int WRITTEN = 1;
  localparam int IN_FLIGHT = 2;
  localparam int PARKED = 3;

  // Lane gate
  localparam int GATE_OPEN = 0;
  localparam int GATE_CLOSED = 1;
  localparam int GATE_JUNK = 2;

  // hv_ready patterns
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURST = 3;
  localparam int READY_TOGGLE = 4;

  // Ring slot roles
  localparam int ROLE_NONE = 0;
  localparam int ROLE_IDLE = 1;
  localparam int ROLE_PASS = 2;
  localparam int ROLE_HEADER = 3;
  localparam int ROLE_DATA = 4;
  localparam int ROLE_TAKEN = 5;
  localparam int ROLE_RESET = 6;

  // Ring access states
  localparam int ACCESS_QUEUED = 0;
  localparam int ACCESS_TAKEN = 1;
  localparam int ACCESS_DONE = 2;
  localparam int ACCESS_BOUNCED = 3;
  localparam int ACCESS_LOST = 4;

  // Device ports
  logic         core_clk;
  logic         core_rst_n;
  logic         wr_valid [WRITE_PORTS];
  logic [11:0]  wr_handle [WRITE_PORTS];
  logic [119:0] wr_context [WRITE_PORTS];
  logic         rx_clk [PORTS];
  logic         rx_rst_n [PORTS];
  logic [31:0]  rx_data [PORTS];
  logic         rx_valid [PORTS];
  wire          rel_valid [PORTS];
  wire  [11:0]  rel_handle [PORTS];
  wire          hv_valid [PORTS];
  wire  [159:0] hv_data [PORTS];
  logic         hv_ready [PORTS];
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;

  ems dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .wr_valid0      (wr_valid[0]),
    .wr_handle0     (wr_handle[0]),
    .wr_context0    (wr_context[0]),
    .wr_valid1      (wr_valid[1]),
    .wr_handle1     (wr_handle[1]),
    .wr_context1    (wr_context[1]),
    .wr_valid2      (wr_valid[2]),
    .wr_handle2     (wr_handle[2]),
    .wr_context2    (wr_context[2]),
    .wr_valid3      (wr_valid[3]),
    .wr_handle3     (wr_handle[3]),
    .wr_context3    (wr_context[3]),
    .rx_clk0        (rx_clk[0]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_data0       (rx_data[0]),
    .rx_valid0      (rx_valid[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_data1       (rx_data[1]),
    .rx_valid1      (rx_valid[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_data2       (rx_data[2]),
    .rx_valid2      (rx_valid[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data3       (rx_data[3]),
    .rx_valid3      (rx_valid[3]),
    .rx_clk4        (rx_clk[4]),
    .rx_rst_n4      (rx_rst_n[4]),
    .rx_data4       (rx_data[4]),
    .rx_valid4      (rx_valid[4]),
    .rx_clk5        (rx_clk[5]),
    .rx_rst_n5      (rx_rst_n[5]),
    .rx_data5       (rx_data[5]),
    .rx_valid5      (rx_valid[5]),
    .rx_clk6        (rx_clk[6]),
    .rx_rst_n6      (rx_rst_n[6]),
    .rx_data6       (rx_data[6]),
    .rx_valid6      (rx_valid[6]),
    .rx_clk7        (rx_clk[7]),
    .rx_rst_n7      (rx_rst_n[7]),
    .rx_data7       (rx_data[7]),
    .rx_valid7      (rx_valid[7]),
    .rel_valid0     (rel_valid[0]),
    .rel_handle0    (rel_handle[0]),
    .rel_valid1     (rel_valid[1]),
    .rel_handle1    (rel_handle[1]),
    .rel_valid2     (rel_valid[2]),
    .rel_handle2    (rel_handle[2]),
    .rel_valid3     (rel_valid[3]),
    .rel_handle3    (rel_handle[3]),
    .rel_valid4     (rel_valid[4]),
    .rel_handle4    (rel_handle[4]),
    .rel_valid5     (rel_valid[5]),
    .rel_handle5    (rel_handle[5]),
    .rel_valid6     (rel_valid[6]),
    .rel_handle6    (rel_handle[6]),
    .rel_valid7     (rel_valid[7]),
    .rel_handle7    (rel_handle[7]),
    .hv_valid0      (hv_valid[0]),
    .hv_data0       (hv_data[0]),
    .hv_ready0      (hv_ready[0]),
    .hv_valid1      (hv_valid[1]),
    .hv_data1       (hv_data[1]),
    .hv_ready1      (hv_ready[1]),
    .hv_valid2      (hv_valid[2]),
    .hv_data2       (hv_data[2]),
    .hv_ready2      (hv_ready[2]),
    .hv_valid3      (hv_valid[3]),
    .hv_data3       (hv_data[3]),
    .hv_ready3      (hv_ready[3]),
    .hv_valid4      (hv_valid[4]),
    .hv_data4       (hv_data[4]),
    .hv_ready4      (hv_ready[4]),
    .hv_valid5      (hv_valid[5]),
    .hv_data5       (hv_data[5]),
    .hv_ready5      (hv_ready[5]),
    .hv_valid6      (hv_valid[6]),
    .hv_data6       (hv_data[6]),
    .hv_ready6      (hv_ready[6]),
    .hv_valid7      (hv_valid[7]),
    .hv_data7       (hv_data[7]),
    .hv_ready7      (hv_ready[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string  test_name;
  int     seed;
  int     independent_seed;
  bit     independent_follows;
  int     window;
  int     errors;
  int     phase;
  bit     finished;

  // Clock schedules, in ps
  real    core_period;
  longint core_start;
  longint core_cycle;
  longint core_steps;
  longint cycle_offset;
  real    lane_period [PORTS];
  longint lane_start [PORTS];
  int     lane_on_core [PORTS];
  real    ring_period;
  longint ring_start;
  longint ring_cycle;

  // Resets as the bench applied them
  bit     core_in_reset;
  longint core_fall_ps;
  longint core_rise_ps;
  bit     core_loss_done;
  bit     lane_in_reset [PORTS];
  bit     lane_grace [PORTS];
  longint lane_fall_ps [PORTS];
  longint lane_rise_ps [PORTS];
  bit     ring_in_reset;
  longint ring_fall_ps;
  longint ring_rise_ps;
  bit     checking;
  bit     ring_checking;

  // Random streams
  longint unsigned random_state [32];

  // Notices, one record per lane and serial
  bit [63:0]  nt_notice [PORTS][NOTICE_SLOTS];
  bit [159:0] nt_vector [PORTS][NOTICE_SLOTS];
  bit [159:0] nt_other [PORTS][NOTICE_SLOTS];
  bit [119:0] nt_context [PORTS][NOTICE_SLOTS];
  bit         nt_rising [PORTS][NOTICE_SLOTS];
  bit         nt_falling [PORTS][NOTICE_SLOTS];
  bit         nt_expect_vector [PORTS][NOTICE_SLOTS];
  bit         nt_optional_vector [PORTS][NOTICE_SLOTS];
  bit         nt_has_other [PORTS][NOTICE_SLOTS];
  bit         nt_expect_release [PORTS][NOTICE_SLOTS];
  bit         nt_computed [PORTS][NOTICE_SLOTS];
  bit         nt_anchor [PORTS][NOTICE_SLOTS];
  bit         nt_planned [PORTS][NOTICE_SLOTS];
  int         nt_gap [PORTS][NOTICE_SLOTS];
  longint     nt_at_ps [PORTS][NOTICE_SLOTS];
  int         nt_dep_port [PORTS][NOTICE_SLOTS];
  int         nt_dep_serial [PORTS][NOTICE_SLOTS];
  bit         nt_released [PORTS][NOTICE_SLOTS];
  bit         nt_vector_done [PORTS][NOTICE_SLOTS];
  bit         nt_lost [PORTS][NOTICE_SLOTS];
  bit         nt_dropped [PORTS][NOTICE_SLOTS];
  longint     nt_sent_ps [PORTS][NOTICE_SLOTS];
  longint     nt_release_cycle [PORTS][NOTICE_SLOTS];
  int         lane_posted [PORTS];
  int         lane_sent [PORTS];
  int         lane_gap_serial [PORTS];
  int         lane_gap_left [PORTS];
  int         release_low [PORTS];
  int         vector_next [PORTS];
  int         outstanding [PORTS];
  bit         force_next [PORTS];
  bit         junk_enable [PORTS];
  int         junk_sent [PORTS];
  int         releases [PORTS];
  longint     last_release_cycle [PORTS];

  // Writes, one record per write port and serial
  bit [11:0]  wt_handle [WRITE_PORTS][WRITE_SLOTS];
  bit [119:0] wt_context [WRITE_PORTS][WRITE_SLOTS];
  bit         wt_race [WRITE_PORTS][WRITE_SLOTS];
  int         wt_offset [WRITE_PORTS][WRITE_SLOTS];
  bit         wt_after_release [WRITE_PORTS][WRITE_SLOTS];
  longint     wt_edge_ps [WRITE_PORTS][WRITE_SLOTS];
  longint     wt_presented_ps [WRITE_PORTS][WRITE_SLOTS];
  int         port_posted [WRITE_PORTS];
  int         port_next [WRITE_PORTS];
  int         flood_left [WRITE_PORTS];

  // Handles
  int         handle_state [HANDLES];
  bit [119:0] handle_context [HANDLES];
  bit [119:0] handle_previous [HANDLES];
  longint     handle_written_ps [HANDLES];
  int         last_write_port [HANDLES];
  int         last_write_serial [HANDLES];
  bit         in_free_list [HANDLES];
  int         free_list [WRITE_PORTS][1024];
  int         free_count [WRITE_PORTS];
  int         written_handle [WRITE_PORTS][1024];
  int         written_serial [WRITE_PORTS][1024];
  int         written_head [WRITE_PORTS];
  int         written_tail [WRITE_PORTS];

  // Traffic generator settings
  bit         bulk_lane [PORTS];
  bit         bulk_port [WRITE_PORTS];
  real        notice_rate;
  real        write_rate;
  real        framing_rate;
  real        lone_rate;
  bit         in_order;
  bit         balanced;
  bit         independent;
  int         written_limit;
  int         bulk_count [PORTS];
  int         in_order_base [WRITE_PORTS];
  int         ready_mode [PORTS];
  real        ready_duty [PORTS];
  bit         ready_level [PORTS];
  int         ready_left [PORTS];
  int         starved [PORTS];

  // Header vector timing and the throughput window
  longint     vector_cycle [PORTS][NOTICE_SLOTS];
  int         vector_count [PORTS];
  longint     saturated_cycle [PORTS];
  bit         vector_held [PORTS];
  bit [159:0] vector_held_data [PORTS];
  int         vectors_checked;
  int         releases_checked;
  int         races_on_edge;
  int         races_due;
  int         races_on_lane [PORTS];
  int         races_on_port [WRITE_PORTS];

  // Header vectors sent back to back after a hold, and under a toggling hv_ready
  bit         held_last [PORTS];
  int         held_streak [PORTS];
  int         bursts [PORTS];
  int         toggled [PORTS];

  // Register model for the procedural runs
  bit [31:0]  model_cfg [PORTS];
  int         model_framing [PORTS];
  int         model_framing_sent [PORTS];
  int         model_lone [PORTS];
  int         model_overflow [PORTS];
  int         model_foreign [WRITE_PORTS];
  bit [31:0]  model_inject [WRITE_PORTS];
  bit [7:0]   model_sticky;
  int         placed [16];
  int         late_handle [WRITE_PORTS];
  int         late_serial [WRITE_PORTS];
  longint     late_edge [WRITE_PORTS];
  bit [119:0] late_context [WRITE_PORTS];

  // A PORT_CFG change in progress on each port. A vector of a notice whose rising edge came before
  // the acknowledgement may carry either setting until the change must have applied, but once one
  // carries the new setting every later one does.
  bit         cfg_open [PORTS];
  int         cfg_access [PORTS];
  bit [31:0]  cfg_old [PORTS];
  bit [31:0]  cfg_new [PORTS];
  longint     cfg_ack_ps [PORTS];
  longint     cfg_due_cycle [PORTS];
  bit         cfg_held [PORTS];
  int         cfg_ready_run [PORTS];
  int         cfg_floor [PORTS];
  longint     cfg_last_ack_ps [PORTS];
  longint     cfg_seen_cycle [PORTS];
  longint     cfg_last_old [PORTS];

  // Disabling writes under traffic
  int         disables;
  int         disables_met;
  int         window_vectors [PORTS];
  longint     last_old_low;
  longint     last_old_high;

  // Register ring
  bit         tx_valid [TX_SLOTS];
  bit [31:0]  tx_data [TX_SLOTS];
  int         tx_role [TX_SLOTS];
  int         tx_access [TX_SLOTS];
  int         tx_head;
  int         tx_tail;
  int         history_role [HISTORY];
  bit [31:0]  history_word [HISTORY];
  int         history_access [HISTORY];
  bit         access_write [ACCESS_SLOTS];
  bit [15:0]  access_address [ACCESS_SLOTS];
  bit [31:0]  access_data [ACCESS_SLOTS];
  bit         access_check [ACCESS_SLOTS];
  bit [31:0]  access_expect [ACCESS_SLOTS];
  int         access_state [ACCESS_SLOTS];
  bit [31:0]  access_result [ACCESS_SLOTS];
  int         access_count;
  int         ring_taken;
  int         response_phase;
  longint     last_response_slot;
  int         ring_accesses_done;
  int         requests_after_response [4];
  longint     taken_slot;
  bit         response_late;

  // Script
  logic [511:0] script [SCRIPT_LINES];

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void error(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.3f ns (phase %0d): %s", $realtime / 1000.0, phase, message);
    end
  endfunction

  // A run that has stalled ends at once, since mutant and gate-level runs repeat it many times.
  task automatic give_up(string message);
    error(message);
    $display("%0d header vectors and %0d releases checked, %0d ring accesses", vectors_checked, releases_checked, ring_accesses_done);
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Random streams (0-7 lanes, 8-11 write ports, 12 ready, 13 ring, 14 test, 15 contexts)

  function automatic bit [31:0] draw(int stream);
    longint unsigned x;
    x = random_state[stream];
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    random_state[stream] = x;
    x = x * 64'h2545_F491_4F6C_DD1D;
    return x[63:32];
  endfunction

  function automatic bit chance(int stream, real probability);
    return real'(draw(stream)) < probability * 4294967296.0;
  endfunction

  function automatic int below(int stream, int limit);
    return int'(draw(stream) % limit);
  endfunction

  function automatic bit [119:0] random_context();
    return {draw(15)[23:0], draw(15), draw(15), draw(15)};
  endfunction

  function automatic void seed_streams(int base);
    longint unsigned z;
    for (int stream = 0; stream < 32; stream++) begin
      z = 64'h9E37_79B9_7F4A_7C15 * longint'(base * 32 + stream + 1);
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      random_state[stream] = z ^ (z >> 31) | 64'h1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clock schedules

  function automatic longint core_edge(longint n);
    return core_start + longint'(n * core_period);
  endfunction

  function automatic longint core_fall(longint n);
    return (core_edge(n) + core_edge(n + 1)) / 2;
  endfunction

  function automatic longint core_edge_after(longint t);
    longint n;
    n = longint'((t - core_start) / core_period) - 1;
    if (n < 0) n = 0;
    while (core_edge(n) <= t) n++;
    return n;
  endfunction

  function automatic longint lane_edge(int k, longint m);
    if (lane_on_core[k] >= 0) return core_edge(2 * m + lane_on_core[k]);
    return lane_start[k] + longint'(m * lane_period[k]);
  endfunction

  function automatic longint lane_edge_after(int k, longint t);
    longint m;
    m = longint'((t - lane_start[k]) / lane_period[k]) - 1;
    if (m < 0) m = 0;
    while (lane_edge(k, m) <= t) m++;
    return m;
  endfunction

  function automatic longint ring_edge(longint n);
    return ring_start + longint'(n * ring_period);
  endfunction

  function automatic longint ring_edge_after(longint t);
    longint n;
    n = longint'((t - ring_start) / ring_period) - 1;
    if (n < 0) n = 0;
    while (ring_edge(n) <= t) n++;
    return n;
  endfunction

  task automatic wait_until(longint t);
    if (t > $time) #(t - $time);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic run_core_clock();
    longint n;
    n = 0;
    forever begin
      wait_until(core_edge(n));
      core_clk = 1'b1;
      core_cycle = n;
      wait_until(core_fall(n));
      core_clk = 1'b0;
      n++;
    end
  endtask

  // scan_clk runs in the functional mode too, where nothing uses it.
  task automatic run_scan_clock();
    forever begin
      #(5000);
      scan_clk = !scan_clk;
    end
  endtask

  task automatic run_ring_clock();
    longint n;
    n = 0;
    forever begin
      wait_until(ring_edge(n));
      ring_clk = 1'b1;
      ring_cycle = n;
      wait_until((ring_edge(n) + ring_edge(n + 1)) / 2);
      ring_clk = 1'b0;
      n++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Packer, from the port's PORT_CFG value

  function automatic bit [31:0] source_word(bit [2:0] select, bit [119:0] context_word, bit [63:0] notice);
    case (select)
      3'd0: return context_word[31:0];
      3'd1: return context_word[63:32];
      3'd2: return context_word[95:64];
      3'd3: return {8'h00, context_word[119:96]};
      3'd4: return notice[43:12];
      3'd5: return {12'h000, notice[63:44]};
      3'd6: return {20'h00000, notice[11:0]};
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [159:0] pack(bit [31:0] cfg, bit [119:0] context_word, bit [63:0] notice);
    bit [159:0] vector;
    for (int container = 0; container < 5; container++) begin
      vector[32 * container +: 32] = source_word(cfg[3 * container +: 3], context_word, notice);
    end
    vector[159] = 1'b0;
    return vector;
  endfunction

  // ---------------------------------------------------------------------------
  // Handle pools

  function automatic void clear_handles();
    for (int h = 0; h < HANDLES; h++) begin
      handle_state[h] = FREE;
      handle_context[h] = '0;
      handle_previous[h] = '0;
      handle_written_ps[h] = 0;
      last_write_port[h] = -1;
      last_write_serial[h] = -1;
      in_free_list[h] = 1'b1;
    end
    for (int p = 0; p < WRITE_PORTS; p++) begin
      for (int i = 0; i < 1024; i++) begin
        free_list[p][i] = p * 1024 + i;
      end
      free_count[p] = 1024;
      written_head[p] = 0;
      written_tail[p] = 0;
    end
  endfunction

  function automatic int take_free(int pipe);
    int index;
    int h;
    while (free_count[pipe] > 0) begin
      index = below(8 + pipe, free_count[pipe]);
      h = free_list[pipe][index];
      free_count[pipe]--;
      free_list[pipe][index] = free_list[pipe][free_count[pipe]];
      in_free_list[h] = 1'b0;
      if (handle_state[h] == FREE) return h;
    end
    return -1;
  endfunction

  function automatic void give_free(int h);
    int pipe;
    pipe = h / 1024;
    if (!in_free_list[h]) begin
      free_list[pipe][free_count[pipe]] = h;
      free_count[pipe]++;
      in_free_list[h] = 1'b1;
    end
  endfunction

  function automatic bit [119:0] context_at(int h, longint edge_ps);
    return handle_written_ps[h] <= edge_ps ? handle_context[h] : handle_previous[h];
  endfunction

  // ---------------------------------------------------------------------------
  // Posting work for the lanes and write ports

  function automatic int post_notice(int k, bit [63:0] notice, bit rising, bit falling);
    int s;
    s = lane_posted[k];
    if (s >= NOTICE_SLOTS) begin
      error($sformatf("lane %0d: notice table full", k));
      return s - 1;
    end
    nt_notice[k][s] = notice;
    nt_vector[k][s] = '0;
    nt_other[k][s] = '0;
    nt_context[k][s] = '0;
    nt_rising[k][s] = rising;
    nt_falling[k][s] = falling;
    nt_expect_release[k][s] = rising;
    nt_expect_vector[k][s] = rising && falling;
    nt_optional_vector[k][s] = 1'b0;
    nt_has_other[k][s] = 1'b0;
    nt_computed[k][s] = 1'b1;
    nt_anchor[k][s] = 1'b0;
    nt_planned[k][s] = 1'b0;
    nt_gap[k][s] = 0;
    nt_at_ps[k][s] = 0;
    nt_dep_port[k][s] = -1;
    nt_dep_serial[k][s] = -1;
    nt_released[k][s] = 1'b0;
    nt_vector_done[k][s] = 1'b0;
    nt_lost[k][s] = 1'b0;
    nt_dropped[k][s] = 1'b0;
    nt_sent_ps[k][s] = 0;
    nt_release_cycle[k][s] = 0;
    if (rising) begin
      nt_dep_port[k][s] = last_write_port[notice[11:0]];
      nt_dep_serial[k][s] = last_write_serial[notice[11:0]];
    end
    lane_posted[k]++;
    return s;
  endfunction

  function automatic int post_write(int p, bit [11:0] h, bit [119:0] context_word);
    int s;
    s = port_posted[p];
    if (s >= WRITE_SLOTS) begin
      error($sformatf("write port %0d: write table full", p));
      return s - 1;
    end
    wt_handle[p][s] = h;
    wt_context[p][s] = context_word;
    wt_race[p][s] = 1'b0;
    wt_offset[p][s] = 0;
    wt_after_release[p][s] = 1'b0;
    wt_edge_ps[p][s] = 0;
    wt_presented_ps[p][s] = 0;
    port_posted[p]++;
    last_write_port[h] = p;
    last_write_serial[h] = s;
    return s;
  endfunction

  // ---------------------------------------------------------------------------
  // Notice lanes

  function automatic int lane_gate(int k, longint m);
    longint first;
    if (core_in_reset) return junk_enable[k] ? GATE_JUNK : GATE_CLOSED;
    first = lane_edge_after(k, core_rise_ps);
    if (m < first + 3) return GATE_CLOSED;
    if (lane_in_reset[k]) begin
      if (lane_grace[k] && m < lane_edge_after(k, lane_fall_ps[k]) + 2) return GATE_OPEN;
      return GATE_JUNK;
    end
    first = lane_edge_after(k, lane_rise_ps[k]);
    if (m < first + 3) return GATE_CLOSED;
    return GATE_OPEN;
  endfunction

  // Send one notice at rising edge rise
  function automatic void lane_send(int k, int s, longint rise, bit dropped,
                                    output bit rising_valid, output bit [31:0] rising_data,
                                    output bit falling_valid, output bit [31:0] falling_data);
    bit [11:0] h;
    h = nt_notice[k][s][11:0];
    if (nt_computed[k][s]) begin
      nt_context[k][s] = context_at(h, rise);
      nt_vector[k][s] = pack(model_cfg[k], nt_context[k][s], nt_notice[k][s]);
      nt_expect_vector[k][s] = nt_rising[k][s] && nt_falling[k][s] && model_cfg[k][16];
    end
    if (dropped) begin
      nt_dropped[k][s] = 1'b1;
      nt_expect_vector[k][s] = 1'b0;
      nt_expect_release[k][s] = 1'b0;
      model_overflow[k]++;
      model_sticky[k] = 1'b1;
      outstanding[k]++;
    end else if (nt_rising[k][s]) begin
      outstanding[k]++;
      handle_state[h] = IN_FLIGHT;
      if (!nt_falling[k][s]) model_framing_sent[k]++;
    end else if (nt_falling[k][s]) begin
      model_lone[k]++;
    end
    nt_sent_ps[k][s] = rise;
    lane_sent[k] = s + 1;
    rising_valid = nt_rising[k][s];
    falling_valid = nt_falling[k][s];
    if (rising_valid) rising_data = nt_notice[k][s][31:0];
    if (falling_valid) falling_data = nt_notice[k][s][63:32];
  endfunction

  // Plan an anchor notice four lane cycles ahead and place the race writes around its rising edge.
  function automatic void plan_anchor(int k, int s, longint m);
    longint rise;
    longint last;
    longint edge_index;
    bit [11:0] h;
    int p;
    rise = lane_edge(k, m + 4);
    nt_at_ps[k][s] = rise;
    nt_planned[k][s] = 1'b1;
    h = nt_notice[k][s][11:0];
    p = h[11:10];
    last = core_edge_after(rise) - 1;
    for (int w = port_next[p]; w < port_posted[p]; w++) begin
      if (wt_race[p][w] && wt_handle[p][w] == h && wt_edge_ps[p][w] == 0) begin
        edge_index = last + wt_offset[p][w];
        wt_edge_ps[p][w] = core_edge(edge_index);
        if (lane_on_core[k] >= 0 && wt_offset[p][w] == 0) races_due++;
        if (wt_edge_ps[p][w] == rise) begin
          races_on_edge++;
          races_on_lane[k]++;
          races_on_port[p]++;
        end
        if (wt_edge_ps[p][w] <= $time + longint'(core_period)) begin
          error($sformatf("lane %0d: race write for handle %03h cannot be placed in time", k, h));
        end
      end
    end
  endfunction

  function automatic bit dependency_met(int k, int s, longint rise);
    int p;
    int w;
    p = nt_dep_port[k][s];
    w = nt_dep_serial[k][s];
    if (p < 0) return 1'b1;
    if (wt_edge_ps[p][w] != 0 && wt_edge_ps[p][w] <= rise) return 1'b1;
    return wt_presented_ps[p][w] != 0 && wt_presented_ps[p][w] <= rise;
  endfunction

  // Independent handles
  // The written lists are unordered here. A notice draws from the unread handles of all four pipes
  // whose last write was presented by its rising edge, each with the same chance, so that the
  // notices of a port fall on the sixteen banks at random.
  function automatic bit written_by(int pipe, int index, longint rise);
    int w;
    w = written_serial[pipe][index];
    return wt_presented_ps[pipe][w] != 0 && wt_presented_ps[pipe][w] <= rise;
  endfunction

  function automatic int take_written(int pipe, int index);
    int h;
    int last;
    h = written_handle[pipe][index];
    last = (written_tail[pipe] - 1) % 1024;
    written_handle[pipe][index] = written_handle[pipe][last];
    written_serial[pipe][index] = written_serial[pipe][last];
    written_tail[pipe]--;
    return h;
  endfunction

  function automatic int draw_written(int k, longint rise);
    int total;
    int pick;
    total = 0;
    for (int pipe = 0; pipe < WRITE_PORTS; pipe++) begin
      for (int i = written_head[pipe]; i < written_tail[pipe]; i++) begin
        if (written_by(pipe, i % 1024, rise)) total++;
      end
    end
    if (total == 0) return -1;

    pick = below(k, total);
    for (int pipe = 0; pipe < WRITE_PORTS; pipe++) begin
      for (int i = written_head[pipe]; i < written_tail[pipe]; i++) begin
        if (written_by(pipe, i % 1024, rise)) begin
          if (pick == 0) return take_written(pipe, i % 1024);
          pick--;
        end
      end
    end
    return -1;
  endfunction

  // Generated traffic
  function automatic bit bulk_notice(int k, longint rise,
                                     output bit rising_valid, output bit [31:0] rising_data,
                                     output bit falling_valid, output bit [31:0] falling_data);
    int pipe;
    int w;
    int h;
    int s;
    int index;
    bit framing;
    if (!chance(k, notice_rate)) return 1'b0;
    if (lone_rate > 0.0 && chance(k, lone_rate)) begin
      s = post_notice(k, {draw(k), draw(k)}, 1'b0, 1'b1);
      lane_send(k, s, rise, 1'b0, rising_valid, rising_data, falling_valid, falling_data);
      return 1'b1;
    end
    if (outstanding[k] >= CREDIT && !force_next[k]) begin
      if (saturated_cycle[k] < 0) saturated_cycle[k] = core_cycle;
      return 1'b0;
    end
    if (independent) begin
      h = draw_written(k, rise);
      if (h < 0) begin
        starved[k]++;
        return 1'b0;
      end
    end else begin
      pipe = balanced ? (k + bulk_count[k]) % WRITE_PORTS : below(k, WRITE_PORTS);
      if (in_order) begin
        index = in_order_base[pipe] + 2 * bulk_count[k] + k / WRITE_PORTS;
        if (index >= port_posted[pipe] || wt_presented_ps[pipe][index] == 0 || wt_presented_ps[pipe][index] > rise) begin
          starved[k]++;
          return 1'b0;
        end
        h = wt_handle[pipe][index];
      end else begin
        if (written_head[pipe] == written_tail[pipe]) begin
          starved[k]++;
          return 1'b0;
        end
        w = written_serial[pipe][written_head[pipe] % 1024];
        if (wt_presented_ps[pipe][w] == 0 || wt_presented_ps[pipe][w] > rise) begin
          starved[k]++;
          return 1'b0;
        end
        h = written_handle[pipe][written_head[pipe] % 1024];
        written_head[pipe]++;
      end
    end
    framing = framing_rate > 0.0 && chance(k, framing_rate);
    s = post_notice(k, {draw(k), draw(k)[19:0], h[11:0]}, 1'b1, !framing);
    lane_send(k, s, rise, force_next[k], rising_valid, rising_data, falling_valid, falling_data);
    force_next[k] = 1'b0;
    bulk_count[k]++;
    return 1'b1;
  endfunction

  function automatic void lane_decide(int k, longint m, longint rise,
                                      output bit rising_valid, output bit [31:0] rising_data,
                                      output bit falling_valid, output bit [31:0] falling_data);
    int s;
    int gate;
    bit hold_bulk;
    rising_valid = 1'b0;
    falling_valid = 1'b0;
    rising_data = draw(k);
    falling_data = draw(k);
    gate = lane_gate(k, m);
    if (gate == GATE_CLOSED) return;
    if (gate == GATE_JUNK) begin
      if (junk_enable[k]) begin
        rising_valid = 1'b1;
        falling_valid = 1'b1;
        junk_sent[k]++;
      end
      return;
    end

    // Posted notices
    hold_bulk = 1'b0;
    if (lane_sent[k] < lane_posted[k]) begin
      s = lane_sent[k];
      hold_bulk = 1'b1;
      if (lane_gap_serial[k] != s) begin
        lane_gap_serial[k] = s;
        lane_gap_left[k] = nt_gap[k][s];
      end
      if (nt_anchor[k][s] && !nt_planned[k][s]) begin
        plan_anchor(k, s, m);
        return;
      end
      if (lane_gap_left[k] > 0) begin
        lane_gap_left[k]--;
        return;
      end
      if (nt_at_ps[k][s] != 0 && rise < nt_at_ps[k][s]) begin
        hold_bulk = nt_anchor[k][s];
      end else begin
        if (nt_at_ps[k][s] != 0 && rise > nt_at_ps[k][s]) begin
          error($sformatf("lane %0d: notice %0d missed its rising edge at %0d ps", k, s, nt_at_ps[k][s]));
        end
        if (!dependency_met(k, s, rise)) begin
          if (nt_at_ps[k][s] != 0) error($sformatf("lane %0d: placed notice %0d has no written handle", k, s));
          return;
        end
        if (nt_rising[k][s] && force_next[k]) begin
          lane_send(k, s, rise, 1'b1, rising_valid, rising_data, falling_valid, falling_data);
          force_next[k] = 1'b0;
          return;
        end
        if (nt_rising[k][s] && outstanding[k] >= CREDIT) begin
          if (nt_at_ps[k][s] != 0) error($sformatf("lane %0d: placed notice %0d has no credit", k, s));
          return;
        end
        lane_send(k, s, rise, 1'b0, rising_valid, rising_data, falling_valid, falling_data);
        return;
      end
    end

    if (bulk_lane[k] && !hold_bulk) begin
      void'(bulk_notice(k, rise, rising_valid, rising_data, falling_valid, falling_data));
    end
  endfunction

  function automatic bit lane_quiet(int k);
    return !rx_valid[k] && !bulk_lane[k] && !junk_enable[k] && !force_next[k] && lane_sent[k] >= lane_posted[k];
  endfunction

  // Each lane drives its own clock and its beats, centred between the edges.
  task automatic run_lane(int k);
    longint m;
    longint rise;
    longint next;
    longint fall;
    bit rising_valid;
    bit falling_valid;
    bit [31:0] rising_data;
    bit [31:0] falling_data;
    m = 0;
    forever begin
      rise = lane_edge(k, m);
      next = lane_edge(k, m + 1);
      fall = (rise + next) / 2;

      // A lane with nothing posted wakes only at its clock edges, and an idle beat is not driven
      // again, because every wake-up costs an evaluation of the whole block.
      if (!lane_quiet(k)) begin
        wait_until(rise - (next - rise) / 4);
        lane_decide(k, m, rise, rising_valid, rising_data, falling_valid, falling_data);
        rx_valid[k] = rising_valid;
        rx_data[k] = rising_data;
      end else begin
        rising_valid = 1'b0;
        falling_valid = 1'b0;
      end
      wait_until(rise);
      rx_clk[k] = 1'b1;
      if (rising_valid || falling_valid) begin
        wait_until((rise + fall) / 2);
        rx_valid[k] = falling_valid;
        rx_data[k] = falling_data;
      end
      wait_until(fall);
      rx_clk[k] = 1'b0;
      m++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Write ports

  function automatic void present_write(int p, int s, longint edge_ps);
    bit [11:0] h;
    h = wt_handle[p][s];
    wr_valid[p] = 1'b1;
    wr_handle[p] = h;
    wr_context[p] = wt_context[p][s];
    wt_presented_ps[p][s] = edge_ps;
    port_next[p] = s + 1;
    if (h[11:10] != p[1:0]) begin
      model_foreign[p]++;
      return;
    end
    if (model_inject[p][7] || model_inject[p][15]) model_inject[p] = '0;
    handle_previous[h] = handle_context[h];
    handle_context[h] = wt_context[p][s];
    handle_written_ps[h] = edge_ps;
    if (handle_state[h] != IN_FLIGHT) handle_state[h] = WRITTEN;
  endfunction

  // When the written list is full, the port writes one of its unread handles again. The entry
  // takes the serial of the new write, so that a notice waits for that write and expects its context.
  function automatic void independent_write(int p, longint edge_ps);
    int h;
    int s;
    int index;
    if (written_tail[p] - written_head[p] >= written_limit) begin
      index = (written_head[p] + below(8 + p, written_tail[p] - written_head[p])) % 1024;
      h = written_handle[p][index];
      s = post_write(p, h[11:0], random_context());
      present_write(p, s, edge_ps);
      written_serial[p][index] = s;
      return;
    end

    h = take_free(p);
    if (h < 0) return;
    s = post_write(p, h[11:0], random_context());
    present_write(p, s, edge_ps);
    written_handle[p][written_tail[p] % 1024] = h;
    written_serial[p][written_tail[p] % 1024] = s;
    written_tail[p]++;
  endfunction

  function automatic void bulk_write(int p, longint edge_ps);
    int h;
    int s;
    if (!chance(8 + p, write_rate)) return;
    if (independent) begin
      independent_write(p, edge_ps);
      return;
    end
    if (in_order) begin
      h = p * 1024 + (port_posted[p] - in_order_base[p]) % 1024;
      if (handle_state[h] != FREE) return;
    end else begin
      if (written_tail[p] - written_head[p] >= written_limit) return;
      h = take_free(p);
      if (h < 0) return;
    end
    s = post_write(p, h[11:0], random_context());
    present_write(p, s, edge_ps);
    if (!in_order) begin
      written_handle[p][written_tail[p] % 1024] = h;
      written_serial[p][written_tail[p] % 1024] = s;
      written_tail[p]++;
    end
  endfunction

  function automatic void port_step(int p, longint n_next);
    longint edge_ps;
    int s;
    edge_ps = core_edge(n_next);
    wr_valid[p] = 1'b0;
    wr_handle[p] = draw(8 + p)[11:0];
    wr_context[p] = {draw(8 + p)[23:0], draw(8 + p), draw(8 + p), draw(8 + p)};
    if (core_in_reset) return;
    if (n_next < core_edge_after(core_rise_ps) + 3) return;
    // Nothing follows the last write before a core reset
    if (late_write(p, n_next, edge_ps)) return;
    if (late_handle[p] >= 0 && late_serial[p] >= 0) return;
    if (flood_left[p] > 0) begin
      wr_valid[p] = 1'b1;
      wr_handle[p][11:10] = p[1:0] + 2'd1 + draw(8 + p)[1:0] % 3;
      model_foreign[p]++;
      flood_left[p]--;
      return;
    end
    if (port_next[p] < port_posted[p]) begin
      s = port_next[p];
      if (wt_race[p][s] || wt_edge_ps[p][s] != 0) begin
        if (wt_edge_ps[p][s] == 0 || wt_edge_ps[p][s] > edge_ps) return;
        if (wt_edge_ps[p][s] < edge_ps) begin
          error($sformatf("write port %0d: placed write %0d missed its edge", p, s));
        end
      end else if (wt_after_release[p][s]) begin
        if (handle_state[wt_handle[p][s]] != FREE) return;
      end
      present_write(p, s, edge_ps);
      return;
    end
    if (bulk_port[p]) bulk_write(p, edge_ps);
  endfunction

  // ---------------------------------------------------------------------------
  // PORT_CFG changes

  function automatic bit awaits_vector(int k, int s);
    return nt_rising[k][s] && nt_falling[k][s] && !nt_dropped[k][s] && !nt_lost[k][s] && !nt_vector_done[k][s];
  endfunction

  // A notice sent before the acknowledgement may be packed before or after the write takes effect.
  function automatic bit undecided(int k, int s);
    return cfg_open[k] && nt_computed[k][s] && awaits_vector(k, s) && s >= cfg_floor[k]
           && (cfg_ack_ps[k] == 0 || nt_sent_ps[k][s] < cfg_ack_ps[k]);
  endfunction

  function automatic int first_unresolved(int k);
    return vector_next[k] > cfg_floor[k] ? vector_next[k] : cfg_floor[k];
  endfunction

  function automatic bit [159:0] packed_with(bit [31:0] cfg, int k, int s);
    return pack(cfg, nt_context[k][s], nt_notice[k][s]);
  endfunction

  function automatic void apply_new(int k, int first);
    for (int s = first; s < lane_sent[k]; s++) begin
      if (nt_computed[k][s] && awaits_vector(k, s)) begin
        nt_vector[k][s] = packed_with(cfg_new[k], k, s);
        nt_expect_vector[k][s] = cfg_new[k][16];
      end
    end
  endfunction

  // With hv_ready low at some point during the change, the bound starts from the sixteenth cycle
  // in a row with hv_ready high, since up to four vectors packed before it may still wait.
  function automatic bit cfg_due(int k, longint transfer_cycle);
    if (cfg_ack_ps[k] == 0 || transfer_cycle < cfg_due_cycle[k]) return 1'b0;
    return !cfg_held[k] || cfg_ready_run[k] >= 16;
  endfunction

  // The node took a write to PORT_CFG k. Only a change between two disabled settings can follow one
  // that has not yet been seen to apply, since the bench cannot place vectors across three settings.
  function automatic void cfg_begin(int k, int id);
    if (cfg_open[k] && (cfg_old[k][16] || cfg_new[k][16])) begin
      error($sformatf("bench: PORT_CFG %0d written again before its change to %08h was seen to apply", k, cfg_new[k]));
    end
    cfg_old[k] = cfg_open[k] ? cfg_new[k] : model_cfg[k];
    cfg_new[k] = access_data[id] & 32'h0001_7FFF;
    cfg_open[k] = 1'b1;
    cfg_access[k] = id;
    cfg_ack_ps[k] = 0;
    cfg_held[k] = 1'b0;
    cfg_ready_run[k] = 0;
    cfg_seen_cycle[k] = core_cycle;
    cfg_last_old[k] = -1;
  endfunction

  // Notices whose rising edge comes after the acknowledgement are packed with the new setting.
  function automatic void cfg_acknowledged(int k, int id);
    int first;
    model_cfg[k] = access_data[id] & 32'h0001_7FFF;
    cfg_last_ack_ps[k] = $time;
    if (!cfg_open[k] || cfg_access[k] != id) return;
    cfg_ack_ps[k] = $time;
    cfg_due_cycle[k] = core_edge_after($time) + 16;
    first = lane_sent[k];
    while (first > 0 && nt_sent_ps[k][first - 1] >= $time) first--;
    apply_new(k, first);
  endfunction

  function automatic void cfg_close(int k);
    if (cfg_old[k][16] && !cfg_new[k][16] && cfg_last_old[k] >= 0) begin
      if (disables_met == 0 || cfg_last_old[k] < last_old_low) last_old_low = cfg_last_old[k];
      if (disables_met == 0 || cfg_last_old[k] > last_old_high) last_old_high = cfg_last_old[k];
      disables_met++;
    end
    cfg_open[k] = 1'b0;
  endfunction

  function automatic void cfg_switch(int k, int s);
    model_cfg[k] = cfg_new[k];
    apply_new(k, s + 1);
    cfg_floor[k] = s + 1;
    cfg_open[k] = 1'b0;
  endfunction

  // The change is over once no undecided notice is left, or once it must have applied. A port
  // that was disabled shows the change only with its next vector.
  function automatic void cfg_step(int k);
    bit waiting;
    if (!cfg_open[k]) return;
    if (hv_ready[k]) begin
      cfg_ready_run[k]++;
    end else begin
      cfg_held[k] = 1'b1;
      cfg_ready_run[k] = 0;
    end
    if (cfg_ack_ps[k] == 0) return;
    waiting = 1'b0;
    for (int s = first_unresolved(k); s < lane_sent[k] && !waiting; s++) waiting = undecided(k, s);
    if (!waiting) begin
      cfg_close(k);
    end else if (cfg_old[k][16] && cfg_due(k, core_cycle + 1)) begin
      apply_new(k, first_unresolved(k));
      cfg_close(k);
    end
  endfunction

  function automatic void count_disabling(int k);
    window_vectors[k]++;
    cfg_last_old[k] = core_cycle + 1 - cfg_seen_cycle[k];
  endfunction

  // A header vector that leaves while a PORT_CFG change may still be applying
  function automatic void vector_during_change(int k, bit [159:0] data);
    int s;
    bit due;
    bit [159:0] old_vector;
    bit [159:0] new_vector;
    due = cfg_due(k, core_cycle + 1);

    // Port disabled before the change. The first vector marks where the new setting starts, and
    // the notices ahead of it were packed while the port was disabled.
    if (!cfg_old[k][16]) begin
      for (s = first_unresolved(k); s < lane_sent[k]; s++) begin
        if (!awaits_vector(k, s)) continue;
        if (undecided(k, s)) begin
          if (cfg_new[k][16] && data == packed_with(cfg_new[k], k, s)) begin
            cfg_switch(k, s);
            vector_done(k, s);
            return;
          end
        end else if (nt_expect_vector[k][s]) begin
          if (!expected_vector(k, s, data)) break;
          cfg_switch(k, s);
          vector_done(k, s);
          return;
        end
      end
      if (!cfg_new[k][16]) begin
        error($sformatf("port %0d sent a header vector while PORT_CFG disabled it (%08h, then %08h): %040h", k, cfg_old[k], cfg_new[k], data));
      end else begin
        error($sformatf("port %0d: header vector %040h is not that of a waiting notice packed with PORT_CFG %08h, which enabled the port",
                        k, data, cfg_new[k]));
      end
      return;
    end

    // Port enabled before the change
    s = vector_next[k];
    while (s < lane_sent[k] && !(awaits_vector(k, s) && nt_expect_vector[k][s])) s++;
    if (s >= lane_sent[k]) begin
      error($sformatf("port %0d sent a header vector with no notice waiting for one while PORT_CFG changed from %08h to %08h: %040h",
                      k, cfg_old[k], cfg_new[k], data));
      return;
    end
    if (!undecided(k, s)) begin
      if (!expected_vector(k, s, data)) vector_mismatch(k, s, data);
      else if (nt_computed[k][s]) cfg_switch(k, s);
      vector_done(k, s);
      return;
    end
    old_vector = packed_with(cfg_old[k], k, s);
    new_vector = packed_with(cfg_new[k], k, s);
    if (data == old_vector && !due) begin
      if (!cfg_new[k][16]) count_disabling(k);
      vector_done(k, s);
      return;
    end
    if (data == new_vector && cfg_new[k][16]) begin
      cfg_switch(k, s);
      vector_done(k, s);
      return;
    end
    if (data == old_vector) begin
      error($sformatf("port %0d: header vector of notice %0d (handle %03h) left %0d cycles after the acknowledgement of PORT_CFG %08h and still carries the earlier setting %08h",
                      k, s, nt_notice[k][s][11:0], core_cycle + 1 - core_edge_after(cfg_ack_ps[k]), cfg_new[k], cfg_old[k]));
    end else if (data == new_vector) begin
      error($sformatf("port %0d: header vector of notice %0d (handle %03h) left while PORT_CFG %08h was applied and is packed with its map, but that write disables the port, so only %040h with the earlier map may leave",
                      k, s, nt_notice[k][s][11:0], cfg_new[k], old_vector));
    end else begin
      error($sformatf("port %0d: header vector of notice %0d (handle %03h) is %040h, expected %040h with PORT_CFG %08h%s",
                      k, s, nt_notice[k][s][11:0], data, old_vector, cfg_old[k],
                      cfg_new[k][16] ? $sformatf(" or %040h with %08h", new_vector, cfg_new[k]) : ""));
    end
    vector_done(k, s);
  endfunction

  // ---------------------------------------------------------------------------
  // Releases and header vectors

  function automatic void advance_release_low(int k);
    while (release_low[k] < lane_sent[k]
           && (nt_released[k][release_low[k]] || !nt_expect_release[k][release_low[k]] || nt_lost[k][release_low[k]])) begin
      release_low[k]++;
    end
  endfunction

  function automatic void release_seen(int k, bit [11:0] h);
    int found;
    found = -1;
    for (int s = release_low[k]; s < lane_sent[k]; s++) begin
      if (nt_expect_release[k][s] && !nt_released[k][s] && !nt_lost[k][s] && nt_notice[k][s][11:0] == h) begin
        found = s;
        break;
      end
    end
    if (found < 0) begin
      error($sformatf("port %0d released handle %03h, which it does not hold", k, h));
      return;
    end
    nt_released[k][found] = 1'b1;
    nt_release_cycle[k][found] = core_cycle;
    if (!nt_falling[k][found]) model_framing[k]++;
    releases[k]++;
    releases_checked++;
    last_release_cycle[k] = core_cycle;
    if (outstanding[k] > 0) outstanding[k]--;
    if (handle_state[h] == IN_FLIGHT) begin
      handle_state[h] = FREE;
      give_free(h);
    end
    advance_release_low(k);
  endfunction

  function automatic bit expected_vector(int k, int s, bit [159:0] data);
    return data == nt_vector[k][s] || (nt_has_other[k][s] && data == nt_other[k][s]);
  endfunction

  function automatic void vector_mismatch(int k, int s, bit [159:0] data);
    error($sformatf("port %0d: header vector of notice %0d (handle %03h) is %040h, expected %040h%s",
                    k, s, nt_notice[k][s][11:0], data, nt_vector[k][s],
                    nt_has_other[k][s] ? $sformatf(" or %040h", nt_other[k][s]) : ""));
  endfunction

  // A release and a transfer sampled together share a core_clk edge.
  function automatic void vector_done(int k, int s);
    if (!nt_released[k][s]) begin
      error($sformatf("port %0d: header vector of handle %03h left before its release", k, nt_notice[k][s][11:0]));
    end else if (nt_release_cycle[k][s] >= core_cycle) begin
      error($sformatf("port %0d: header vector of handle %03h left at the core_clk edge of its release", k, nt_notice[k][s][11:0]));
    end
    nt_vector_done[k][s] = 1'b1;
    vector_next[k] = s + 1;
    vectors_checked++;
    if (vector_count[k] < NOTICE_SLOTS) begin
      vector_cycle[k][vector_count[k]] = core_cycle + 1;
      vector_count[k]++;
    end
  endfunction

  function automatic void vector_seen(int k, bit [159:0] data);
    int s;
    if (cfg_open[k]) begin
      vector_during_change(k, data);
      return;
    end
    while (vector_next[k] < lane_sent[k]
           && (!nt_expect_vector[k][vector_next[k]] || nt_lost[k][vector_next[k]] || nt_vector_done[k][vector_next[k]])) begin
      vector_next[k]++;
    end
    if (vector_next[k] >= lane_sent[k]) begin
      if (!model_cfg[k][16]) begin
        error($sformatf("port %0d sent a header vector %0d cycles after the acknowledgement of PORT_CFG %08h, which disabled it: %040h",
                        k, core_cycle + 1 - core_edge_after(cfg_last_ack_ps[k]), model_cfg[k], data));
      end else begin
        error($sformatf("port %0d sent a header vector with no notice waiting for one: %040h", k, data));
      end
      return;
    end
    s = vector_next[k];
    if (!expected_vector(k, s, data)) vector_mismatch(k, s, data);
    vector_done(k, s);
  endfunction

  // Everything that was in flight when the core reset acted is lost.
  function automatic void lose_in_flight();
    for (int k = 0; k < PORTS; k++) begin
      for (int s = 0; s < lane_sent[k]; s++) begin
        if ((nt_expect_release[k][s] && !nt_released[k][s]) || (nt_expect_vector[k][s] && !nt_vector_done[k][s])) begin
          nt_lost[k][s] = 1'b1;
        end
      end
      lane_posted[k] = lane_sent[k];
      outstanding[k] = 0;
      vector_held[k] = 1'b0;
      force_next[k] = 1'b0;
      advance_release_low(k);
      model_cfg[k] = PORT_CFG_RESET;
      cfg_open[k] = 1'b0;
      cfg_floor[k] = lane_sent[k];
      model_framing[k] = 0;
      model_framing_sent[k] = 0;
      model_lone[k] = 0;
      model_overflow[k] = 0;
    end
    for (int p = 0; p < WRITE_PORTS; p++) begin
      port_posted[p] = port_next[p];
      model_foreign[p] = 0;
      model_inject[p] = '0;
    end
    model_sticky = '0;
    clear_handles();

    // The handles of the last notices of every lane are not used again, so that a stale release
    // or header vector from before the reset cannot pass for one of a later notice.
    for (int k = 0; k < PORTS; k++) begin
      for (int s = lane_sent[k] > 2 * CREDIT ? lane_sent[k] - 2 * CREDIT : 0; s < lane_sent[k]; s++) begin
        if (nt_rising[k][s]) handle_state[nt_notice[k][s][11:0]] = PARKED;
      end
    end
  endfunction

  // A burst holds hv_ready low for 3 to 24 cycles, so that vectors pile up in the port, and then
  // keeps it high for 1 to 8 cycles, so that they leave one per cycle.
  function automatic bit ready_for(int k);
    case (ready_mode[k])
      READY_LOW: return 1'b0;
      READY_HIGH: return 1'b1;
      READY_RANDOM: return chance(12, ready_duty[k]);
      READY_BURST: begin
        if (ready_left[k] == 0) begin
          ready_level[k] = !ready_level[k];
          ready_left[k] = ready_level[k] ? 1 + below(12, 8) : 3 + below(12, 22);
        end
        ready_left[k]--;
        return ready_level[k];
      end
      default: begin
        ready_level[k] = !ready_level[k];
        return ready_level[k];
      end
    endcase
  endfunction

  // Core side: sample the outputs and drive the inputs for the next rising edge.
  function automatic void core_step();
    longint first;
    core_steps++;
    if (core_in_reset && !core_loss_done && core_cycle >= core_edge_after(core_fall_ps)) begin
      lose_in_flight();
      core_loss_done = 1'b1;
    end

    for (int k = 0; k < PORTS; k++) begin
      hv_ready[k] = ready_for(k);
    end

    if (checking) begin
      if (core_in_reset && core_loss_done) begin
        for (int k = 0; k < PORTS; k++) begin
          if (rel_valid[k] || hv_valid[k]) error($sformatf("port %0d: rel_valid or hv_valid high during core reset", k));
        end
      end
      for (int k = 0; k < PORTS; k++) begin
        if (rel_valid[k]) release_seen(k, rel_handle[k]);
      end
      for (int k = 0; k < PORTS; k++) begin
        if (hv_valid[k]) begin
          if (vector_held[k] && hv_data[k] != vector_held_data[k]) begin
            error($sformatf("port %0d: hv_data changed while hv_ready was low", k));
          end
          if (hv_ready[k]) begin
            vector_seen(k, hv_data[k]);
            vector_held[k] = 1'b0;
            if (ready_mode[k] == READY_TOGGLE) toggled[k]++;
            if (held_last[k]) begin
              held_streak[k]++;
              if (held_streak[k] == 3) bursts[k]++;
            end
          end else begin
            vector_held[k] = 1'b1;
            vector_held_data[k] = hv_data[k];
            held_last[k] = 1'b1;
            held_streak[k] = 0;
          end
        end else begin
          held_last[k] = 1'b0;
          if (vector_held[k]) begin
            error($sformatf("port %0d: hv_valid fell while hv_ready was low", k));
            vector_held[k] = 1'b0;
          end
        end
      end
    end

    for (int k = 0; k < PORTS; k++) begin
      cfg_step(k);
    end

    for (int p = 0; p < WRITE_PORTS; p++) begin
      port_step(p, core_cycle + 1);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register ring

  function automatic void push_word(bit valid, bit [31:0] data, int role, int access);
    if (tx_tail - tx_head >= TX_SLOTS) begin
      error("ring transmit queue full");
      return;
    end
    tx_valid[tx_tail % TX_SLOTS] = valid;
    tx_data[tx_tail % TX_SLOTS] = data;
    tx_role[tx_tail % TX_SLOTS] = role;
    tx_access[tx_tail % TX_SLOTS] = access;
    tx_tail++;
  endfunction

  function automatic int new_access(bit write, bit [15:0] address, bit [31:0] data, bit check, bit [31:0] expect_data);
    int id;
    id = access_count % ACCESS_SLOTS;
    access_count++;
    access_write[id] = write;
    access_address[id] = address;
    access_data[id] = data;
    access_check[id] = check;
    access_expect[id] = expect_data;
    access_state[id] = ACCESS_QUEUED;
    access_result[id] = '0;
    return id;
  endfunction

  function automatic void push_request(int id);
    bit [31:0] header;
    header = {1'b0, access_write[id], 6'd1, 8'd0, access_address[id]};
    push_word(1'b1, header, ROLE_HEADER, id);
    push_word(1'b1, access_write[id] ? access_data[id] : draw(13), ROLE_DATA, id);
  endfunction

  function automatic void ring_lose_all();
    for (int i = tx_head; i < tx_tail; i++) begin
      if (tx_role[i % TX_SLOTS] == ROLE_HEADER) access_state[tx_access[i % TX_SLOTS]] = ACCESS_LOST;
    end
    tx_head = tx_tail;
    for (int i = 0; i < HISTORY; i++) begin
      if (history_role[i] == ROLE_HEADER) access_state[history_access[i]] = ACCESS_LOST;
      history_role[i] = ROLE_NONE;
    end

    // Idle words from the first ring_clk edge after the fall
    for (longint slot = ring_edge_after(ring_fall_ps) - 1; slot <= ring_cycle + 1; slot++) begin
      if (slot >= 0) history_role[int'(slot % HISTORY)] = ROLE_RESET;
    end
    if (ring_taken >= 0) access_state[ring_taken] = ACCESS_LOST;
    ring_taken = -1;
    response_phase = 0;
    last_response_slot = -100;
  endfunction

  function automatic void ring_observe(longint s);
    bit out_valid;
    bit [31:0] out_data;
    longint slot;
    int index;
    int id;
    bit [31:0] header;
    longint after_response;
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    slot = s - 2;
    if (!ring_checking || slot < 0) return;
    index = int'(slot % HISTORY);
    case (history_role[index])
      ROLE_RESET, ROLE_TAKEN: begin
        if (out_valid) error($sformatf("ring: word %08h left the node where an idle word was due", out_data));
      end
      ROLE_PASS: begin
        if (response_phase != 0) begin
          error("ring: response frame split by a passing word");
          response_phase = 0;
        end
        if (!out_valid || out_data != history_word[index]) begin
          error($sformatf("ring: word %08h was not passed on unchanged (seen valid %0d data %08h)",
                          history_word[index], out_valid, out_data));
        end
      end
      // An access ends at the edge that drives the data word of its response, so a header that
      // arrives on that edge or later must be taken.
      ROLE_HEADER: begin
        id = history_access[index];
        after_response = slot - last_response_slot - 1;
        if (ring_taken < 0 && after_response >= 0 && after_response < 4) requests_after_response[after_response]++;
        if (out_valid && out_data == history_word[index]) begin
          history_role[(index + 1) % HISTORY] = ROLE_PASS;
          access_state[id] = ACCESS_BOUNCED;
          if (ring_taken < 0 && after_response >= 0) begin
            error($sformatf("ring: idle node passed on its own request for address %04h", access_address[id]));
          end
        end else if (!out_valid) begin
          history_role[(index + 1) % HISTORY] = ROLE_TAKEN;
          if (ring_taken >= 0) begin
            error($sformatf("ring: node took a request for %04h while an access was in progress", access_address[id]));
            access_state[ring_taken] = ACCESS_LOST;
          end else if (after_response < 0) begin
            error($sformatf("ring: node took a request for %04h that arrived %0d ring_clk cycles after the data word of the last response left, while that access was still in progress",
                            access_address[id], after_response));
          end
          ring_taken = id;
          taken_slot = slot;
          response_late = 1'b0;
          access_state[id] = ACCESS_TAKEN;
          if (access_write[id] && access_address[id] < 16'h08) cfg_begin(int'(access_address[id]), id);
        end else begin
          error($sformatf("ring: word %08h left in place of request header %08h", out_data, history_word[index]));
        end
      end
      ROLE_IDLE, ROLE_DATA: begin
        if (out_valid) begin
          if (ring_taken < 0) begin
            error($sformatf("ring: word %08h left the node with no access in progress", out_data));
          end else if (response_phase == 0) begin
            header = {access_write[ring_taken] ? 2'd3 : 2'd2, 6'd1, 8'd0, access_address[ring_taken]};
            if (out_data != header) begin
              error($sformatf("ring: response header %08h, expected %08h", out_data, header));
            end
            response_phase = 1;
          end else begin
            id = ring_taken;
            if (access_write[id] && out_data != access_data[id]) begin
              error($sformatf("ring: write acknowledgement for %04h carries %08h, expected %08h",
                              access_address[id], out_data, access_data[id]));
            end
            if (!access_write[id] && access_check[id] && out_data != access_expect[id]) begin
              error($sformatf("ring: read of %04h returned %08h, expected %08h",
                              access_address[id], out_data, access_expect[id]));
            end
            access_result[id] = out_data;
            access_state[id] = ACCESS_DONE;
            if (access_write[id] && access_address[id] < 16'h08) cfg_acknowledged(int'(access_address[id]), id);
            if (access_write[id]) register_written(access_address[id], access_data[id]);
            ring_accesses_done++;
            ring_taken = -1;
            response_phase = 0;
            last_response_slot = slot;
          end
        end else if (response_phase != 0) begin
          error("ring: response frame split by an idle word");
          response_phase = 0;
        end else if (ring_taken >= 0 && !response_late && history_role[int'((slot - 1) % HISTORY)] == ROLE_IDLE
                     && response_due(slot - 1)) begin
          error($sformatf("ring: no response for %04h in the first two idle words after the access had to complete",
                          access_address[ring_taken]));
          response_late = 1'b1;
        end
      end
      default: ;
    endcase
  endfunction

  // The access is taken at the latest with its data word, one ring_clk edge after its header, and
  // completes 10 cycles later. One that a core reset meets completes 10 cycles after the eighth
  // core_clk edge after the rise.
  function automatic bit response_due(longint first_idle);
    longint complete;
    longint after_reset;
    if (core_in_reset) return 1'b0;
    complete = taken_slot + 11;
    if (core_rise_ps > ring_edge(taken_slot)) begin
      after_reset = ring_edge_after(core_edge(core_edge_after(core_rise_ps) + 7)) + 9;
      if (after_reset > complete) complete = after_reset;
    end
    return first_idle >= complete;
  endfunction

  function automatic void ring_drive(longint s);
    int index;
    bit open;
    index = int'(s % HISTORY);
    open = !ring_in_reset && s >= ring_edge_after(ring_rise_ps) + 3;
    if (open && tx_head != tx_tail) begin
      ring_in_valid = tx_valid[tx_head % TX_SLOTS];
      ring_in_data = tx_data[tx_head % TX_SLOTS];
      history_role[index] = tx_role[tx_head % TX_SLOTS];
      history_word[index] = tx_data[tx_head % TX_SLOTS];
      history_access[index] = tx_access[tx_head % TX_SLOTS];
      tx_head++;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = draw(13);
      history_role[index] = open ? ROLE_IDLE : ROLE_RESET;
      history_word[index] = '0;
      history_access[index] = -1;
    end
  endfunction

  function automatic void ring_step();
    longint s;
    s = ring_cycle + 1;
    ring_observe(s);
    ring_drive(s);
  endfunction

  // One ring access, repeated while the node passes it back. done stays 0 when a ring reset lost it.
  task automatic ring_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                             input bit check, input bit [31:0] expect_data,
                             output bit [31:0] result, output bit done);
    int id;
    int waited;
    done = 1'b0;
    result = '0;
    for (int attempt = 0; attempt < 16; attempt++) begin
      id = new_access(write, address, data, check, expect_data);
      push_request(id);
      waited = 0;
      while (access_state[id] == ACCESS_QUEUED || access_state[id] == ACCESS_TAKEN) begin
        @(negedge ring_clk);
        waited++;
        if (waited > 500) give_up($sformatf("ring: no response to the %s of %04h", write ? "write" : "read", address));
      end
      if (access_state[id] == ACCESS_DONE) begin
        result = access_result[id];
        done = 1'b1;
        return;
      end
      if (access_state[id] == ACCESS_LOST) return;
      repeat (3) @(negedge ring_clk);
    end
    error($sformatf("ring: access to %04h passed back 16 times", address));
  endtask

  task automatic ring_read(input bit [15:0] address, input bit [31:0] expect_data, output bit [31:0] result);
    bit done;
    ring_access(1'b0, address, '0, 1'b1, expect_data, result, done);
    if (!done) error($sformatf("ring: read of %04h was lost", address));
  endtask

  task automatic ring_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] result;
    bit done;
    ring_access(1'b1, address, data, 1'b0, '0, result, done);
    if (!done) error($sformatf("ring: write of %04h was lost", address));
  endtask

  // ---------------------------------------------------------------------------
  // Waiting for traffic to settle

  function automatic bit lane_settled(int k);
    if (lane_sent[k] < lane_posted[k]) return 1'b0;
    for (int s = release_low[k]; s < lane_sent[k]; s++) begin
      if (!nt_lost[k][s] && nt_expect_release[k][s] && !nt_released[k][s]) return 1'b0;
    end
    for (int s = vector_next[k]; s < lane_sent[k]; s++) begin
      if (!nt_lost[k][s] && nt_expect_vector[k][s] && !nt_optional_vector[k][s] && !nt_vector_done[k][s]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit writes_settled();
    for (int p = 0; p < WRITE_PORTS; p++) begin
      if (port_next[p] < port_posted[p]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_settled(int lane, int limit);
    int waited;
    bit settled;
    waited = 0;
    forever begin
      settled = writes_settled();
      for (int k = 0; k < PORTS; k++) begin
        if ((lane < 0 || lane == k) && !lane_settled(k)) settled = 1'b0;
      end
      if (settled) return;
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        for (int k = 0; k < PORTS; k++) begin
          if ((lane < 0 || lane == k) && !lane_settled(k)) begin
            error($sformatf("port %0d: traffic did not settle (%0d of %0d notices sent, %0d unreleased, next vector %0d)",
                            k, lane_sent[k], lane_posted[k], outstanding[k], vector_next[k]));
          end
        end
        if (!writes_settled()) error("writes did not settle");
        give_up("traffic stalled");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset_fall();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_fall_ps = $time;
    core_loss_done = 1'b0;
  endtask

  task automatic core_reset_rise();
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_rise_ps = $time;
  endtask

  task automatic lane_reset_fall(int k, bit grace);
    rx_rst_n[k] = 1'b0;
    lane_in_reset[k] = 1'b1;
    lane_grace[k] = grace;
    lane_fall_ps[k] = $time;
  endtask

  task automatic lane_reset_rise(int k);
    rx_rst_n[k] = 1'b1;
    lane_in_reset[k] = 1'b0;
    lane_rise_ps[k] = $time;
  endtask

  task automatic ring_reset_fall();
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_fall_ps = $time;
    ring_lose_all();
  endtask

  task automatic ring_reset_rise();
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
    ring_rise_ps = $time;
  endtask

  // Initial reset schedule
  // Each reset rises away from its clock's edges, and in the order core, lanes, ring.
  function automatic void reset_schedule(output longint core_rise, output longint lane_rise [PORTS],
                                         output longint ring_rise, output longint last);
    longint t;
    t = core_edge(12) + longint'(0.3 * core_period);
    core_rise = t;
    for (int k = 0; k < PORTS; k++) begin
      if (lane_edge(k, 7 + k % 3) + longint'(0.35 * lane_period[k]) > t) t = lane_edge(k, 7 + k % 3) + longint'(0.35 * lane_period[k]);
      lane_rise[k] = t;
    end
    if (ring_edge(4) + longint'(0.4 * ring_period) > t) t = ring_edge(4) + longint'(0.4 * ring_period);
    ring_rise = t;
    last = ring_edge(ring_edge_after(ring_rise) + 3);
    for (int k = 0; k < PORTS; k++) begin
      if (lane_edge(k, lane_edge_after(k, lane_rise[k]) + 3) > last) last = lane_edge(k, lane_edge_after(k, lane_rise[k]) + 3);
    end
  endfunction

  task automatic reset_all();
    longint core_rise;
    longint lane_rise [PORTS];
    longint ring_rise;
    longint last;
    core_reset_fall();
    ring_reset_fall();
    for (int k = 0; k < PORTS; k++) lane_reset_fall(k, 1'b0);
    reset_schedule(core_rise, lane_rise, ring_rise, last);

    wait_until(core_rise);
    core_reset_rise();
    for (int k = 0; k < PORTS; k++) begin
      wait_until(lane_rise[k]);
      lane_reset_rise(k);
    end
    wait_until(ring_rise);
    ring_reset_rise();

    wait_until(last);
    @(negedge core_clk);
    checking = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Script runs

  task automatic load_script(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < SCRIPT_LINES; i++) script[i] = '0;
    $readmemh(path, script);
    if (script[0] === '0 || ^script[0] === 1'bx) error($sformatf("script %s is missing or empty", path));
  endtask

  task automatic run_script(string name);
    logic [511:0] line;
    int op;
    int unit;
    bit [15:0] flags;
    bit [31:0] argument;
    bit [63:0] word;
    int s;
    bit [31:0] result;
    bit done;
    load_script(name);
    for (int i = 0; i < SCRIPT_LINES; i++) begin
      line = script[i];
      op = int'(line[511:504]);
      unit = int'(line[503:496]);
      flags = line[495:480];
      argument = line[479:448];
      word = line[447:384];
      if (op == STEP_END) break;
      case (op)
        STEP_WRITE: begin
          if (flags[0] && $signed(argument[31:16]) > 0) begin
            s = port_posted[unit];
            wt_handle[unit][s] = argument[11:0];
            wt_context[unit][s] = line[119:0];
            wt_race[unit][s] = 1'b1;
            wt_offset[unit][s] = int'($signed(argument[31:16]));
            wt_after_release[unit][s] = 1'b0;
            wt_edge_ps[unit][s] = 0;
            wt_presented_ps[unit][s] = 0;
            port_posted[unit]++;
          end else begin
            s = post_write(unit, argument[11:0], line[119:0]);
            wt_race[unit][s] = flags[0];
            wt_offset[unit][s] = int'($signed(argument[31:16]));
            wt_after_release[unit][s] = flags[2];
          end
        end
        STEP_NOTICE: begin
          s = post_notice(unit, word, flags[0], flags[1]);
          nt_computed[unit][s] = 1'b0;
          nt_expect_vector[unit][s] = flags[2];
          nt_has_other[unit][s] = flags[3];
          nt_anchor[unit][s] = flags[4];
          nt_expect_release[unit][s] = flags[5];
          nt_gap[unit][s] = int'(argument);
          nt_vector[unit][s] = line[319:160];
          nt_other[unit][s] = line[159:0];
        end
        STEP_WAIT: wait_settled(unit == 8'hFF ? -1 : unit, 6000);
        STEP_IDLE: core_cycles(int'(argument));
        STEP_READY: ready_mode[unit] = argument[0] ? READY_HIGH : READY_LOW;
        STEP_RING: begin
          ring_access(unit[0], argument[15:0], word[31:0], !unit[0], line[31:0], result, done);
          if (!done) error($sformatf("ring: scripted access to %04h was lost", argument[15:0]));
        end
        STEP_RING_PAIR: ring_pair(argument[15:0], word[63:32], argument[31:16], word[31:0]);
        STEP_RING_RAW: begin
          push_word(flags[0], word[63:32], flags[0] ? ROLE_PASS : ROLE_IDLE, -1);
          if (unit == 2) push_word(flags[1], word[31:0], flags[1] ? ROLE_PASS : ROLE_IDLE, -1);
          if (!flags[2]) push_word(1'b0, draw(13), ROLE_IDLE, -1);
        end
        STEP_OVERFLOW: overflow(unit);
        STEP_PHASE: phase = int'(argument);
        STEP_FLOOD: begin
          for (int p = 0; p < WRITE_PORTS; p++) flood_left[p] = int'(argument);
          while (flood_left[0] + flood_left[1] + flood_left[2] + flood_left[3] > 0) @(negedge core_clk);
        end
        default: error($sformatf("script %s line %0d: unknown step %0d", name, i + 2, op));
      endcase
    end
  endtask

  // Two write request frames back to back. The node takes the first and passes the second back.
  task automatic ring_pair(bit [15:0] first_address, bit [31:0] first_data, bit [15:0] second_address, bit [31:0] second_data);
    int first;
    int second;
    int waited;
    bit [31:0] result;
    bit done;
    first = new_access(1'b1, first_address, first_data, 1'b0, '0);
    second = new_access(1'b1, second_address, second_data, 1'b0, '0);
    push_request(first);
    push_request(second);
    waited = 0;
    while ((access_state[first] != ACCESS_DONE || access_state[second] == ACCESS_QUEUED) && waited < 500) begin
      @(negedge ring_clk);
      waited++;
    end
    if (access_state[first] != ACCESS_DONE) error($sformatf("ring: first of two back-to-back writes (%04h) not acknowledged", first_address));
    if (access_state[second] != ACCESS_BOUNCED) error($sformatf("ring: second of two back-to-back writes (%04h) was not passed back", second_address));
    ring_access(1'b1, second_address, second_data, 1'b0, '0, result, done);
    if (!done) error($sformatf("ring: repeated write of %04h was lost", second_address));
  endtask

  // A read follows another after a gap of idle words. The gap grows by one word in each trial,
  // which moves the second read from before the first one's response to well after it.
  task automatic requests_behind_response();
    int first;
    int second;
    int waited;
    phase++;
    for (int gap = 0; gap < 14; gap++) begin
      first = new_access(1'b0, PORT_CFG + gap % PORTS, '0, 1'b1, model_cfg[gap % PORTS]);
      second = new_access(1'b0, PORT_CFG + (gap + 1) % PORTS, '0, 1'b1, model_cfg[(gap + 1) % PORTS]);
      push_request(first);
      for (int i = 0; i < gap; i++) push_word(1'b0, draw(13), ROLE_IDLE, -1);
      push_request(second);
      waited = 0;
      while (access_state[first] != ACCESS_DONE || access_state[second] == ACCESS_QUEUED || access_state[second] == ACCESS_TAKEN) begin
        @(negedge ring_clk);
        waited++;
        if (waited > 200) give_up("ring: two reads with a gap between them were not answered");
      end
      repeat (4) @(negedge ring_clk);
    end
    $display("requests that arrived 0, 1, 2 and 3 ring_clk cycles after the data word of a response left: %0d, %0d, %0d and %0d",
             requests_after_response[0], requests_after_response[1], requests_after_response[2], requests_after_response[3]);
    for (int i = 0; i < 4; i++) begin
      if (requests_after_response[i] == 0) error($sformatf("no request arrived %0d ring_clk cycles after the data word of a response left", i));
    end
  endtask

  // With the lane's header vectors held, wait until its credit is spent and the port is quiet, then break the credit rule once.
  task automatic overflow(int k);
    int waited;
    waited = 0;
    while (!(outstanding[k] >= CREDIT && core_cycle - last_release_cycle[k] > 200)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 6000) give_up($sformatf("port %0d: the FIFO never filled (%0d unreleased)", k, outstanding[k]));
    end
    force_next[k] = 1'b1;
    while (force_next[k]) @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Register checks for the procedural runs

  function automatic bit [31:0] model_register(bit [15:0] address);
    if (address < 16'h08) return model_cfg[address];
    if (address >= INJECT && address < INJECT + 4) return model_inject[address - INJECT];
    if (address >= CNT_FOREIGN && address < CNT_FOREIGN + 4) return saturate(model_foreign[address - CNT_FOREIGN]);
    if (address >= CNT_FRAMING && address < CNT_FRAMING + 8) return saturate(model_framing[address - CNT_FRAMING]);
    if (address >= CNT_LONE && address < CNT_LONE + 8) return saturate(model_lone[address - CNT_LONE]);
    if (address >= CNT_OVERFLOW && address < CNT_OVERFLOW + 8) return saturate(model_overflow[address - CNT_OVERFLOW]);
    if (address == STICKY_OVERFLOW) return {24'h0, model_sticky};
    return '0;
  endfunction

  function automatic bit [31:0] saturate(int count);
    return count > 65535 ? 32'd65535 : count;
  endfunction

  // A counter write clears the modelled count at the acknowledgement. This is exact only while no
  // event of that counter is in flight, as in every run that writes one.
  function automatic void register_written(bit [15:0] address, bit [31:0] data);
    if (address >= INJECT && address < INJECT + 4) model_inject[address - INJECT] = {16'h0, data[15:0]};
    if (address >= CNT_FOREIGN && address < CNT_FOREIGN + 4) model_foreign[address - CNT_FOREIGN] = 0;
    if (address >= CNT_FRAMING && address < CNT_FRAMING + 8) begin
      model_framing[address - CNT_FRAMING] = 0;
      model_framing_sent[address - CNT_FRAMING] = 0;
    end
    if (address >= CNT_LONE && address < CNT_LONE + 8) model_lone[address - CNT_LONE] = 0;
    if (address >= CNT_OVERFLOW && address < CNT_OVERFLOW + 8) model_overflow[address - CNT_OVERFLOW] = 0;
  endfunction

  // A framing error still in its lane's FIFO may or may not be counted yet.
  task automatic check_registers();
    bit [31:0] result;
    bit done;
    int k;
    for (int address = 0; address <= 16'h40; address++) begin
      if (address >= CNT_FRAMING && address < CNT_FRAMING + 8) begin
        k = address - CNT_FRAMING;
        ring_access(1'b0, address[15:0], '0, 1'b0, '0, result, done);
        if (!done) error($sformatf("ring: read of %04h was lost", address));
        if (result < saturate(model_framing[k]) || result > saturate(model_framing_sent[k])) begin
          error($sformatf("ring: CNT_FRAMING %0d reads %0d, expected %0d to %0d", k, result, model_framing[k], model_framing_sent[k]));
        end
      end else begin
        ring_read(address[15:0], model_register(address[15:0]), result);
      end
    end
  endtask

  task automatic set_maps();
    bit [31:0] cfg;
    for (int k = 0; k < PORTS; k++) begin
      cfg = {15'h0, 1'b1, 1'b0, draw(14)[14:0]};
      ring_write(PORT_CFG + k, cfg);
    end
  endtask

  // Reads of fresh handles on lane k, each written first
  function automatic void post_reads(int k, int count);
    int h;
    for (int i = 0; i < count; i++) begin
      h = take_free(i % WRITE_PORTS);
      handle_state[h] = PARKED;
      void'(post_write(i % WRITE_PORTS, h[11:0], random_context()));
      void'(post_notice(k, {draw(14), draw(14)[19:0], h[11:0]}, 1'b1, 1'b1));
    end
  endfunction

  // A port disabled while header vectors wait in it with hv_ready low. The notices behind them
  // must still be read and released while hv_ready stays low. Of the six vectors that were due
  // before the change, the first four may leave with the earlier setting once hv_ready returns.
  task automatic disable_held_port(int k);
    bit [31:0] cfg;
    int first;
    int sent;
    int waited;
    cfg = {15'h0, 1'b1, 1'b0, draw(14)[14:0]};
    ring_write(PORT_CFG + k, cfg);
    ready_mode[k] = READY_LOW;
    first = lane_posted[k];
    post_reads(k, 6);
    waited = 0;
    while (!nt_released[k][first + 5]) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) give_up($sformatf("port %0d: notices before the disable were not released", k));
    end
    core_cycles(20);
    for (int s = first; s < first + 6; s++) begin
      if (s < first + 4) nt_optional_vector[k][s] = 1'b1;
      else nt_expect_vector[k][s] = 1'b0;
    end
    ring_write(PORT_CFG + k, cfg & ~32'h0001_0000);
    post_reads(k, 24);
    wait_settled(k, 3000);

    // hv_ready back, then the port enabled again
    ready_mode[k] = READY_HIGH;
    core_cycles(20);
    sent = 0;
    for (int s = first; s < first + 4; s++) begin
      if (nt_vector_done[k][s]) sent++;
      else nt_expect_vector[k][s] = 1'b0;
      nt_optional_vector[k][s] = 1'b0;
    end
    $display("port %0d: %0d header vectors packed before the disable left after it", k, sent);
    ring_write(PORT_CFG + k, cfg);
    post_reads(k, 4);
    wait_settled(k, 2000);
  endtask

  // ---------------------------------------------------------------------------
  // Procedural runs

  function automatic void traffic(bit lanes, bit ports);
    for (int k = 0; k < PORTS; k++) bulk_lane[k] = lanes;
    for (int p = 0; p < WRITE_PORTS; p++) bulk_port[p] = ports;
  endfunction

  task automatic drain();
    traffic(1'b0, 1'b0);
    for (int k = 0; k < PORTS; k++) ready_mode[k] = READY_HIGH;
    wait_settled(-1, 6000);
  endtask

  // The window of each port opens 64 cycles after its lane first waited for credit, so that the
  // block and not the lane sets the rate. Each end of the window is the vector that left earliest
  // against a two-cycle grid among the first or the last 50 vectors of the window, so that a word
  // returned out of order near an end is not counted as lost throughput while a lost slot is.
  function automatic real port_figure(int k, output int first, output int last);
    longint open_cycle;
    longint lateness;
    longint best;
    int start;
    int stop;
    open_cycle = saturated_cycle[k] >= 0 ? saturated_cycle[k] + 64 : 1200 + cycle_offset;
    start = 0;
    while (start < vector_count[k] && vector_cycle[k][start] < open_cycle) start++;
    stop = start + window - 1;
    if (stop >= vector_count[k]) begin
      first = -1;
      last = -1;
      return 99.0;
    end
    first = start;
    best = vector_cycle[k][start] - 2 * start;
    for (int i = start; i < start + 50; i++) begin
      lateness = vector_cycle[k][i] - 2 * i;
      if (lateness < best) begin
        best = lateness;
        first = i;
      end
    end
    last = stop;
    best = vector_cycle[k][stop] - 2 * stop;
    for (int i = stop; i > stop - 50; i--) begin
      lateness = vector_cycle[k][i] - 2 * i;
      if (lateness < best) begin
        best = lateness;
        last = i;
      end
    end
    return real'(vector_cycle[k][last] - vector_cycle[k][first]) / real'(last - first);
  endfunction

  function automatic bit windows_complete();
    int first;
    int last;
    for (int k = 0; k < PORTS; k++) begin
      if (port_figure(k, first, last) > 90.0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic throughput(string figure_name);
    real worst;
    real figure;
    int first;
    int last;
    int waited;
    bit [31:0] result;
    in_order = figure_name == "cycles_per_vector";
    independent = figure_name == "cycles_per_vector_independent";
    balanced = 1'b1;
    notice_rate = 1.0;
    write_rate = 1.0;

    // Independent handles fill their written lists in the 64 cycles before the lanes start, so
    // that the write ports also write unread handles again.
    written_limit = independent ? 64 : 96;
    for (int p = 0; p < WRITE_PORTS; p++) in_order_base[p] = port_posted[p];
    for (int k = 0; k < PORTS; k++) ready_mode[k] = READY_HIGH;

    // Writes run ahead of the lanes.
    traffic(1'b0, 1'b1);
    core_cycles(64);
    for (int k = 0; k < PORTS; k++) bulk_lane[k] = 1'b1;
    waited = 0;
    while (!windows_complete() && waited < 6000 + 4 * window) begin
      core_cycles(100);
      waited += 100;
    end
    drain();

    worst = 0.0;
    for (int k = 0; k < PORTS; k++) begin
      figure = port_figure(k, first, last);
      $display("port %0d: %0.4f cycles per vector over vectors %0d to %0d, lane first waited for credit at cycle %0d, waited for writes %0d times",
               k, figure, first, last, saturated_cycle[k], starved[k]);
      if (figure > worst) worst = figure;
    end
    $display("FIGURE %s %0.4f", figure_name, worst);
    if (worst > 2.0) error($sformatf("%s is %0.4f, above the goal of 2.0", figure_name, worst));
    check_registers();
  endtask

  // Independent handles after random handles
  // The second measurement repeats +test=independent_handles from the cycle at which that run starts
  // its traffic. It is moved by a whole number of core cycles that keeps the core_clk edges of the
  // measurement the same distance apart, and the idle lanes take that run's phases, which
  // stretches one rx_clk low phase by less than a lane cycle. The block is not reset, so its bank
  // arbiters start where the first measurement left them.
  function automatic longint standalone_start(int base);
    longint saved [PORTS];
    longint core_rise;
    longint lane_rise [PORTS];
    longint ring_rise;
    longint last;
    longint n;
    saved = lane_start;
    for (int k = 0; k < PORTS; k++) lane_start[k] = lane_phase(k, base, lane_period[k]);
    reset_schedule(core_rise, lane_rise, ring_rise, last);
    lane_start = saved;
    n = core_edge_after(last) - 1;
    if (core_fall(n) <= last) n++;
    return n;
  endfunction

  function automatic bit edges_match(longint first, longint start, longint span);
    for (longint j = 1; j < span; j++) begin
      if (core_edge(start + j) - core_edge(first + j) != core_edge(start) - core_edge(first)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Tables as a fresh run has them
  function automatic void restart_tables();
    for (int k = 0; k < PORTS; k++) begin
      lane_posted[k] = 0;
      lane_sent[k] = 0;
      lane_gap_serial[k] = -1;
      lane_gap_left[k] = 0;
      release_low[k] = 0;
      vector_next[k] = 0;
      outstanding[k] = 0;
      bulk_count[k] = 0;
      starved[k] = 0;
      vector_count[k] = 0;
      saturated_cycle[k] = -1;
    end
    for (int p = 0; p < WRITE_PORTS; p++) begin
      port_posted[p] = 0;
      port_next[p] = 0;
    end
    clear_handles();
  endfunction

  task automatic restart_independent(int base);
    longint first;
    longint start;
    longint shift;
    longint period;
    longint skipped;
    longint span;
    bit matched;

    // Start cycle, with the edges repeated over the measurement and its drain
    first = standalone_start(base);
    span = 12064 + 4 * window;
    start = core_cycle + 16;
    while (!edges_match(first, start, span) && start < core_cycle + 10016) start++;
    matched = edges_match(first, start, span);
    shift = core_edge(start) - core_edge(first);
    cycle_offset = start - first;

    // Lane phases
    for (int k = 0; k < PORTS; k++) begin
      period = longint'(lane_period[k]);
      lane_start[k] += ((lane_phase(k, base, lane_period[k]) + shift - lane_start[k]) % period + period) % period;
    end
    restart_tables();
    wait_until(core_edge(start));
    @(negedge core_clk);

    // Streams as the standalone run has them when its traffic starts. Every core_step draws five
    // words for each write port, in reset too.
    seed_streams(base);
    skipped = first + core_steps - core_cycle;
    for (int p = 0; p < WRITE_PORTS; p++) begin
      for (longint i = 0; i < 5 * skipped; i++) void'(draw(8 + p));
    end
    if (!matched) $display("the core_clk edges of the standalone run cannot be repeated at this period");
    $display("independent handles, seed %0d, from cycle %0d, %0d cycles after the standalone run", base, start, cycle_offset);
  endtask

  task automatic backpressure();
    in_order = 1'b0;
    balanced = 1'b0;
    notice_rate = 0.4 + 0.5 * real'(draw(14) % 100) / 100.0;
    write_rate = 0.8;
    framing_rate = 0.03;
    lone_rate = 0.03;
    written_limit = 64;
    set_maps();
    for (int k = 0; k < PORTS; k++) begin
      ready_mode[k] = READY_RANDOM;
      ready_duty[k] = 0.25 + 0.7 * real'(draw(14) % 100) / 100.0;
    end
    traffic(1'b0, 1'b1);
    core_cycles(40);
    traffic(1'b1, 1'b1);

    // Every port takes each pattern at least twice, in its own order
    for (int round = 0; round < 10; round++) begin
      core_cycles(300);
      for (int k = 0; k < PORTS; k++) begin
        ready_duty[k] = 0.1 + 0.9 * real'(draw(14) % 100) / 100.0;
        case ((round + k) % 5)
          0: ready_mode[k] = READY_RANDOM;
          1, 3: ready_mode[k] = READY_BURST;
          2: ready_mode[k] = READY_TOGGLE;
          default: ready_mode[k] = draw(14) % 3;
        endcase
      end
    end
    drain();

    // The run must have emptied the waiting slots at full rate on every port.
    for (int k = 0; k < PORTS; k++) begin
      $display("port %0d: %0d times three or more waiting vectors left back to back, %0d vectors under a toggling hv_ready",
               k, bursts[k], toggled[k]);
      if (bursts[k] == 0) error($sformatf("port %0d never sent three waiting vectors on consecutive cycles", k));
      if (toggled[k] == 0) error($sformatf("port %0d sent no vector under a toggling hv_ready", k));
    end
    hot_bank();
    core_cycles(30);
    check_registers();
  endtask

  // Hot bank
  // Six lanes read one bank at full rate, three times what it can serve, and a seventh lane reads
  // it now and then. The rare port has its credits free and is critical, and round-robin lets each
  // hot port in at most once ahead of it, so a lone hot read may be released at most HOT_LANES
  // cycles later than the lone reads of a quiet bank around it. Each later hot read is followed at
  // once by a quiet read. When the hot read loses with the quiet read queued, it sits out a cycle
  // and the quiet read takes the grant, so the quiet read may be released at most two cycles
  // later than a lone one (the lost cycle, and the hot word ahead in the return register). The
  // hot read can then lose a second round, since its sit-out may fall where it would have won,
  // and may be released at most 2 * HOT_LANES + 2 cycles later (the sit-out, and the quiet word
  // ahead). In every other group two quiet reads go at once ahead of the hot read, so that it
  // enters the queue while the port is being granted. Every bank takes a turn, each port is the
  // rare port on two banks, and the seed moves them.
  localparam int HOT_LANES = 6;
  localparam int HOT_PAIRS = 4;
  localparam int HOT_HANDLES = 20;
  localparam int RARE_GAP = 12;
  localparam int RARE_READS = 3 + 4 * HOT_PAIRS;

  // Rare reads
  localparam int READ_LONE_QUIET = 0;
  localparam int READ_LONE_HOT = 1;
  localparam int READ_HOT_PAIRED = 2;
  localparam int READ_QUIET_BEHIND = 3;
  localparam int READ_QUIET_AHEAD = 4;

  int         hot_lane [HOT_LANES];
  int         hot_next [HOT_LANES];
  int         hot_bank_now;
  int         rare_lane [16];
  int         rare_first [16];
  int         rare_count [16];
  int         rare_role [16][RARE_READS];
  longint     hot_gap_longest;

  function automatic bit [11:0] bank_handle(int bank, int address);
    return {2'(bank / 4), 8'(address), 2'(bank % 4)};
  endfunction

  function automatic void add_rare_read(int bank, int role);
    rare_role[bank][rare_count[bank]] = role;
    rare_count[bank]++;
  endfunction

  function automatic int release_delay(int k, int s);
    return int'(nt_release_cycle[k][s] - core_edge_after(nt_sent_ps[k][s]));
  endfunction

  // Two notices wait in each hot lane, which reads its own handles of the hot bank.
  function automatic void feed_hot_lanes();
    int k;
    bit [11:0] h;
    for (int lane = 0; lane < HOT_LANES; lane++) begin
      k = hot_lane[lane];
      while (lane_posted[k] - lane_sent[k] < 2) begin
        h = bank_handle(hot_bank_now, HOT_HANDLES * lane + hot_next[lane] % HOT_HANDLES);
        void'(post_notice(k, {draw(14), draw(14)[19:0], h}, 1'b1, 1'b1));
        hot_next[lane]++;
      end
    end
  endfunction

  // The bank counts as loaded once every unreleased read of the hot lanes is of that bank and they
  // hold all but one lane's worth of credit between them.
  function automatic bit hot_bank_loaded();
    int k;
    int held;
    held = 0;
    for (int lane = 0; lane < HOT_LANES; lane++) begin
      k = hot_lane[lane];
      if (release_low[k] >= lane_sent[k]) return 1'b0;
      if ({nt_notice[k][release_low[k]][11:10], nt_notice[k][release_low[k]][1:0]} != hot_bank_now) return 1'b0;
      held += outstanding[k];
    end
    return held >= (HOT_LANES - 1) * CREDIT;
  endfunction

  // A hot port that is passed over gets its return credits back within a few cycles, is then
  // critical and wins the bank within HOT_LANES grants, so its releases never stop for long. The
  // limit of 64 cycles leaves room for its own return buffer and still catches a port that is
  // passed over again and again.
  localparam int HOT_STARVED = 64;

  task automatic check_hot_lanes();
    int k;
    longint since;
    for (int lane = 0; lane < HOT_LANES; lane++) begin
      k = hot_lane[lane];
      if (release_low[k] < lane_sent[k]) begin
        since = core_edge_after(nt_sent_ps[k][release_low[k]]);
        if (last_release_cycle[k] > since) since = last_release_cycle[k];
        if (core_cycle - since > hot_gap_longest) hot_gap_longest = core_cycle - since;
        if (core_cycle - since > HOT_STARVED) begin
          give_up($sformatf("port %0d: no read released for %0d cycles while it waited at hot bank %0d", k, HOT_STARVED, hot_bank_now));
        end
      end
    end
  endtask

  // Release delay of read s beyond the later of two lone quiet reads, checked against a limit
  function automatic int hot_excess(int k, int s, int earlier, int later, int limit, string what);
    int reference;
    int excess;
    reference = release_delay(k, earlier);
    if (release_delay(k, later) > reference) reference = release_delay(k, later);
    excess = release_delay(k, s) - reference;
    if (excess > limit) begin
      error($sformatf("port %0d: %s (handle %03h) released %0d cycles after its notice, %0d more than a lone quiet read",
                      k, what, nt_notice[k][s][11:0], release_delay(k, s), excess));
    end
    return excess;
  endfunction

  task automatic hot_bank();
    int rare;
    int quiet;
    int last;
    int seen;
    int loaded;
    int waited;
    int first;
    int excess;
    int lone_longest;
    int paired_longest;
    int queued_longest;
    int hot_count;
    int gap;
    int lone_before;
    int lone_after;
    bit [11:0] h;
    traffic(1'b0, 1'b0);
    for (int k = 0; k < PORTS; k++) ready_mode[k] = READY_HIGH;

    // Contexts, written once
    for (int bank = 0; bank < 16; bank++) begin
      for (int address = 0; address < 256; address++) begin
        if (address < HOT_LANES * HOT_HANDLES + 1 + HOT_PAIRS || (address >= 128 && address < 128 + RARE_READS)) begin
          h = bank_handle(bank, address);
          handle_state[h] = PARKED;
          void'(post_write(bank / 4, h, random_context()));
        end
      end
    end
    waited = 0;
    while (!writes_settled()) begin
      @(negedge core_clk);
      waited++;
      if (waited > 1000) give_up("hot bank: the writes were not presented");
    end
    core_cycles(10);

    loaded = 0;
    hot_gap_longest = 0;
    for (int bank = 0; bank < 16; bank++) begin
      hot_bank_now = bank;
      rare = (bank + seed) % PORTS;
      rare_lane[bank] = rare;
      for (int lane = 0; lane < HOT_LANES; lane++) hot_lane[lane] = (rare + 1 + lane + (lane >= 3)) % PORTS;

      // Hot lanes on this bank, and the rare lane empty
      waited = 0;
      while (!hot_bank_loaded() || outstanding[rare] > 0) begin
        feed_hot_lanes();
        check_hot_lanes();
        @(negedge core_clk);
        waited++;
        if (waited > 1000) give_up($sformatf("hot bank: the hot lanes did not load bank %0d", bank));
      end

      // Rare reads: lone quiet, lone hot, lone quiet, then HOT_PAIRS groups of a hot read with a quiet
      // one at once behind it and a lone quiet read, the odd groups with two quiet reads at once
      // ahead of the hot one
      quiet = (bank + 8) % 16;
      rare_first[bank] = lane_posted[rare];
      rare_count[bank] = 0;
      hot_count = 0;
      for (int group = -1; group < HOT_PAIRS; group++) begin
        if (group < 0) begin
          add_rare_read(bank, READ_LONE_QUIET);
          add_rare_read(bank, READ_LONE_HOT);
        end else begin
          if (group % 2 == 1) begin
            add_rare_read(bank, READ_QUIET_AHEAD);
            add_rare_read(bank, READ_QUIET_AHEAD);
          end
          add_rare_read(bank, READ_HOT_PAIRED);
          add_rare_read(bank, READ_QUIET_BEHIND);
        end
        add_rare_read(bank, READ_LONE_QUIET);
      end
      for (int i = 0; i < rare_count[bank]; i++) begin
        if (rare_role[bank][i] == READ_LONE_HOT || rare_role[bank][i] == READ_HOT_PAIRED) begin
          h = bank_handle(bank, HOT_LANES * HOT_HANDLES + hot_count);
          hot_count++;
        end else begin
          h = bank_handle(quiet, 128 + i);
        end
        gap = RARE_GAP + below(14, 3);
        if (i > 0 && rare_role[bank][i - 1] inside {READ_QUIET_AHEAD, READ_HOT_PAIRED}) gap = 0;
        nt_gap[rare][post_notice(rare, {draw(14), draw(14)[19:0], h}, 1'b1, 1'b1)] = gap;
      end
      last = rare_first[bank] + rare_count[bank] - 1;
      seen = rare_first[bank];
      waited = 0;
      while (!nt_released[rare][last]) begin
        feed_hot_lanes();
        check_hot_lanes();
        if (lane_sent[rare] > seen) begin
          if (rare_role[bank][seen - rare_first[bank]] inside {READ_LONE_HOT, READ_HOT_PAIRED} && hot_bank_loaded()) loaded++;
          seen++;
        end
        @(negedge core_clk);
        waited++;
        if (waited > 4 * (RARE_GAP + 3) * (3 + 2 * HOT_PAIRS)) give_up($sformatf("port %0d: reads of hot bank %0d not released after %0d cycles", rare, bank, waited));
      end
    end
    wait_settled(-1, 6000);

    lone_longest = -100;
    paired_longest = -100;
    queued_longest = -100;
    for (int bank = 0; bank < 16; bank++) begin
      rare = rare_lane[bank];
      first = rare_first[bank];
      lone_before = 0;
      for (int i = 0; i < rare_count[bank]; i++) begin
        if (rare_role[bank][i] == READ_LONE_QUIET) begin
          lone_before = i;
          continue;
        end
        lone_after = i + 1;
        while (rare_role[bank][lone_after] != READ_LONE_QUIET) lone_after++;
        case (rare_role[bank][i])
          READ_LONE_HOT: begin
            excess = hot_excess(rare, first + i, first + lone_before, first + lone_after, HOT_LANES, "lone hot read");
            if (excess > lone_longest) lone_longest = excess;
          end
          READ_HOT_PAIRED: begin
            excess = hot_excess(rare, first + i, first + lone_before, first + lone_after, 2 * HOT_LANES + 2, "hot read followed by a quiet one");
            if (excess > paired_longest) paired_longest = excess;
          end
          READ_QUIET_BEHIND: begin
            excess = hot_excess(rare, first + i, first + lone_before, first + lone_after, 2, "quiet read behind a hot one");
            if (excess > queued_longest) queued_longest = excess;
          end
          default: ;
        endcase
      end
    end
    $display("hot bank: released later than lone quiet reads by at most %0d cycles (lone hot reads), %0d (hot reads followed by a quiet one), %0d (quiet reads behind them)",
             lone_longest, paired_longest, queued_longest);
    $display("hot bank: %0d of %0d hot reads sent with the bank loaded, hot ports waited at most %0d cycles between releases",
             loaded, 16 * (1 + HOT_PAIRS), hot_gap_longest);
    if (loaded < 12 * (1 + HOT_PAIRS)) error("hot bank: the hot lanes did not keep their bank loaded, so the wait is unchecked");
  endtask

  // Oldest read held for its bank
  // Reads A and B of bank 1, C of bank 6 and D of bank 11 fill a port's queue while runs of writes
  // hold their banks, and twelve reads of the quiet banks 12 to 15 wait behind them. The run on
  // bank 1 ends first. A, B and the quiet reads are then granted two in every three cycles, faster
  // than the return channel sends words, so within about ten cycles the port holds three or more
  // words and is not critical, and C, now the oldest, has been overtaken by more than two younger
  // grants. The run on bank 11 ends one cycle before the run on bank 6, so D is eligible in the
  // last cycle in which C waits, and C's bank is free in the next. The port must then nominate
  // nothing (Allocation, rule 5) and C in the cycle after (rule 1), so C is released before D.
  // The trials move the end of the bank 6 run over six cycles, while quiet reads still wait.
  localparam int HELD_QUIET = 12;
  localparam int HELD_TRIALS = 6;
  localparam int HELD_FIRST = 50;
  localparam int HELD_LATER = 14;

  // Writes to bank on consecutive edges, to handles that are never read
  function automatic void write_run(int bank, longint first_edge, int count);
    int s;
    bit [11:0] h;
    for (int i = 0; i < count; i++) begin
      h = bank_handle(bank, 248 + i % 8);
      handle_state[h] = PARKED;
      s = post_write(bank / 4, h, random_context());
      wt_edge_ps[bank / 4][s] = core_edge(first_edge + i);
    end
  endfunction

  task automatic held_oldest();
    int first;
    int bank;
    int waited;
    int quiet_before;
    int quiet_after;
    longint start;
    longint released_c;
    longint released_d;
    bit [11:0] h;
    bit [11:0] read_handle [4 + HELD_QUIET];
    int fewest_before;
    int fewest_after;
    fewest_before = HELD_QUIET;
    fewest_after = HELD_QUIET;
    for (int k = 0; k < PORTS; k++) begin
      for (int trial = 0; trial < HELD_TRIALS; trial++) begin
        // Contexts
        for (int i = 0; i < 4 + HELD_QUIET; i++) begin
          case (i)
            0, 1: bank = 1;
            2: bank = 6;
            3: bank = 11;
            default: bank = 12 + i % 4;
          endcase
          h = bank_handle(bank, 160 + i);
          read_handle[i] = h;
          handle_state[h] = PARKED;
          void'(post_write(bank / 4, h, random_context()));
        end
        waited = 0;
        while (!writes_settled()) begin
          @(negedge core_clk);
          waited++;
          if (waited > 200) give_up("held read: the contexts were not written");
        end

        // Write runs, then the reads
        start = core_cycle + 3;
        write_run(1, start, HELD_FIRST);
        write_run(6, start, HELD_FIRST + HELD_LATER + trial);
        write_run(11, start, HELD_FIRST + HELD_LATER + trial - 1);
        core_cycles(4);
        first = lane_posted[k];
        for (int i = 0; i < 4 + HELD_QUIET; i++) begin
          void'(post_notice(k, {draw(14), draw(14)[19:0], read_handle[i]}, 1'b1, 1'b1));
        end
        wait_settled(k, 2000);

        released_c = nt_release_cycle[k][first + 2];
        released_d = nt_release_cycle[k][first + 3];
        quiet_before = 0;
        quiet_after = 0;
        for (int i = 4; i < 4 + HELD_QUIET; i++) begin
          if (nt_release_cycle[k][first + i] < released_c) quiet_before++;
          if (nt_release_cycle[k][first + i] > released_d) quiet_after++;
        end
        if (quiet_before < fewest_before) fewest_before = quiet_before;
        if (quiet_after < fewest_after) fewest_after = quiet_after;
        if (quiet_before < 2 || quiet_after == 0) begin
          error($sformatf("port %0d: held read trial %0d left %0d quiet reads before C and %0d after D, so the hold is unchecked",
                          k, trial, quiet_before, quiet_after));
        end
        if (released_d < released_c) begin
          error($sformatf("port %0d: read D (handle %03h) released %0d cycles before the oldest read C (handle %03h), which waited for a bank free in the next cycle",
                          k, read_handle[3], released_c - released_d, read_handle[2]));
        end
      end
    end
    $display("held read: %0d trials on each port, at least %0d quiet reads released before C and %0d after D",
             HELD_TRIALS, fewest_before, fewest_after);
  endtask

  // Handles for placed notices are written by the bench itself, away from the generated traffic.
  task automatic place_handles(int count);
    for (int i = 0; i < count; i++) begin
      placed[i] = take_free(i % WRITE_PORTS);
      handle_state[placed[i]] = PARKED;
      void'(post_write(i % WRITE_PORTS, placed[i][11:0], random_context()));
    end
  endtask

  function automatic int place_notice(int k, int h, longint at_ps);
    int s;
    s = post_notice(k, {draw(14), draw(14)[19:0], h[11:0]}, 1'b1, 1'b1);
    nt_at_ps[k][s] = at_ps;
    return s;
  endfunction

  function automatic bit ports_full();
    for (int k = 0; k < PORTS; k++) begin
      if (outstanding[k] < CREDIT || core_cycle - last_release_cycle[k] < 40) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A free handle of the pipe that none of the last notices of any lane carried, so that it can be
  // used on both sides of a core reset.
  function automatic int fresh_handle(int pipe);
    int h;
    bit recent;
    forever begin
      h = take_free(pipe);
      if (h < 0) return -1;
      handle_state[h] = PARKED;
      recent = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        for (int s = lane_sent[k] > 2 * CREDIT ? lane_sent[k] - 2 * CREDIT : 0; s < lane_sent[k]; s++) begin
          if (nt_rising[k][s] && nt_notice[k][s][11:0] == h) recent = 1'b1;
        end
      end
      if (!recent) return h;
    end
  endfunction

  // Each write port with a late offset writes a fresh handle twice: at once, and again on the edge
  // that lies that many edges before last_edge. The second write is the port's last before the reset.
  function automatic void post_late_writes(int late_offset [WRITE_PORTS], longint last_edge);
    int h;
    for (int p = 0; p < WRITE_PORTS; p++) begin
      late_handle[p] = -1;
      late_serial[p] = -1;
      if (late_offset[p] < 0) continue;
      h = fresh_handle(p);
      if (h < 0) begin
        error($sformatf("write port %0d: no free handle for the write before the core reset", p));
        continue;
      end
      late_handle[p] = h;
      late_context[p] = random_context();
      late_edge[p] = last_edge - late_offset[p];
      void'(post_write(p, h[11:0], late_context[p]));
    end
  endfunction

  // The late write is presented by the port itself, so that generated writes go on up to its edge.
  function automatic bit late_write(int p, longint n_next, longint edge_ps);
    if (late_handle[p] < 0 || late_serial[p] >= 0 && wt_presented_ps[p][late_serial[p]] != 0) return 1'b0;
    if (n_next < late_edge[p]) return 1'b0;
    if (n_next > late_edge[p] || port_next[p] < port_posted[p]) begin
      error($sformatf("write port %0d: the write of handle %03h before the core reset missed its edge", p, late_handle[p]));
      late_handle[p] = -1;
      return 1'b0;
    end
    late_serial[p] = post_write(p, late_handle[p][11:0], late_context[p]);
    present_write(p, late_serial[p], edge_ps);
    return 1'b1;
  endfunction

  // With hv_ready low on every port, wait until each port holds header vectors and its FIFO is full.
  // A port with a nonzero entry in moving gets hv_ready back that many cycles before last_edge, the
  // last core_clk edge before the reset, which comes lead edges after the task returns.
  task automatic load_ports(int moving [PORTS], int late_offset [WRITE_PORTS], int lead, output longint last_edge);
    int waited;
    int longest;
    longest = 0;
    for (int k = 0; k < PORTS; k++) begin
      ready_mode[k] = READY_LOW;
      bulk_lane[k] = 1'b1;
      if (moving[k] > longest) longest = moving[k];
    end
    waited = 0;
    while (!ports_full()) begin
      @(negedge core_clk);
      waited++;
      if (waited > 4000) give_up("the ports did not fill before the core reset");
    end
    @(negedge core_clk);
    last_edge = core_cycle + longest + lead;
    post_late_writes(late_offset, last_edge);
    for (int left = longest; left > 0; left--) begin
      for (int k = 0; k < PORTS; k++) begin
        if (moving[k] == left) ready_mode[k] = READY_HIGH;
      end
      @(negedge core_clk);
    end
  endtask

  // Writes in the fourth core_clk cycle and notices at the fourth rx_clk edge after the rise. A
  // handle written just before the reset is written there again with every bit inverted, and only
  // the new word may be read.
  task automatic first_after_core_reset(longint rise);
    longint first;
    int rewrite [WRITE_PORTS];
    bit [119:0] context_word;
    first = core_edge_after(rise);
    for (int p = 0; p < WRITE_PORTS; p++) begin
      rewrite[p] = late_handle[p];
      late_handle[p] = -1;
      if (rewrite[p] >= 0) handle_state[rewrite[p]] = PARKED;
    end
    for (int i = 0; i < 8; i++) begin
      if (i < WRITE_PORTS && rewrite[i] >= 0) begin
        placed[i] = rewrite[i];
        context_word = ~late_context[i];
      end else begin
        placed[i] = take_free(i % WRITE_PORTS);
        handle_state[placed[i]] = PARKED;
        context_word = random_context();
      end
      void'(post_write(i % WRITE_PORTS, placed[i][11:0], context_word));
      wt_edge_ps[i % WRITE_PORTS][port_posted[i % WRITE_PORTS] - 1] = core_edge(first + 3 + i / WRITE_PORTS);
    end
    for (int k = 0; k < PORTS; k++) begin
      void'(place_notice(k, placed[k], lane_edge(k, lane_edge_after(k, rise) + 3)));
    end
    wait_settled(-1, 4000);
  endtask

  function automatic void report_late_writes();
    for (int p = 0; p < WRITE_PORTS; p++) begin
      if (late_handle[p] < 0) continue;
      if (late_serial[p] < 0 || wt_presented_ps[p][late_serial[p]] == 0) begin
        error($sformatf("write port %0d: the write of handle %03h before the core reset was not presented", p, late_handle[p]));
      end else begin
        $display("write port %0d wrote handle %03h %0.2f cycles before the core reset", p, late_handle[p],
                 real'(core_fall_ps - wt_presented_ps[p][late_serial[p]]) / core_period);
      end
    end
  endfunction

  function automatic void report_load();
    string line;
    line = "";
    for (int k = 0; k < PORTS; k++) begin
      line = {line, $sformatf(" %0d", outstanding[k])};
      if (!hv_ready[k]) line = {line, " held"};
    end
    $display("core reset at %0.3f ns, unreleased notices and held hv_ready of ports 0 to 7:%s", $realtime / 1000.0, line);
  endfunction

  task automatic core_reset_run();
    longint fall;
    longint last_edge;
    bit [31:0] result;
    bit [31:0] during;
    bit during_done;
    in_order = 1'b0;
    balanced = 1'b0;
    notice_rate = 0.9;
    write_rate = 0.9;
    framing_rate = 0.02;
    lone_rate = 0.02;
    written_limit = 64;
    for (int k = 0; k < PORTS; k++) ready_mode[k] = READY_HIGH;
    set_maps();

    // An armed injection mask that no write uses before the reset
    ring_write(INJECT + 2, 32'h0000_8585);
    ring_read(INJECT + 2, 32'h0000_8585, result);

    // Traffic with errors, an overflow on port 7 and two in a row on port 0, then the counters while
    // the lanes rest
    traffic(1'b1, 1'b1);
    bulk_port[2] = 1'b0;
    ready_mode[0] = READY_LOW;
    ready_mode[7] = READY_LOW;
    core_cycles(300);
    fork
      overflow(7);
      begin
        overflow(0);
        overflow(0);
      end
    join
    for (int k = 0; k < PORTS; k++) bulk_lane[k] = 1'b0;
    for (int k = 1; k < 7; k++) wait_settled(k, 4000);
    core_cycles(30);
    check_registers();

    // Every port full at the reset, and the odd ports moving again just before it. Port 2 writes
    // nothing before the reset, because its injection mask is armed.
    load_ports('{0, 3, 0, 8, 0, 14, 0, 22}, '{1, 2, -1, 0}, 3, last_edge);

    // Core reset with a ring read taken while the core is in reset
    wait_until(core_edge(last_edge) + longint'(0.41 * core_period));
    report_load();
    core_reset_fall();
    report_late_writes();
    traffic(1'b0, 1'b0);
    for (int k = 0; k < PORTS; k++) junk_enable[k] = 1'b1;
    during_done = 1'b0;
    fork
      begin
        ring_read(PORT_CFG + 3, PORT_CFG_RESET, during);
        during_done = 1'b1;
      end
    join_none
    // Junk stops a lane cycle before the rise, since a beat after it may be taken.
    wait_until(lane_edge(0, lane_edge_after(0, $time) + 13));
    for (int k = 0; k < PORTS; k++) junk_enable[k] = 1'b0;
    wait_until(lane_edge(0, lane_edge_after(0, $time) + 1) + longint'(0.2 * lane_period[0]));
    if (ring_taken < 0) error("ring: the read sent during the core reset was not taken before the reset ended");
    core_reset_rise();
    for (int k = 0; k < PORTS; k++) ready_mode[k] = READY_HIGH;
    first_after_core_reset($time);
    while (!during_done) @(negedge core_clk);
    ring_read(INJECT + 2, 32'h0, result);

    // Traffic again, on every write port, with no injected error
    framing_rate = 0.0;
    lone_rate = 0.0;
    traffic(1'b1, 1'b1);
    core_cycles(400);

    // A reset of four and a half lane cycles, with the even ports moving again just before it
    load_ports('{5, 0, 11, 0, 2, 0, 17, 0}, '{0, 1, 2, 2}, 2, last_edge);
    wait_until(core_edge(last_edge) + longint'(0.77 * core_period));
    fall = $time;
    report_load();
    core_reset_fall();
    report_late_writes();
    traffic(1'b0, 1'b0);
    for (int k = 0; k < PORTS; k++) junk_enable[k] = 1'b1;
    wait_until(fall + longint'(2.5 * lane_period[0]));
    for (int k = 0; k < PORTS; k++) junk_enable[k] = 1'b0;
    wait_until(fall + longint'(4.5 * lane_period[0]));
    core_reset_rise();
    for (int k = 0; k < PORTS; k++) ready_mode[k] = READY_HIGH;
    first_after_core_reset($time);

    traffic(1'b1, 1'b1);
    core_cycles(300);
    drain();
    core_cycles(30);
    check_registers();
    for (int k = 0; k < PORTS; k++) begin
      ring_read(CNT_CORRECTED + k, 32'h0, result);
      ring_read(CNT_UNCORRECTABLE + k, 32'h0, result);
    end
  endtask

  // A lane reset that falls at a given fraction of a lane cycle, with a notice in every capture stage.
  // The notice at the first (lanes 0 to 3) or second (lanes 4 to 7) rising edge after the fall has
  // no falling beat. It must still be taken, released once without a header vector, and counted.
  task automatic lane_reset_one(int k, real fraction, real rise_fraction, int hold);
    longint m0;
    longint rise;
    int waited;
    int framing_serial;
    int s;
    bit [11:0] framing_handle;
    bit [31:0] result;
    bulk_lane[k] = 1'b0;
    place_handles(8);
    waited = 0;
    while ((outstanding[k] > CREDIT - 6 || !writes_settled()) && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    m0 = lane_edge_after(k, $time) + 4;
    framing_serial = -1;
    for (int i = 0; i < 4; i++) begin
      s = place_notice(k, placed[i], lane_edge(k, m0 - 1 + i));
      if (i == 2 + k / 4) begin
        nt_falling[k][s] = 1'b0;
        framing_serial = s;
      end
    end
    framing_handle = placed[2 + k / 4][11:0];
    // The handle never returns to the free list, so that a second release of it is an error.
    in_free_list[framing_handle] = 1'b1;
    wait_until(lane_edge(k, m0) + longint'(fraction * lane_period[k]));
    junk_enable[k] = 1'b1;
    lane_reset_fall(k, 1'b1);
    wait_until(lane_edge(k, m0 + hold - 1));
    junk_enable[k] = 1'b0;
    wait_until(lane_edge(k, m0 + hold) + longint'(rise_fraction * lane_period[k]));
    lane_reset_rise(k);
    rise = lane_edge(k, lane_edge_after(k, $time) + 3);
    void'(place_notice(k, placed[4], rise));
    for (int i = 5; i < 8; i++) void'(post_notice(k, {draw(14), draw(14)[19:0], placed[i][11:0]}, 1'b1, 1'b1));
    wait_until(rise);
    bulk_lane[k] = 1'b1;

    // Framing error caught by the reset
    if (nt_sent_ps[k][framing_serial] != nt_at_ps[k][framing_serial]) begin
      error($sformatf("lane %0d: the framing error was not sent at its edge", k));
    end
    waited = 0;
    while (!nt_released[k][framing_serial]) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) give_up($sformatf("port %0d: framing error of handle %03h sent at the lane reset was never released", k, framing_handle));
    end
    ring_read(CNT_FRAMING + k, 32'd1, result);
  endtask

  task automatic lane_reset_run();
    real fractions [4];
    fractions = '{0.1, 0.3, 0.6, 0.85};
    in_order = 1'b0;
    balanced = 1'b0;
    notice_rate = 0.8;
    write_rate = 0.9;
    framing_rate = 0.0;
    lone_rate = 0.0;
    written_limit = 64;
    for (int k = 0; k < PORTS; k++) begin
      ready_mode[k] = READY_RANDOM;
      ready_duty[k] = 0.9;
    end
    set_maps();
    traffic(1'b0, 1'b1);
    core_cycles(40);
    traffic(1'b1, 1'b1);
    core_cycles(200);
    for (int k = 0; k < PORTS; k++) begin
      lane_reset_one(k, fractions[k % 4], 0.2 + 0.2 * (k % 4), 6 + k % 3);
      core_cycles(20);
    end
    core_cycles(200);
    drain();
    for (int k = 0; k < PORTS; k++) begin
      if (junk_sent[k] == 0) error($sformatf("lane %0d: no beats were offered during its reset", k));
    end
    core_cycles(30);
    check_registers();
  endtask

  // A lane reset with the FIFO full. The 16 notices in it are still released, and a 17th is taken.
  task automatic lane_reset_full(int k);
    int released_before;
    int waited;
    longint m;
    ready_mode[k] = READY_LOW;
    bulk_lane[k] = 1'b1;
    waited = 0;
    while (!(outstanding[k] >= CREDIT && core_cycle - last_release_cycle[k] > 200)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 6000) give_up($sformatf("port %0d: the FIFO never filled (%0d unreleased)", k, outstanding[k]));
    end
    bulk_lane[k] = 1'b0;
    m = lane_edge_after(k, $time) + 2;
    wait_until(lane_edge(k, m) + longint'(0.7 * lane_period[k]));
    lane_reset_fall(k, 1'b1);
    wait_until(lane_edge(k, m + 8) + longint'(0.45 * lane_period[k]));
    lane_reset_rise(k);
    wait_until(lane_edge(k, lane_edge_after(k, $time) + 5));
    released_before = releases[k];
    ready_mode[k] = READY_HIGH;
    wait_settled(k, 4000);
    if (releases[k] - released_before != CREDIT) begin
      error($sformatf("port %0d: %0d releases after the lane reset with the FIFO full, expected %0d", k, releases[k] - released_before, CREDIT));
    end
    place_handles(1);
    void'(post_notice(k, {draw(14), draw(14)[19:0], placed[0][11:0]}, 1'b1, 1'b1));
    wait_settled(k, 4000);
    bulk_lane[k] = 1'b1;
  endtask

  task automatic lane_reset_full_run();
    in_order = 1'b0;
    balanced = 1'b0;
    notice_rate = 0.8;
    write_rate = 0.9;
    written_limit = 64;
    for (int k = 0; k < PORTS; k++) ready_mode[k] = READY_HIGH;
    set_maps();
    traffic(1'b0, 1'b1);
    core_cycles(40);
    traffic(1'b1, 1'b1);
    core_cycles(100);
    fork
      lane_reset_full(1);
      begin
        core_cycles(150);
        lane_reset_full(6);
      end
    join
    core_cycles(100);
    drain();
    core_cycles(30);
    check_registers();
  endtask

  task automatic ring_reset_run();
    bit [31:0] result;
    bit [31:0] cfg [PORTS];
    bit done;
    int id;
    longint first;
    bit [15:0] written;
    int pulses_lost;
    pulses_lost = 0;
    in_order = 1'b0;
    balanced = 1'b0;
    notice_rate = 0.8;
    write_rate = 0.9;
    framing_rate = 0.02;
    lone_rate = 0.02;
    written_limit = 64;
    for (int k = 0; k < PORTS; k++) begin
      ready_mode[k] = READY_RANDOM;
      ready_duty[k] = 0.8;
    end
    set_maps();
    traffic(1'b0, 1'b1);
    core_cycles(40);
    traffic(1'b1, 1'b1);
    core_cycles(100);

    // A reset loses the access in progress, and the first word after it is taken.
    for (int round = 0; round < 3; round++) begin
      id = new_access(1'b1, INJECT + 1, 32'h0000_0505, 1'b0, '0);
      push_request(id);
      while (access_state[id] == ACCESS_QUEUED) @(negedge ring_clk);
      if (access_state[id] != ACCESS_TAKEN) error("ring: request before the ring reset was not taken");
      repeat (round) @(negedge ring_clk);
      wait_until($time + longint'(0.3 * ring_period));
      ring_reset_fall();
      wait_until(ring_edge(ring_edge_after($time) + 4) + longint'(0.6 * ring_period));
      ring_reset_rise();
      first = ring_edge_after($time) + 3;
      if (access_state[id] != ACCESS_LOST) error("ring: access in progress at the ring reset was not lost");
      ring_access(1'b0, INJECT + 1, '0, 1'b0, '0, result, done);
      if (!done) error("ring: read after the ring reset was lost");
      if (result != 32'h0 && result != 32'h0505) error($sformatf("ring: INJECT 1 reads %08h after an interrupted write", result));
      ring_write(INJECT + 1, 32'h0);
      core_cycles(50);
    end

    // Pulses shorter than a ring_clk cycle at several points of an access. The next access, sent
    // at the fourth ring_clk edge after the pulse, must be carried out and answered as usual.
    for (int round = 0; round < 12; round++) begin
      written = {1'b0, 7'(draw(13)), 1'b0, 7'(draw(13))};
      if (round % 3 == 2) id = new_access(1'b0, CNT_FOREIGN + round % 4, '0, 1'b0, '0);
      else id = new_access(1'b1, INJECT + 1, written, 1'b0, '0);
      push_request(id);
      while (access_state[id] == ACCESS_QUEUED) @(negedge ring_clk);
      if (access_state[id] != ACCESS_TAKEN) error("ring: request before the ring reset pulse was not taken");
      repeat (round % 4) @(negedge ring_clk);
      wait_until($time + longint'((0.1 + 0.23 * (round % 4)) * ring_period));
      ring_reset_fall();
      wait_until($time + longint'((0.7 + 0.95 * (round % 3)) * core_period));
      ring_reset_rise();
      if (access_state[id] != ACCESS_LOST && access_state[id] != ACCESS_DONE) begin
        error("ring: access in progress at the ring reset pulse was neither answered nor lost");
      end
      if (access_state[id] == ACCESS_LOST) pulses_lost++;
      ring_read(PORT_CFG + round % PORTS, model_cfg[round % PORTS], result);
      ring_access(1'b0, INJECT + 1, '0, 1'b0, '0, result, done);
      if (!done) error("ring: read after the ring reset pulse was lost");
      if (result != 32'h0 && !(result == {16'h0, written} && round % 3 != 2)) begin
        error($sformatf("ring: INJECT 1 reads %08h after an interrupted access", result));
      end
      ring_write(INJECT + 1, 32'h0);
    end
    $display("%0d of 12 accesses were lost to a short ring reset pulse", pulses_lost);
    if (pulses_lost == 0) error("no access was in progress at a short ring reset pulse");

    // Reset while frames pass through
    for (int i = 0; i < 24; i++) begin
      push_word(1'b1, {2'd0, 6'd5, 8'd0, 16'h1000 + i[15:0]}, ROLE_PASS, -1);
      push_word(1'b1, draw(13), ROLE_PASS, -1);
    end
    repeat (10) @(negedge ring_clk);
    wait_until($time + longint'(0.7 * ring_period));
    ring_reset_fall();
    wait_until(ring_edge(ring_edge_after($time) + 3) + longint'(0.2 * ring_period));
    ring_reset_rise();
    push_word(1'b1, {2'd1, 6'd9, 8'd0, 16'h0042}, ROLE_PASS, -1);
    push_word(1'b1, 32'h1234_5678, ROLE_PASS, -1);
    push_word(1'b0, '0, ROLE_IDLE, -1);
    for (int k = 0; k < PORTS; k++) ring_read(PORT_CFG + k, model_cfg[k], result);

    core_cycles(300);
    drain();
    core_cycles(30);
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Port disable under full traffic
  // Every disabling write also moves each container's select away from the reset map, so that a
  // vector packed with the new map cannot pass for one packed with the earlier map.
  localparam int DISABLE_ROUNDS = 6;
  localparam int DISABLE_SEED = 5;
  localparam int FLOWING = 8;

  function automatic bit [31:0] disabling_map();
    bit [31:0] cfg;
    cfg = '0;
    for (int container = 0; container < 5; container++) begin
      cfg[3 * container +: 3] = PORT_CFG_RESET[3 * container +: 3] + 3'd1 + 3'(below(14, 7));
    end
    return cfg;
  endfunction

  task automatic wait_flowing(int k, int mark);
    int waited;
    waited = 0;
    while (vector_count[k] < mark + FLOWING || core_cycle + 1 - vector_cycle[k][vector_count[k] - 1] > 4) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) give_up($sformatf("port %0d: header vectors did not flow after the port was enabled", k));
    end
  endtask

  task automatic enable_again(int k, int released_before);
    int waited;
    waited = 0;
    while (cfg_open[k]) begin
      @(negedge core_clk);
      waited++;
      if (waited > 200) give_up($sformatf("port %0d: the disabling write never applied", k));
    end
    if (releases[k] == released_before) error($sformatf("port %0d released no notice while it was disabled", k));
    ring_write(PORT_CFG + k, PORT_CFG_RESET);
  endtask

  task automatic disable_under_traffic();
    int k;
    int previous;
    int mark [PORTS];
    int released [PORTS];
    int total;
    string line;
    phase++;
    seed_streams(DISABLE_SEED);
    disables = 0;
    disables_met = 0;
    in_order = 1'b0;
    balanced = 1'b1;
    notice_rate = 1.0;
    write_rate = 1.0;
    written_limit = 96;
    for (int port = 0; port < PORTS; port++) begin
      ready_mode[port] = READY_HIGH;
      mark[port] = vector_count[port];
      released[port] = 0;
      window_vectors[port] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (model_cfg[port] != PORT_CFG_RESET) ring_write(PORT_CFG + port, PORT_CFG_RESET);
    end
    traffic(1'b0, 1'b1);
    core_cycles(64);
    traffic(1'b1, 1'b1);

    // Each port in turn, enabled again with the reset map once the next one is disabled
    previous = -1;
    for (int round = 0; round < DISABLE_ROUNDS; round++) begin
      for (int i = 0; i < PORTS; i++) begin
        k = (3 * i + round) % PORTS;
        wait_flowing(k, mark[k]);
        core_cycles(below(14, 12));
        ring_write(PORT_CFG + k, disabling_map());
        disables++;
        released[k] = releases[k];
        if (previous >= 0) begin
          enable_again(previous, released[previous]);
          mark[previous] = vector_count[previous];
        end
        previous = k;
      end
    end
    enable_again(previous, released[previous]);
    wait_flowing(previous, vector_count[previous]);
    drain();

    total = 0;
    line = "";
    for (int port = 0; port < PORTS; port++) begin
      total += window_vectors[port];
      line = {line, $sformatf(" %0d", window_vectors[port])};
    end
    $display("%0d disabling writes, %0d header vectors left while one was applied (ports 0 to 7:%s)", disables, total, line);
    $display("%0d of the writes were met by a vector, the last of which left %0d to %0d core cycles after the take was seen",
             disables_met, last_old_low, last_old_high);
    if (disables < 40) error($sformatf("only %0d disabling writes were made", disables));
    if (total == 0) error("no header vector left while a disabling PORT_CFG write was applied, so the race is unchecked");
    if (disables_met < disables) error($sformatf("only %0d of %0d disabling writes were met by a vector", disables_met, disables));
    core_cycles(30);
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Set-up

  function automatic void initialise();
    errors = 0;
    phase = 0;
    finished = 1'b0;
    checking = 1'b0;
    ring_checking = 1'b0;
    vectors_checked = 0;
    releases_checked = 0;
    races_on_edge = 0;
    races_due = 0;
    disables = 0;
    disables_met = 0;
    last_old_low = 0;
    last_old_high = 0;
    core_cycle = 0;
    core_steps = 0;
    cycle_offset = 0;
    ring_cycle = 0;
    core_in_reset = 1'b0;
    core_fall_ps = 0;
    core_rise_ps = 0;
    core_loss_done = 1'b1;
    ring_in_reset = 1'b0;
    ring_fall_ps = 0;
    ring_rise_ps = 0;
    notice_rate = 1.0;
    write_rate = 1.0;
    framing_rate = 0.0;
    lone_rate = 0.0;
    in_order = 1'b0;
    balanced = 1'b0;
    independent = 1'b0;
    written_limit = 64;
    model_sticky = '0;
    for (int k = 0; k < PORTS; k++) begin
      lane_in_reset[k] = 1'b0;
      lane_grace[k] = 1'b0;
      lane_fall_ps[k] = 0;
      lane_rise_ps[k] = 0;
      lane_posted[k] = 0;
      lane_sent[k] = 0;
      lane_gap_serial[k] = -1;
      lane_gap_left[k] = 0;
      release_low[k] = 0;
      vector_next[k] = 0;
      outstanding[k] = 0;
      force_next[k] = 1'b0;
      junk_enable[k] = 1'b0;
      junk_sent[k] = 0;
      releases[k] = 0;
      last_release_cycle[k] = 0;
      bulk_lane[k] = 1'b0;
      bulk_count[k] = 0;
      ready_mode[k] = READY_HIGH;
      ready_duty[k] = 1.0;
      ready_level[k] = 1'b0;
      ready_left[k] = 0;
      held_last[k] = 1'b0;
      held_streak[k] = 0;
      bursts[k] = 0;
      toggled[k] = 0;
      races_on_lane[k] = 0;
      lane_on_core[k] = -1;
      starved[k] = 0;
      vector_count[k] = 0;
      saturated_cycle[k] = -1;
      vector_held[k] = 1'b0;
      vector_held_data[k] = '0;
      model_cfg[k] = PORT_CFG_RESET;
      model_framing[k] = 0;
      model_framing_sent[k] = 0;
      model_lone[k] = 0;
      model_overflow[k] = 0;
      cfg_open[k] = 1'b0;
      cfg_access[k] = -1;
      cfg_old[k] = PORT_CFG_RESET;
      cfg_new[k] = PORT_CFG_RESET;
      cfg_ack_ps[k] = 0;
      cfg_due_cycle[k] = 0;
      cfg_held[k] = 1'b0;
      cfg_ready_run[k] = 0;
      cfg_floor[k] = 0;
      cfg_last_ack_ps[k] = 0;
      cfg_seen_cycle[k] = 0;
      cfg_last_old[k] = -1;
      window_vectors[k] = 0;
      rx_clk[k] = 1'b0;
      rx_rst_n[k] = 1'b1;
      rx_valid[k] = 1'b0;
      rx_data[k] = '0;
      hv_ready[k] = 1'b0;
    end
    for (int p = 0; p < WRITE_PORTS; p++) begin
      port_posted[p] = 0;
      port_next[p] = 0;
      bulk_port[p] = 1'b0;
      in_order_base[p] = 0;
      model_foreign[p] = 0;
      model_inject[p] = '0;
      races_on_port[p] = 0;
      flood_left[p] = 0;
      late_handle[p] = -1;
      late_serial[p] = -1;
      late_edge[p] = 0;
      late_context[p] = '0;
      wr_valid[p] = 1'b0;
      wr_handle[p] = '0;
      wr_context[p] = '0;
    end
    clear_handles();
    tx_head = 0;
    tx_tail = 0;
    for (int i = 0; i < HISTORY; i++) begin
      history_role[i] = ROLE_NONE;
      history_word[i] = '0;
      history_access[i] = -1;
    end
    access_count = 0;
    ring_taken = -1;
    response_phase = 0;
    last_response_slot = -100;
    ring_accesses_done = 0;
    for (int i = 0; i < 4; i++) requests_after_response[i] = 0;
    taken_slot = 0;
    response_late = 1'b0;
    core_clk = 1'b0;
    core_rst_n = 1'b1;
    ring_clk = 1'b0;
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  // Clock periods and phases
  function automatic longint lane_phase(int k, int base, real lane_ps);
    return 2000 + longint'(lane_ps * ((0.137 + 0.618 * (k + 1) + 0.0377 * base) - $floor(0.137 + 0.618 * (k + 1) + 0.0377 * base)));
  endfunction

  function automatic void set_clocks(real period_ns);
    real lane_ps;
    core_period = period_ns * 1000.0;
    core_start = 2000;
    lane_ps = 1666.7;
    if (test_name == "workload" || test_name == "random_handles" || test_name == "independent_handles") begin
      // The lanes run 0.94% fast, within the clock's tolerance, so that the credit loop and not the lane paces the port.
      lane_ps = 1651.0;
    end
    if (test_name == "race") lane_ps = 2.0 * core_period;
    for (int k = 0; k < PORTS; k++) begin
      lane_period[k] = lane_ps;
      lane_start[k] = lane_phase(k, seed, lane_ps);
    end
    if (test_name == "race") begin
      // The even lanes have their rising edges on core_clk rising edges, so that a write can meet a
      // notice on one edge. Lanes 2 and 6 take the odd core_clk edges.
      for (int k = 0; k < PORTS; k += 2) begin
        lane_on_core[k] = k % 4 == 0 ? 0 : 1;
        lane_start[k] = core_edge(lane_on_core[k]);
      end
    end
    ring_period = 4000.0;
    ring_start = 2000 + longint'(ring_period * 0.29);
  endfunction

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    real period_ns;
    initialise();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    independent_follows = $value$plusargs("independent_seed=%d", independent_seed);
    if (!$value$plusargs("window=%d", window)) window = 4000;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8333;
    seed_streams(seed);
    set_clocks(period_ns);
    $display("test %s, seed %0d, core_clk %0.1f ps, rx_clk %0.1f ps, ring_clk %0.1f ps",
             test_name, seed, core_period, lane_period[1], ring_period);

    fork
      run_core_clock();
      run_ring_clock();
      run_scan_clock();
      forever begin
        @(negedge core_clk);
        core_step();
      end
      forever begin
        @(negedge ring_clk);
        ring_step();
      end
    join_none
    for (int k = 0; k < PORTS; k++) begin
      fork
        automatic int lane = k;
        run_lane(lane);
      join_none
    end
    fork
      begin
        wait_until(longint'(120_000_000));
        give_up("watchdog: the run did not finish in 120 us of simulated time");
      end
    join_none

    #(100);
    reset_all();
    ring_checking = 1'b1;

    case (test_name)
      "workload": throughput("cycles_per_vector");
      "random_handles": begin
        throughput("cycles_per_vector_random");
        if (independent_follows) begin
          restart_independent(independent_seed);
          throughput("cycles_per_vector_independent");
        end
      end
      "independent_handles": throughput("cycles_per_vector_independent");
      "backpressure": backpressure();
      "race", "ecc", "errors", "ring": begin
        for (int k = 0; k < PORTS; k++) ready_mode[k] = READY_HIGH;
        run_script(test_name);
        wait_settled(-1, 6000);
        if (test_name == "ring") begin
          disable_held_port(0);
          disable_held_port(5);
          requests_behind_response();
          disable_under_traffic();
        end
        if (test_name == "race") begin
          held_oldest();
          $display("%0d race writes met their notice on the same rising edge, %0d were placed there", races_on_edge, races_due);
          if (races_on_edge < races_due) error($sformatf("only %0d of %0d race writes met their notice on its edge", races_on_edge, races_due));
          for (int k = 0; k < PORTS; k += 2) begin
            if (races_on_lane[k] == 0) error($sformatf("no race write met a notice of lane %0d on its edge", k));
          end
          for (int p = 0; p < WRITE_PORTS; p++) begin
            if (races_on_port[p] == 0) error($sformatf("no race write on write port %0d met its notice on the edge", p));
          end
        end
      end
      "core_reset": core_reset_run();
      "lane_reset": lane_reset_run();
      "lane_reset_full": lane_reset_full_run();
      "ring_reset": ring_reset_run();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    core_cycles(20);
    if (vectors_checked == 0) error("no header vector was checked");
    if (releases_checked == 0) error("no release was checked");
    if (ring_accesses_done == 0) error("no ring access was completed");
    $display("%0d header vectors and %0d releases checked, %0d ring accesses", vectors_checked, releases_checked, ring_accesses_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
