// Probe testbench of ems, measuring waits, latency and lost return slots inside the design
module ems_probe;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int PIPES = 4;
  localparam int CREDIT = 16;
  localparam int QUEUE_DEPTH = 4;
  localparam int RETURN_BUFFER = 6;
  localparam int WRITTEN_LIMIT = 96;
  localparam int WAIT_BINS = 32;
  localparam int LATENCY_BINS = 64;
  localparam longint HISTORY = 16;
  localparam longint TRACE_DEPTH = 24;
  localparam int LATENCY_LIMIT = 8;
  localparam real VECTOR_GOAL = 2.0;
  // Cycles from a push into the queue to the first cycle in which the queue can nominate it
  localparam int FIRST_NOMINATION = 1;

  // A read that its port nominates in every cycle is granted within eight
  // grants of its bank once the port is critical, and the random runs wait
  // at most about 20 cycles. We fail at 64, which leaves room for writes that
  // hold the bank but catches a read that is passed over again and again.
  localparam int WAIT_LIMIT = 64;

  // Hot bank run
  localparam int HOT_BANK = 5;
  localparam int HOT_GAP = 100;
  localparam int HOT_SKIP = 128;
  localparam int HOT_CYCLES = 8000;

  // Core clock 833 ps, lanes 1651 ps, ring 4 ns
  // The lanes run 0.94% fast, as in the sign-off testbench, so that the
  // traffic manager's credit and not the lane paces each port.
  localparam int CORE_HIGH = 417;
  localparam int CORE_LOW = 416;
  localparam int LANE_QUARTER = 413;
  localparam int LANE_PERIOD = 4 * LANE_QUARTER - 1;
  localparam int RING_HALF = 2000;

  // Causes of a cycle without a grant
  localparam int CAUSE_GRANT = 0;
  localparam int CAUSE_NO_REQUEST = 1;
  localparam int CAUSE_ROUND_ROBIN = 2;
  localparam int CAUSE_BANK_WRITE = 3;
  localparam int CAUSE_BLOCKED = 4;
  localparam int CAUSE_NO_CREDIT = 5;
  localparam int CAUSE_ENTRIES = 6;
  localparam int CAUSE_TM_CREDIT = 7;
  localparam int CAUSE_HOLD = 8;
  localparam int CAUSES = 9;

  // Handle states
  localparam int FREE = 0;
  localparam int WRITTEN = 1;
  localparam int IN_FLIGHT = 2;

  // Device ports
  logic         core_clk;
  logic         core_rst_n;
  logic         wr_valid [PIPES];
  logic [11:0]  wr_handle [PIPES];
  logic [119:0] wr_context [PIPES];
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

`define PROBE_WRITE_PINS(P) \
    .wr_valid``P (wr_valid[P]), \
    .wr_handle``P (wr_handle[P]), \
    .wr_context``P (wr_context[P]),

`define PROBE_LANE_PINS(K) \
    .rx_clk``K (rx_clk[K]), \
    .rx_rst_n``K (rx_rst_n[K]), \
    .rx_data``K (rx_data[K]), \
    .rx_valid``K (rx_valid[K]), \
    .rel_valid``K (rel_valid[K]), \
    .rel_handle``K (rel_handle[K]), \
    .hv_valid``K (hv_valid[K]), \
    .hv_data``K (hv_data[K]), \
    .hv_ready``K (hv_ready[K]),

  ems dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    `PROBE_WRITE_PINS(0)
    `PROBE_WRITE_PINS(1)
    `PROBE_WRITE_PINS(2)
    `PROBE_WRITE_PINS(3)
    `PROBE_LANE_PINS(0)
    `PROBE_LANE_PINS(1)
    `PROBE_LANE_PINS(2)
    `PROBE_LANE_PINS(3)
    `PROBE_LANE_PINS(4)
    `PROBE_LANE_PINS(5)
    `PROBE_LANE_PINS(6)
    `PROBE_LANE_PINS(7)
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

  // ---------------------------------------------------------------------------
  // Taps inside the design

  logic        tap_fifo_empty [PORTS];
  logic        tap_entry_available [PORTS];
  logic        tap_alloc [PORTS];
  logic [3:0]  tap_entries_used [PORTS];
  logic        tap_req_valid [PORTS];
  logic        tap_req_ready [PORTS];
  logic [3:0]  tap_req_tag [PORTS];
  logic        tap_beat_valid [PORTS];
  logic        tap_beat_last [PORTS];
  logic [3:0]  tap_beat_tag [PORTS];
  logic [QUEUE_DEPTH-1:0] tap_queue_valid [PORTS];
  logic [QUEUE_DEPTH-1:0] tap_queue_blocked [PORTS];
  logic [QUEUE_DEPTH-1:0] tap_queue_passed [PORTS];
  logic [QUEUE_DEPTH-1:0] tap_queue_nominee [PORTS];
  logic [11:0] tap_queue_handle [PORTS][QUEUE_DEPTH];
  logic [3:0]  tap_queue_tag [PORTS][QUEUE_DEPTH];
  logic        tap_hold [PORTS];
  // The queue keeps these only as next-state values, so the probe registers them
  logic [QUEUE_DEPTH-1:0] tap_busy_next [PORTS];

  // A pushed request's bank has a write in wi
  function automatic logic new_busy(logic [11:0] handle, logic [3:0] wi_owned, logic [39:0] wi_handle_low);
    return wi_owned[handle[11:10]] && (wi_handle_low[10 * handle[11:10] +: 2] == handle[1:0]);
  endfunction
  logic        tap_has_credit [PORTS];
  logic [RETURN_BUFFER+1:0] tap_credit [PORTS];
  logic        tap_granted [PORTS];
  logic [3:0]  tap_nominee_tag [PORTS];
  logic        tap_load [PORTS];
  logic        tap_second_beat [PORTS];
  logic [RETURN_BUFFER-1:0] tap_buffer_full [PORTS];
  logic        tap_rsp_valid [PORTS];
  logic        tap_rsp_last [PORTS];
  logic [3:0]  tap_rsp_tag [PORTS];
  logic        tap_output_load [PORTS];
  logic        tap_skid_read [PORTS];
  logic [1:0]  tap_skid_valid [PORTS];

`define PROBE_TAP(K) \
  assign tap_fifo_empty[K] = dut.u_port``K.fifo_empty; \
  assign tap_entry_available[K] = dut.u_port``K.entry_available; \
  assign tap_alloc[K] = dut.u_port``K.alloc; \
  assign tap_entries_used[K] = dut.u_port``K.u_context_buffer.used; \
  assign tap_req_valid[K] = dut.request_valid[K]; \
  assign tap_req_ready[K] = dut.request_ready[K]; \
  assign tap_req_tag[K] = dut.request_tag[K]; \
  assign tap_beat_valid[K] = dut.u_port``K.u_response.beat_valid; \
  assign tap_beat_last[K] = dut.u_port``K.u_response.beat_last; \
  assign tap_beat_tag[K] = dut.u_port``K.u_response.beat_tag; \
  assign tap_queue_valid[K] = dut.queue[K].u_queue.entry_valid; \
  assign tap_queue_blocked[K] = dut.queue[K].u_queue.entry_blocked; \
  always @(posedge core_clk) begin \
    tap_queue_passed[K] <= !dut.core_sync_rst_n || dut.port_granted[K] ? '0 : dut.queue[K].u_queue.sit_out; \
    tap_busy_next[K] <= !dut.core_sync_rst_n ? '0 \
        : (dut.queue[K].u_queue.push_slot & {QUEUE_DEPTH{new_busy(dut.queue[K].u_queue.req_handle, \
            dut.queue[K].u_queue.wi_owned, dut.queue[K].u_queue.wi_handle_low)}}) \
        | (~dut.queue[K].u_queue.push_slot & dut.queue[K].u_queue.busy_soon); \
  end \
  assign tap_queue_nominee[K] = dut.queue[K].u_queue.nominee; \
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : queue_entry``K \
    assign tap_queue_handle[K][slot] = dut.queue[K].u_queue.entry[slot].handle; \
    assign tap_queue_tag[K][slot] = dut.queue[K].u_queue.entry[slot].tag; \
  end \
  assign tap_hold[K] = ~dut.queue[K].u_queue.critical & dut.queue[K].u_queue.overtaken[1] \
      & |(dut.queue[K].u_queue.oldest & dut.queue[K].u_queue.entry_blocked & ~tap_busy_next[K]); \
  assign tap_has_credit[K] = dut.queue[K].u_queue.credit[1] \
      | (dut.queue[K].u_queue.credit[0] & ~dut.queue[K].u_queue.granted_last); \
  assign tap_credit[K] = dut.queue[K].u_queue.credit; \
  assign tap_granted[K] = dut.port_granted[K]; \
  assign tap_nominee_tag[K] = dut.nominee_tag[4 * K +: 4]; \
  assign tap_load[K] = dut.return_path[K].u_return.load; \
  assign tap_second_beat[K] = dut.return_path[K].u_return.second_beat; \
  assign tap_buffer_full[K] = dut.return_path[K].u_return.buffer_full; \
  assign tap_rsp_valid[K] = dut.response_valid[K]; \
  assign tap_rsp_last[K] = dut.response_last[K]; \
  assign tap_rsp_tag[K] = dut.response_tag[K]; \
  assign tap_output_load[K] = dut.u_port``K.u_header_output.output_load; \
  assign tap_skid_read[K] = dut.u_port``K.u_header_output.skid_read; \
  assign tap_skid_valid[K] = dut.u_port``K.u_header_output.skid_valid;

  `PROBE_TAP(0)
  `PROBE_TAP(1)
  `PROBE_TAP(2)
  `PROBE_TAP(3)
  `PROBE_TAP(4)
  `PROBE_TAP(5)
  `PROBE_TAP(6)
  `PROBE_TAP(7)

  wire [3:0]   tap_w0_valid = dut.w0_valid;
  wire [39:0]  tap_w0_handle = dut.w0_handle;
  wire [3:0]   tap_w1_valid = dut.w1_valid;
  wire [39:0]  tap_w1_handle = dut.w1_handle;
  wire [127:0] tap_bank_request = dut.bank_request;
  wire [127:0] tap_bank_grant = dut.bank_grant;
  wire [7:0]   tap_urgent = dut.port_urgent;
  wire [7:0]   tap_critical = dut.port_critical;

  wire         tap_access_request = dut.u_ring_node.access_request;
  wire         tap_access_complete = dut.u_ring_node.complete;
  wire         tap_ring_sync_rst_n = dut.ring_sync_rst_n;
  wire         tap_register_strobe = dut.u_registers.strobe;

  // ---------------------------------------------------------------------------
  // Run control and random numbers

  string  test_name;
  int     seed;
  int     window;
  int     failures;
  longint cycle;
  bit     lanes_on;
  bit     writes_on;
  bit     random_handles;
  bit     independent;
  bit     shared;
  bit     rated;
  bit     ready_low_first;
  bit     ready_released;
  bit     random_ready;
  bit     hot_bank;
  bit     measuring;
  bit     trace;
  int     watch_bank;
  longint watch_from;
  longint watch_to;
  longint unsigned random_state;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(draw() % limit);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("PROBE ERROR %s", message);
  endfunction

  function automatic void figure(string name, string value);
    $display("PROBE FIGURE %s %s", name, value);
  endfunction

  // ---------------------------------------------------------------------------
  // Handles, written by the pipes, read by the lanes and released by the ports

  int     handle_state [4096];
  longint handle_edge [4096];
  int     free_pool [PIPES][1024];
  int     free_count [PIPES];
  int     written [PIPES][WRITTEN_LIMIT];
  int     written_head [PIPES];
  int     written_count [PIPES];
  int     next_in_order [PIPES];
  int     handle_users [4096];

  function automatic void reset_handles();
    for (int h = 0; h < 4096; h++) begin
      handle_state[h] = FREE;
      handle_edge[h] = 0;
      handle_users[h] = 0;
    end
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < 1024; i++) free_pool[p][i] = p * 1024 + i;
      free_count[p] = 1024;
      written_head[p] = 0;
      written_count[p] = 0;
      next_in_order[p] = 0;
    end
  endfunction

  // The handle that pipe p writes next, or -1
  function automatic int next_write(int p);
    int index;
    int h;
    if (written_count[p] >= WRITTEN_LIMIT) return -1;
    if (!random_handles) begin
      h = p * 1024 + next_in_order[p];
      if (handle_state[h] != FREE) return -1;
      next_in_order[p] = (next_in_order[p] + 1) % 1024;
      return h;
    end
    while (free_count[p] > 0) begin
      index = below(free_count[p]);
      h = free_pool[p][index];
      free_count[p]--;
      free_pool[p][index] = free_pool[p][free_count[p]];
      if (handle_state[h] == FREE) return h;
    end
    return -1;
  endfunction

  function automatic void release_handle(int h);
    if (shared) begin
      if (handle_users[h] > 0) handle_users[h]--;
      return;
    end
    if (handle_state[h] != IN_FLIGHT) return;
    handle_state[h] = FREE;
    if (random_handles) begin
      free_pool[h / 1024][free_count[h / 1024]] = h;
      free_count[h / 1024]++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Lanes
  // The traffic manager sends a notice at every rising edge while it holds
  // credit, taking the pipes in turn and each pipe's handles in write order.
  // In the independent run it draws each handle at random from every written
  // handle instead, so that several of a port's reads can fall on one bank.

  int     outstanding [PORTS];
  int     sent [PORTS];
  longint saturated_cycle [PORTS];
  longint credit_wait_cycle [PORTS];
  int     isolated_gap;
  longint isolated_base;

  // Hot bank
  // Lanes 0 and 2 read the hot bank in every lane cycle but one in
  // HOT_SKIP, each from its own 112 handles, and lane 1 sends one read of that
  // bank every HOT_GAP core cycles from the last 32. The skipped lane cycle
  // lets a port catch up after it lost a slot. The handles are written once
  // and then read again and again, so the pipes stay away from the bank, and
  // every notice still follows a write of its handle.
  int     hot_next [PORTS];
  int     hot_tick [PORTS];
  int     hot_written;
  longint hot_due;

  function automatic bit [11:0] hot_handle(int index);
    return {2'(HOT_BANK / 4), 8'(index), 2'(HOT_BANK % 4)};
  endfunction

  function automatic void hot_decide(int k, output bit valid, inout bit [63:0] notice);
    int index;
    valid = 1'b0;
    if (k == 1) begin
      if (cycle < hot_due || outstanding[k] > 0) return;
      hot_due = cycle + longint'(HOT_GAP);
      index = 224 + hot_next[k] % 32;
    end else if (k == 0 || k == 2) begin
      hot_tick[k]++;
      if (hot_tick[k] % HOT_SKIP == 0 || outstanding[k] >= CREDIT) return;
      index = (k / 2) * 112 + hot_next[k] % 112;
    end else begin
      return;
    end
    hot_next[k]++;
    outstanding[k]++;
    sent[k]++;
    notice[11:0] = hot_handle(index);
    valid = 1'b1;
  endfunction

  // Lane phases spread over the lane cycle and moved by the seed
  function automatic real lane_phase(int k);
    real position;
    position = 0.137 + 0.618 * (k + 1) + 0.0377 * seed;
    return position - $floor(position);
  endfunction

  // One written handle at random, as a pipe and an index into its list, that
  // was written before the notice's rising edge
  function automatic bit draw_written(longint rise, output int p, output int index);
    int total;
    int pick;
    total = 0;
    for (int q = 0; q < PIPES; q++) total += written_count[q];
    if (total == 0) return 1'b0;
    pick = below(total);
    for (p = 0; p < PIPES - 1 && pick >= written_count[p]; p++) pick -= written_count[p];
    index = pick;
    return handle_edge[written[p][index]] <= rise;
  endfunction

  function automatic void lane_decide(int k, longint rise, output bit valid, output bit [63:0] notice);
    int p;
    int h;
    int index;
    valid = 1'b0;
    notice = {draw(), draw()};
    if (!lanes_on) return;
    if (hot_bank) begin
      hot_decide(k, valid, notice);
      return;
    end
    if (isolated_gap > 0 && isolated_base + longint'(sent[k] * isolated_gap + 5 * k) > cycle) return;
    if (independent) begin
      if (!draw_written(rise, p, index)) return;
      h = written[p][index];
    end else begin
      p = (k + sent[k]) % PIPES;
      if (written_count[p] == 0) return;
      h = written[p][written_head[p]];
      if (handle_edge[h] > rise) return;
    end
    if (outstanding[k] >= CREDIT) begin
      if (saturated_cycle[k] < 0) saturated_cycle[k] = cycle;
      credit_wait_cycle[k] = cycle;
      return;
    end
    if (shared) begin
      handle_users[h]++;
    end else if (independent) begin
      written_count[p]--;
      written[p][index] = written[p][written_count[p]];
    end else begin
      written_head[p] = (written_head[p] + 1) % WRITTEN_LIMIT;
      written_count[p]--;
    end
    if (!shared) handle_state[h] = IN_FLIGHT;
    outstanding[k]++;
    sent[k]++;
    notice[11:0] = h[11:0];
    valid = 1'b1;
  endfunction

  // In the hot bank run lanes 0 to 2 run at exactly two core cycles. Lanes 0
  // and 2 are one core cycle apart, so that their ports read in alternate
  // cycles, and the seed puts lane 1 in step with one or the other.
  for (genvar k = 0; k < PORTS; k++) begin : lane
    initial begin
      bit valid;
      bit [63:0] notice;
      int quarter [4];
      rx_clk[k] = 1'b0;
      rx_valid[k] = 1'b0;
      rx_data[k] = '0;
      #1;
      if (hot_bank && k < 3) begin
        quarter = '{CORE_HIGH, CORE_LOW, CORE_HIGH, CORE_LOW};
        if (k == 1) #(2300 + CORE_HIGH + (seed % 2) * (CORE_HIGH + CORE_LOW));
        else #(2300 + (k / 2) * (CORE_HIGH + CORE_LOW));
      end else begin
        if (rated) quarter = '{CORE_HIGH, CORE_LOW, CORE_HIGH, CORE_LOW};
        else quarter = '{LANE_QUARTER, LANE_QUARTER - 1, LANE_QUARTER, LANE_QUARTER};
        #(2000 + longint'(LANE_PERIOD * lane_phase(k)));
      end
      forever begin
        lane_decide(k, $time + longint'(quarter[0]), valid, notice);
        rx_valid[k] = valid;
        rx_data[k] = notice[31:0];
        #(quarter[0]) rx_clk[k] = 1'b1;
        #(quarter[1]) rx_data[k] = notice[63:32];
        #(quarter[2]) rx_clk[k] = 1'b0;
        #(quarter[3]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Measurements, per port and per tag

  longint start_cycle [PORTS][16];
  bit     held [PORTS][16];
  longint push_cycle [PORTS][16];
  longint grant_cycle [PORTS][16];
  int     wait_of [PORTS][16];
  longint load_cycle [PORTS][16];
  bit     request_pending [PORTS];

  longint wait_histogram [PORTS][WAIT_BINS];
  int     wait_max [PORTS];
  int     waits_over_limit;
  longint sit_outs;
  longint sit_outs_without_nominee;
  longint grants [PORTS];
  longint latency_clear [LATENCY_BINS];
  longint latency_bank [LATENCY_BINS];
  longint latency_queued [LATENCY_BINS];

  int     cause_history [PORTS][16];
  longint entries_short_cycle [PORTS];
  longint fifo_empty_cycle [PORTS];
  longint allocations [PORTS];
  longint loads [PORTS];
  longint lost [PORTS][CAUSES];
  longint idle_without_reads [PORTS];
  longint entries_histogram [16];
  longint skid_entry_one_reads;
  longint skid_full_cycles;
  string  trace_history [PORTS][24];

  longint open_cycle [PORTS];
  longint vector_cycle [PORTS][$];

  function automatic bit in_window(int k);
    if (!measuring || open_cycle[k] < 0 || cycle < open_cycle[k]) return 1'b0;
    return vector_cycle[k].size() < window;
  endfunction

  // Why port k got no grant in this cycle, judged as the allocator saw it
  function automatic int cause_now(int k);
    int oldest;
    bit [11:0] h;
    int pipe;
    if (tap_granted[k]) return CAUSE_GRANT;
    if (tap_queue_valid[k] != '0) begin
      if (!tap_has_credit[k]) return CAUSE_NO_CREDIT;
      if (tap_queue_nominee[k] != '0) return CAUSE_ROUND_ROBIN;
      if (tap_hold[k]) return CAUSE_HOLD;
      oldest = -1;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (tap_queue_valid[k][slot]
            && (oldest < 0 || push_cycle[k][tap_queue_tag[k][slot]] < push_cycle[k][tap_queue_tag[k][oldest]])) begin
          oldest = slot;
        end
      end
      if (tap_queue_passed[k][oldest]) return CAUSE_ROUND_ROBIN;
      h = tap_queue_handle[k][oldest];
      pipe = int'(h[11:10]);
      if (tap_w0_valid[pipe] && tap_w0_handle[10 * pipe +: 10] == h[9:0]) return CAUSE_BLOCKED;
      if (tap_w1_valid[pipe] && tap_w1_handle[10 * pipe +: 2] == h[1:0]) return CAUSE_BANK_WRITE;
      return CAUSE_BLOCKED;
    end
    if (cycle - entries_short_cycle[k] <= 2) return CAUSE_ENTRIES;
    if (cycle - fifo_empty_cycle[k] <= 2 && cycle - credit_wait_cycle[k] <= 10) return CAUSE_TM_CREDIT;
    return CAUSE_NO_REQUEST;
  endfunction

  function automatic void trace_port(int k);
    string line;
    line = $sformatf("cycle %0d queue %b blocked %b passed %b nominee %b hold %b credit %b grant %b buffer %b load %b entries %0d",
                     cycle, tap_queue_valid[k], tap_queue_blocked[k], tap_queue_passed[k], tap_queue_nominee[k],
                     tap_hold[k], tap_credit[k], tap_granted[k], tap_buffer_full[k], tap_load[k], tap_entries_used[k]);
    for (int b = 0; b < 16; b++) begin
      if (tap_bank_request[16 * k + b]) begin
        line = {line, $sformatf(" | bank %0d:", b)};
        for (int other = 0; other < PORTS; other++) begin
          if (tap_bank_request[16 * other + b]) begin
            line = {line, $sformatf(" p%0d%s%s%s", other, tap_urgent[other] ? "u" : "", tap_critical[other] ? "c" : "",
                                    tap_bank_grant[8 * b + other] ? "*" : "")};
          end
        end
      end
    end
    trace_history[k][int'(cycle % TRACE_DEPTH)] = line;
  endfunction

  function automatic void measure_port(int k);
    int tag;
    int latency;
    int cause;

    // Request register, a new request or one still waiting for req_ready
    if (tap_req_valid[k]) begin
      tag = int'(tap_req_tag[k]);
      if (!request_pending[k]) begin
        start_cycle[k][tag] = cycle;
        held[k][tag] = 1'b0;
      end
      if (!tap_req_ready[k]) held[k][tag] = 1'b1;
      if (tap_req_ready[k]) push_cycle[k][tag] = cycle + 1;
    end
    request_pending[k] = tap_req_valid[k] && !tap_req_ready[k];

    // Grant
    if (tap_granted[k]) begin
      tag = int'(tap_nominee_tag[k]);
      grant_cycle[k][tag] = cycle;
      grants[k]++;
      wait_of[k][tag] = int'(cycle - push_cycle[k][tag]);
      if (measuring) begin
        wait_histogram[k][wait_of[k][tag] < WAIT_BINS ? wait_of[k][tag] : WAIT_BINS - 1]++;
        if (wait_of[k][tag] > wait_max[k]) wait_max[k] = wait_of[k][tag];
      end
    end

    // Sit-outs, and those after which the port nominates nothing
    if (measuring && |tap_queue_passed[k]) begin
      sit_outs++;
      if (tap_queue_nominee[k] == '0) sit_outs_without_nominee++;
    end

    // Wait limit
    // Each queued read is checked as it passes the limit, so one that is
    // never granted fails as well.
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (tap_queue_valid[k][slot] && cycle - push_cycle[k][tap_queue_tag[k][slot]] == longint'(WAIT_LIMIT + 1)) begin
        waits_over_limit++;
        if (waits_over_limit <= 5) begin
          fail($sformatf("port %0d read of handle %03h waits more than %0d cycles, queued at cycle %0d", k,
                         tap_queue_handle[k][slot], WAIT_LIMIT, push_cycle[k][tap_queue_tag[k][slot]]));
        end else begin
          failures++;
        end
      end
    end

    // Return register, beat 0
    if (tap_rsp_valid[k] && !tap_rsp_last[k]) load_cycle[k][tap_rsp_tag[k]] = cycle;

    // Partition response register, beat 1
    if (tap_beat_valid[k] && tap_beat_last[k]) begin
      tag = int'(tap_beat_tag[k]);
      latency = int'(cycle - start_cycle[k][tag]);
      if (latency >= LATENCY_BINS) latency = LATENCY_BINS - 1;
      if (wait_of[k][tag] > FIRST_NOMINATION) latency_bank[latency]++;
      else if (held[k][tag] || load_cycle[k][tag] - grant_cycle[k][tag] > 4) latency_queued[latency]++;
      else latency_clear[latency]++;
    end

    // Lost return slots
    // A return register that could load and does not has missed a grant three
    // cycles earlier, so the cause is looked up there.
    if (!tap_fifo_empty[k] && !tap_entry_available[k]) entries_short_cycle[k] = cycle;
    if (tap_fifo_empty[k]) fifo_empty_cycle[k] = cycle;
    cause = cause_now(k);
    if (tap_alloc[k]) allocations[k]++;
    if (trace) trace_port(k);
    if (!tap_second_beat[k] && !tap_load[k] && in_window(k)) begin
      if (allocations[k] > loads[k]) begin
        lost[k][cause_history[k][int'((cycle - 3) % HISTORY)]]++;
        if (trace) begin
          $display("lost return cycle on port %0d", k);
          for (longint back = TRACE_DEPTH - 1; back >= 0; back--) $display("  %s", trace_history[k][int'((cycle - back) % TRACE_DEPTH)]);
        end
      end else begin
        idle_without_reads[k]++;
      end
    end
    if (tap_load[k]) loads[k]++;
    cause_history[k][int'(cycle % HISTORY)] = cause;
    if (in_window(k)) entries_histogram[tap_entries_used[k]]++;

    // Skid buffer
    if (tap_output_load[k] && tap_skid_valid[k] != 2'b00 && tap_skid_read[k]) skid_entry_one_reads++;
    if (tap_skid_valid[k] == 2'b11) skid_full_cycles++;
  endfunction

  // One bank's queued reads and writes, cycle by cycle
  function automatic void watch();
    string line;
    int pipe;
    pipe = watch_bank / 4;
    line = $sformatf("bank %0d cycle %0d w0 %0d w1 %0d:", watch_bank, cycle,
                     tap_w0_valid[pipe] && int'(tap_w0_handle[10 * pipe +: 2]) == watch_bank % 4,
                     tap_w1_valid[pipe] && int'(tap_w1_handle[10 * pipe +: 2]) == watch_bank % 4);
    for (int k = 0; k < PORTS; k++) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (tap_queue_valid[k][slot] && int'({tap_queue_handle[k][slot][11:10], tap_queue_handle[k][slot][1:0]}) == watch_bank) begin
          line = {line, $sformatf(" p%0d.%0d%s%s%s%s", k, slot, tap_queue_blocked[k][slot] ? "b" : "",
                                  tap_queue_nominee[k][slot] ? "n" : "", tap_bank_grant[8 * watch_bank + k] ? "*" : "",
                                  tap_has_credit[k] ? "" : "-")};
        end
      end
    end
    $display("%s", line);
  endfunction

  // ---------------------------------------------------------------------------
  // Core side: sample, then drive the inputs for the next rising edge

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_LOW) core_clk = 1'b1;
      #(CORE_HIGH) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  always @(negedge core_clk) begin
    int h;
    int index;
    if (ready_low_first && lanes_on && !ready_released) begin
      ready_released = 1'b1;
      for (int k = 0; k < PORTS; k++) begin
        if (outstanding[k] < CREDIT) ready_released = 1'b0;
      end
    end
    if (watch_bank >= 0 && cycle >= watch_from && cycle <= watch_to) watch();
    for (int k = 0; k < PORTS; k++) measure_port(k);

    for (int k = 0; k < PORTS; k++) begin
      if (rel_valid[k]) begin
        release_handle(int'(rel_handle[k]));
        if (outstanding[k] > 0) outstanding[k]--;
      end
      if (hv_valid[k] && hv_ready[k]) begin
        if (saturated_cycle[k] >= 0 && open_cycle[k] < 0) open_cycle[k] = saturated_cycle[k] + 64;
        if (measuring && open_cycle[k] >= 0 && cycle + 1 >= open_cycle[k] && vector_cycle[k].size() < window) begin
          vector_cycle[k].push_back(cycle + 1);
        end
      end
      hv_ready[k] = random_ready ? draw() % 2 == 0 : !ready_low_first || ready_released;
    end

    for (int p = 0; p < PIPES; p++) begin
      wr_valid[p] = 1'b0;
      wr_handle[p] = draw()[11:0];
      wr_context[p] = {draw()[23:0], draw(), draw(), draw()};
      if (writes_on && hot_bank) begin
        if (p == HOT_BANK / 4 && hot_written < 256) begin
          wr_valid[p] = 1'b1;
          wr_handle[p] = hot_handle(hot_written);
          hot_written++;
        end
      end else if (writes_on) begin
        h = next_write(p);
        if (h >= 0) begin
          wr_valid[p] = 1'b1;
          wr_handle[p] = h[11:0];
          handle_state[h] = WRITTEN;
          handle_edge[h] = $time + longint'(CORE_LOW);
          written[p][(written_head[p] + written_count[p]) % WRITTEN_LIMIT] = h;
          written_count[p]++;
        end else if (shared && written_count[p] > 0) begin
          // A full pool gives up a handle that no port holds for a fresh one
          index = below(written_count[p]);
          h = written[p][index];
          if (handle_users[h] == 0) begin
            handle_state[h] = FREE;
            free_pool[p][free_count[p]] = h;
            free_count[p]++;
            written_count[p]--;
            written[p][index] = written[p][written_count[p]];
            h = next_write(p);
            if (h >= 0) begin
              wr_valid[p] = 1'b1;
              wr_handle[p] = h[11:0];
              handle_state[h] = WRITTEN;
              handle_edge[h] = $time + longint'(CORE_LOW);
              written[p][written_count[p]] = h;
              written_count[p]++;
            end
          end
        end else if (independent && written_count[p] > 0) begin
          // Keep the pipe writing in every cycle
          wr_valid[p] = 1'b1;
          wr_handle[p] = written[p][below(written_count[p])][11:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring master

  initial begin
    ring_clk = 1'b0;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  bit        ring_after_header;
  bit        response_seen;
  bit [31:0] response_header;
  bit [31:0] response_data;
  bit        bounce_seen;
  bit [31:0] sent_header;
  bit        request_before;
  bit        strobe_since_request;
  int        stale_completions;
  int        ring_checks;

  // Ring output words, sampled between edges
  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      if (!ring_after_header) begin
        response_header = ring_out_data;
        ring_after_header = 1'b1;
      end else begin
        ring_after_header = 1'b0;
        if (response_header[31] && response_header[29:24] == 6'd1) begin
          response_seen = 1'b1;
          response_data = ring_out_data;
        end else if (response_header == sent_header) begin
          bounce_seen = 1'b1;
        end
      end
    end else begin
      ring_after_header = 1'b0;
    end
  end

  // Stale acknowledge
  // Every access that the node completes must have been carried out by the
  // registers after its request rose.
  always @(posedge core_clk) begin
    request_before <= tap_access_request;
    if (tap_access_request && !request_before) strobe_since_request <= 1'b0;
    else if (tap_register_strobe) strobe_since_request <= 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && tap_ring_sync_rst_n && tap_access_complete) begin
      ring_checks++;
      if (!strobe_since_request) begin
        stale_completions++;
        fail($sformatf("ring node completed an access at %0t ps that the registers never carried out", $time));
      end
    end
  end

  task automatic ring_frame(bit [31:0] header, bit [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    sent_header = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // One access, repeated while the node passes it on
  task automatic ring_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] result, output bit done);
    bit [31:0] header;
    header = {1'b0, write, 6'd1, 8'h00, address};
    done = 1'b0;
    result = '0;
    for (int attempt = 0; attempt < 8 && !done; attempt++) begin
      response_seen = 1'b0;
      bounce_seen = 1'b0;
      ring_frame(header, data);
      for (int waited = 0; waited < 40 && !response_seen && !bounce_seen; waited++) @(negedge ring_clk);
      if (response_seen) begin
        done = 1'b1;
        result = response_data;
        if (response_header != {1'b1, write, 6'd1, 8'h00, address}) begin
          fail($sformatf("ring response header %08h for request %08h", response_header, header));
        end
      end
    end
  endtask

  // Ring resets of 60 ps to 2.1 ns, and one of four ring cycles, at offsets
  // across an access, each followed by a write and a read from the fourth
  // ring_clk edge after the reset rises
  task automatic ring_reset_run();
    int widths [6] = '{60, 350, 800, 1300, 2100, 16000};
    bit [31:0] value;
    bit [31:0] result;
    bit done;
    for (int w = 0; w < 6; w++) begin
      for (int offset = 0; offset < 48000; offset += 1100) begin
        value = {15'd0, 1'b1, 1'b0, draw()[14:0]};
        ring_access(1'b1, 16'h0003, value, result, done);
        if (!done || result != value) fail($sformatf("ring write before the reset: %08h, done %0d", result, done));

        fork
          ring_frame({1'b0, offset % 2200 < 1100, 6'd1, 8'h00, 16'h0003}, {15'd0, 1'b1, 1'b0, draw()[14:0]});
          begin
            #(offset);
            ring_rst_n = 1'b0;
            #(widths[w]);
            ring_rst_n = 1'b1;
          end
        join
        repeat (3) @(posedge ring_clk);

        value = {15'd0, 1'b1, 1'b0, draw()[14:0]};
        ring_access(1'b1, 16'h0003, value, result, done);
        if (!done || result != value) begin
          fail($sformatf("write after a %0d ps ring reset at offset %0d: response %08h, done %0d", widths[w], offset, result, done));
        end
        ring_access(1'b0, 16'h0003, 32'd0, result, done);
        if (!done || result != value) begin
          fail($sformatf("read after a %0d ps ring reset at offset %0d: %08h, expected %08h", widths[w], offset, result, value));
        end
      end
    end
    figure("ring_reset_completions_checked", $sformatf("%0d", ring_checks));
    figure("ring_stale_acknowledges", $sformatf("%0d", stale_completions));
    if (ring_checks == 0) fail("no ring access completed, so the acknowledge is unchecked");
  endtask

  // ---------------------------------------------------------------------------
  // Reports

  function automatic void report_throughput();
    real worst;
    real port_figure;
    int  worst_lost;
    int  port_lost;
    int  first;
    int  last;
    longint total [CAUSES];
    string names [CAUSES] = '{"grant", "no_request", "round_robin", "bank_write", "blocked", "no_credit",
                              "entries", "tm_credit", "held_for_oldest"};
    string line;

    // Each end of the window is the vector that left earliest against a
    // two-cycle grid among the first or the last 50, as in the sign-off
    // testbench, so a word returned out of order near an end costs nothing.
    worst = 0.0;
    for (int k = 0; k < PORTS; k++) begin
      if (vector_cycle[k].size() < window) begin
        fail($sformatf("port %0d delivered %0d of %0d vectors in its window", k, vector_cycle[k].size(), window));
        continue;
      end
      first = 0;
      last = window - 1;
      for (int i = 0; i < 50; i++) begin
        int j;
        j = window - 1 - i;
        if (vector_cycle[k][i] - longint'(2 * i) < vector_cycle[k][first] - longint'(2 * first)) first = i;
        if (vector_cycle[k][j] - longint'(2 * j) < vector_cycle[k][last] - longint'(2 * last)) last = j;
      end
      port_figure = real'(vector_cycle[k][last] - vector_cycle[k][first]) / real'(last - first);
      $display("port %0d: %0.4f cycles per vector, window opened at cycle %0d", k, port_figure, open_cycle[k]);
      if (port_figure > worst) worst = port_figure;
    end
    figure("cycles_per_vector", $sformatf("%0.4f", worst));
    if (worst > VECTOR_GOAL) fail($sformatf("%0.4f cycles per vector, above %0.1f", worst, VECTOR_GOAL));

    for (int c = 0; c < CAUSES; c++) total[c] = 0;
    worst_lost = 0;
    for (int k = 0; k < PORTS; k++) begin
      port_lost = 0;
      line = $sformatf("port %0d lost return cycles:", k);
      for (int c = 1; c < CAUSES; c++) begin
        total[c] += lost[k][c];
        port_lost += int'(lost[k][c]);
        line = {line, $sformatf(" %s %0d", names[c], lost[k][c])};
      end
      $display("%s, idle with no read outstanding %0d", line, idle_without_reads[k]);
      if (port_lost > worst_lost) worst_lost = port_lost;
    end
    for (int c = 1; c < CAUSES; c++) figure($sformatf("lost_cycles_%s", names[c]), $sformatf("%0d", total[c]));
    figure("lost_slots_worst_port", $sformatf("%0.1f", real'(worst_lost) / 2.0));

    line = "context buffer entries in use (entries:port cycles):";
    for (int b = 0; b < 16; b++) begin
      if (entries_histogram[b] != 0) line = {line, $sformatf(" %0d:%0d", b, entries_histogram[b])};
    end
    $display("%s", line);
  endfunction

  function automatic void report_waits();
    int worst;
    longint count;
    longint at_least;
    string line;
    worst = 0;
    for (int k = 0; k < PORTS; k++) begin
      line = $sformatf("port %0d request-to-grant waits (cycles:count):", k);
      for (int b = 0; b < WAIT_BINS; b++) begin
        if (wait_histogram[k][b] != 0) line = {line, $sformatf(" %0d:%0d", b, wait_histogram[k][b])};
      end
      $display("%s", line);
      figure($sformatf("wait_max_port%0d", k), $sformatf("%0d", wait_max[k]));
      if (wait_max[k] > worst) worst = wait_max[k];
    end
    figure("wait_max", $sformatf("%0d", worst));
    figure("waits_over_limit", $sformatf("%0d", waits_over_limit));
    figure("sit_outs", $sformatf("%0d", sit_outs));
    figure("sit_outs_without_nominee", $sformatf("%0d", sit_outs_without_nominee));
    for (int limit = 4; limit <= 16; limit += 4) begin
      at_least = 0;
      count = 0;
      for (int k = 0; k < PORTS; k++) begin
        for (int b = 0; b < WAIT_BINS; b++) begin
          count += wait_histogram[k][b];
          if (b >= limit) at_least += wait_histogram[k][b];
        end
      end
      figure($sformatf("waits_of_%0d_or_more_per_million", limit),
             $sformatf("%0d", count == 0 ? 0 : at_least * 1000000 / count));
    end
  endfunction

  // A read is without contention when it left the request register at once,
  // was granted in the first cycle in which its queue could nominate it and
  // went straight into the return register.
  function automatic void report_latency();
    int clear_max;
    int clear_min;
    int bank_max;
    int queued_max;
    longint clear_count;
    clear_max = -1;
    clear_min = -1;
    bank_max = -1;
    queued_max = -1;
    clear_count = 0;
    for (int b = 0; b < LATENCY_BINS; b++) begin
      if (latency_clear[b] != 0) begin
        clear_max = b;
        if (clear_min < 0) clear_min = b;
        clear_count += latency_clear[b];
      end
      if (latency_bank[b] != 0) bank_max = b;
      if (latency_queued[b] != 0) queued_max = b;
    end
    figure("latency_without_contention_reads", $sformatf("%0d", clear_count));
    figure("latency_without_contention_min", $sformatf("%0d", clear_min));
    figure("latency_without_contention_max", $sformatf("%0d", clear_max));
    figure("latency_bank_contention_max", $sformatf("%0d", bank_max));
    figure("latency_queued_max", $sformatf("%0d", queued_max));
    if (clear_count == 0) fail("no read without contention was measured, so the latency limit is unchecked");
    if (clear_max > LATENCY_LIMIT) fail($sformatf("a read without contention took %0d cycles, above %0d", clear_max, LATENCY_LIMIT));
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit windows_full();
    for (int k = 0; k < PORTS; k++) begin
      if (vector_cycle[k].size() < window) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic settle();
    lanes_on = 1'b0;
    writes_on = 1'b0;
    for (int waited = 0; waited < 2000; waited++) begin
      core_cycles(1);
      if (waited > 50 && outstanding.sum() == 0) break;
    end
    if (outstanding.sum() != 0) fail($sformatf("%0d notices were never released", outstanding.sum()));
  endtask

  // All lanes at one notice per lane cycle, all pipes at one write per cycle
  task automatic full_load(int limit);
    writes_on = 1'b1;
    core_cycles(64);
    lanes_on = 1'b1;
    measuring = 1'b1;
    for (int waited = 0; waited < limit && !windows_full(); waited += 100) core_cycles(100);
    measuring = 1'b0;
    settle();
  endtask

  // One read at a time on each lane, with the pipes idle
  task automatic isolated();
    writes_on = 1'b1;
    core_cycles(200);
    writes_on = 1'b0;
    core_cycles(20);
    isolated_gap = 40;
    isolated_base = cycle;
    for (int k = 0; k < PORTS; k++) sent[k] = 0;
    measuring = 1'b1;
    lanes_on = 1'b1;
    core_cycles(3000);
    measuring = 1'b0;
    isolated_gap = 0;
    settle();
  endtask

  // Two ports keep the hot bank busy and a third reads it now and then
  task automatic hot_bank_run();
    writes_on = 1'b1;
    core_cycles(300);
    writes_on = 1'b0;
    core_cycles(20);
    hot_due = cycle + 200;
    measuring = 1'b1;
    lanes_on = 1'b1;
    core_cycles(HOT_CYCLES);
    measuring = 1'b0;
    settle();
    for (int k = 0; k < 3; k++) figure($sformatf("hot_bank_grants_port%0d", k), $sformatf("%0d", grants[k]));
    if (grants[0] < longint'(HOT_CYCLES / 4) || grants[2] < longint'(HOT_CYCLES / 4)) fail("the hot bank was not kept busy, so the case is unchecked");
    if (sent[1] < 16) fail("lane 1 sent too few reads, so the case is unchecked");
  endtask

  // Full load with hv_ready dropped at random on every port
  task automatic backpressure();
    writes_on = 1'b1;
    core_cycles(64);
    lanes_on = 1'b1;
    measuring = 1'b1;
    core_cycles(8000);
    measuring = 1'b0;
    random_ready = 1'b0;
    settle();
    figure("skid_entry_one_reads", $sformatf("%0d", skid_entry_one_reads));
    figure("skid_full_cycles", $sformatf("%0d", skid_full_cycles));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("window=%d", window)) window = 4000;
    if (!$value$plusargs("watch_bank=%d", watch_bank)) watch_bank = -1;
    if (!$value$plusargs("watch_from=%d", watch_from)) watch_from = 0;
    if (!$value$plusargs("watch_to=%d", watch_to)) watch_to = 0;
    trace = $test$plusargs("trace");
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'd1000003);
    failures = 0;
    cycle = 0;
    lanes_on = 1'b0;
    writes_on = 1'b0;
    measuring = 1'b0;
    isolated_gap = 0;
    isolated_base = 0;
    random_handles = test_name != "in_order";
    independent = test_name == "independent";
    shared = independent && $test$plusargs("shared");
    rated = $test$plusargs("rated");
    ready_low_first = $test$plusargs("ready_low_first");
    ready_released = 1'b0;
    random_ready = test_name == "backpressure";
    hot_bank = test_name == "hot_bank";
    waits_over_limit = 0;
    sit_outs = 0;
    sit_outs_without_nominee = 0;
    hot_written = 0;
    hot_due = 0;
    reset_handles();
    for (int k = 0; k < PORTS; k++) begin
      outstanding[k] = 0;
      sent[k] = 0;
      saturated_cycle[k] = -1;
      credit_wait_cycle[k] = -1000;
      entries_short_cycle[k] = -1000;
      fifo_empty_cycle[k] = -1000;
      open_cycle[k] = -1;
      wait_max[k] = 0;
      grants[k] = 0;
      hot_next[k] = 0;
      hot_tick[k] = 0;
      request_pending[k] = 1'b0;
      hv_ready[k] = 1'b1;
      rx_rst_n[k] = 1'b0;
    end
    for (int p = 0; p < PIPES; p++) wr_valid[p] = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    #(40000);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int k = 0; k < PORTS; k++) rx_rst_n[k] = 1'b1;
    #(20000);

    $display("PROBE RUN %s seed %0d", test_name, seed);
    case (test_name)
      "in_order", "random", "independent": begin
        full_load(6000 + 4 * window);
        report_throughput();
        report_waits();
        report_latency();
      end
      "isolated": begin
        isolated();
        report_latency();
      end
      "hot_bank": begin
        hot_bank_run();
        report_waits();
      end
      "backpressure": backpressure();
      "ring_reset": ring_reset_run();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0) $display("PROBE PASS");
    else $display("PROBE FAIL %0d errors", failures);
    $finish;
  end

endmodule
