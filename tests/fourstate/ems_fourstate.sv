// Four-state simulation of ems after every reset, with idle inputs
`timescale 1ps/1ps

module ems_fourstate;

  localparam integer CORE_PERIOD = 833;
  localparam integer LANE_PERIOD = 1667;
  localparam integer RING_PERIOD = 4000;
  localparam integer SCAN_PERIOD = 10000;
  localparam integer RESET_CYCLES = 6;
  localparam integer RELEASE_EDGES = 4;
  localparam integer CHECK_CYCLES = 64;

  // Clocks, each lane at its own phase
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg [7:0] rx_clk = 8'd0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane_clock
      initial begin
        #(150 * lane + 100);
        forever #(LANE_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
      end
    end
  endgenerate

  // Resets and idle inputs
  reg core_rst_n;
  reg ring_rst_n;
  reg [7:0] rx_rst_n;

  wire [39:0] scan_out;
  wire [7:0] rel_valid;
  wire [7:0] hv_valid;
  wire ring_out_valid;

  ems dut (
      .core_clk (core_clk), .core_rst_n (core_rst_n),
      .wr_valid0 (1'b0), .wr_handle0 (12'd0), .wr_context0 (120'd0),
      .wr_valid1 (1'b0), .wr_handle1 (12'd0), .wr_context1 (120'd0),
      .wr_valid2 (1'b0), .wr_handle2 (12'd0), .wr_context2 (120'd0),
      .wr_valid3 (1'b0), .wr_handle3 (12'd0), .wr_context3 (120'd0),
      .rx_clk0 (rx_clk[0]), .rx_rst_n0 (rx_rst_n[0]), .rx_data0 (32'd0), .rx_valid0 (1'b0),
      .rx_clk1 (rx_clk[1]), .rx_rst_n1 (rx_rst_n[1]), .rx_data1 (32'd0), .rx_valid1 (1'b0),
      .rx_clk2 (rx_clk[2]), .rx_rst_n2 (rx_rst_n[2]), .rx_data2 (32'd0), .rx_valid2 (1'b0),
      .rx_clk3 (rx_clk[3]), .rx_rst_n3 (rx_rst_n[3]), .rx_data3 (32'd0), .rx_valid3 (1'b0),
      .rx_clk4 (rx_clk[4]), .rx_rst_n4 (rx_rst_n[4]), .rx_data4 (32'd0), .rx_valid4 (1'b0),
      .rx_clk5 (rx_clk[5]), .rx_rst_n5 (rx_rst_n[5]), .rx_data5 (32'd0), .rx_valid5 (1'b0),
      .rx_clk6 (rx_clk[6]), .rx_rst_n6 (rx_rst_n[6]), .rx_data6 (32'd0), .rx_valid6 (1'b0),
      .rx_clk7 (rx_clk[7]), .rx_rst_n7 (rx_rst_n[7]), .rx_data7 (32'd0), .rx_valid7 (1'b0),
      .rel_valid0 (rel_valid[0]), .rel_handle0 (),
      .rel_valid1 (rel_valid[1]), .rel_handle1 (),
      .rel_valid2 (rel_valid[2]), .rel_handle2 (),
      .rel_valid3 (rel_valid[3]), .rel_handle3 (),
      .rel_valid4 (rel_valid[4]), .rel_handle4 (),
      .rel_valid5 (rel_valid[5]), .rel_handle5 (),
      .rel_valid6 (rel_valid[6]), .rel_handle6 (),
      .rel_valid7 (rel_valid[7]), .rel_handle7 (),
      .hv_valid0 (hv_valid[0]), .hv_data0 (), .hv_ready0 (1'b1),
      .hv_valid1 (hv_valid[1]), .hv_data1 (), .hv_ready1 (1'b1),
      .hv_valid2 (hv_valid[2]), .hv_data2 (), .hv_ready2 (1'b1),
      .hv_valid3 (hv_valid[3]), .hv_data3 (), .hv_ready3 (1'b1),
      .hv_valid4 (hv_valid[4]), .hv_data4 (), .hv_ready4 (1'b1),
      .hv_valid5 (hv_valid[5]), .hv_data5 (), .hv_ready5 (1'b1),
      .hv_valid6 (hv_valid[6]), .hv_data6 (), .hv_ready6 (1'b1),
      .hv_valid7 (hv_valid[7]), .hv_data7 (), .hv_ready7 (1'b1),
      .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
      .ring_in_valid (1'b0), .ring_in_data (32'd0),
      .ring_out_valid (ring_out_valid), .ring_out_data (),
      .scan_clk (scan_clk), .scan_mode (1'b0), .scan_en (1'b0),
      .scan_in (40'd0), .scan_out (scan_out)
  );

  // Control signals at each partition boundary, in the order printed on a failure
  `define PORT_CONTROL(port) {port.req_valid, port.req_ready, port.rsp_valid, port.rsp_last, port.cfg_enable, \
      port.evt_framing, port.evt_lone, port.evt_overflow, port.evt_corrected, port.evt_uncorrectable}
  localparam PORT_NAMES = "req_valid req_ready rsp_valid rsp_last cfg_enable evt_framing evt_lone evt_overflow evt_corrected evt_uncorrectable";

  wire [9:0] port_control [0:7];
  assign port_control[0] = `PORT_CONTROL(dut.u_port0);
  assign port_control[1] = `PORT_CONTROL(dut.u_port1);
  assign port_control[2] = `PORT_CONTROL(dut.u_port2);
  assign port_control[3] = `PORT_CONTROL(dut.u_port3);
  assign port_control[4] = `PORT_CONTROL(dut.u_port4);
  assign port_control[5] = `PORT_CONTROL(dut.u_port5);
  assign port_control[6] = `PORT_CONTROL(dut.u_port6);
  assign port_control[7] = `PORT_CONTROL(dut.u_port7);

  // Reset domains: 0 core, 1 ring, 2 to 9 the lanes
  // A reset named by +skip_reset=PORT is held high from time zero, as the check's bad input.
  wire [9:0] domain_clock = {rx_clk, ring_clk, core_clk};
  reg [9:0] released = 10'd0;
  reg [8*16-1:0] skipped = "";

  function [8*16-1:0] reset_name(input integer domain);
    begin
      case (domain)
        0: reset_name = "core_rst_n";
        1: reset_name = "ring_rst_n";
        default: begin
          reset_name = "rx_rst_n0";
          reset_name[7:0] = "0" + domain - 2;
        end
      endcase
    end
  endfunction

  task set_reset(input integer domain, input value);
    begin
      case (domain)
        0: core_rst_n = value;
        1: ring_rst_n = value;
        default: rx_rst_n[domain - 2] = value;
      endcase
    end
  endtask

  integer reset_domain;
  reg skip_found;
  initial begin
    if ($value$plusargs("skip_reset=%s", skipped)) begin
      $display("%0s is held high from time zero", skipped);
    end
    skip_found = skipped == "";
    for (reset_domain = 0; reset_domain < 10; reset_domain = reset_domain + 1) begin
      set_reset(reset_domain, skipped == reset_name(reset_domain));
      skip_found = skip_found | (skipped == reset_name(reset_domain));
    end
    if (!skip_found) begin
      $display("FOURSTATE FAIL: no reset is called %0s", skipped);
      $fatal(1);
    end
  end

  genvar domain;
  generate
    for (domain = 0; domain < 10; domain = domain + 1) begin : g_reset
      initial begin
        #1;
        repeat (RESET_CYCLES) @(posedge domain_clock[domain]);
        @(negedge domain_clock[domain]);
        set_reset(domain, 1'b1);
        repeat (RELEASE_EDGES) @(posedge domain_clock[domain]);
        released[domain] = 1'b1;
      end
    end
  endgenerate

  // Check
  // From the fourth edge after the last release, control outputs are sampled at every core_clk
  // falling edge and every ring_clk falling edge for CHECK_CYCLES core cycles.
  integer unknown;
  integer port;
  reg checking;

  task check(input [8*24-1:0] name, input [63:0] value);
    begin
      if (^value === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("%0t ps: %0s is %0h", $time, name, value);
        end
      end
    end
  endtask

  task check_all;
    begin
      check("rel_valid[7:0]", rel_valid);
      check("hv_valid[7:0]", hv_valid);
      check("ring_out_valid", ring_out_valid);
      check("scan_out[39:0]", scan_out);
      for (port = 0; port < 8; port = port + 1) begin
        if (^port_control[port] === 1'bx) begin
          unknown = unknown + 1;
          if (unknown <= 10) begin
            $display("%0t ps: u_port%0d {%0s} is %b", $time, port, PORT_NAMES, port_control[port]);
          end
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_all;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_all;
    end
  end

  integer cycle;
  initial begin
    unknown = 0;
    checking = 1'b0;
    wait (&released);
    checking = 1'b1;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    checking = 1'b0;
    if (unknown != 0) begin
      $display("FOURSTATE FAIL: %0d unknown control samples after reset", unknown);
      $fatal(1);
    end
    $display("FOURSTATE PASS: no unknown control output for %0d core cycles after every reset", CHECK_CYCLES);
    $finish;
  end

  initial begin
    #(1000 * CORE_PERIOD);
    $display("FOURSTATE FAIL: time-out");
    $fatal(1);
  end

endmodule
