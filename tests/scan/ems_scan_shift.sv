// Scan shift simulation of a stitched netlist through every chain
`timescale 1ps/1ps

module ems_scan_shift;

  localparam integer PERIOD = 10000;
  localparam integer MAX_BITS = 16384;
  localparam integer EXTRA_BITS = 256;

`ifdef SCAN_LEVEL_EMS
  localparam integer CHAINS = 40;
`else
  localparam integer CHAINS = 4;
`endif

  reg shift_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Device under test in shift mode
  // Functional inputs are held at idle values, and the functional clocks at 0.
`ifdef SCAN_LEVEL_EMS
  ems dut (
      .core_clk (1'b0), .core_rst_n (1'b1),
      .wr_valid0 (1'b0), .wr_handle0 (12'd0), .wr_context0 (120'd0),
      .wr_valid1 (1'b0), .wr_handle1 (12'd0), .wr_context1 (120'd0),
      .wr_valid2 (1'b0), .wr_handle2 (12'd0), .wr_context2 (120'd0),
      .wr_valid3 (1'b0), .wr_handle3 (12'd0), .wr_context3 (120'd0),
      .rx_clk0 (1'b0), .rx_rst_n0 (1'b1), .rx_data0 (32'd0), .rx_valid0 (1'b0),
      .rx_clk1 (1'b0), .rx_rst_n1 (1'b1), .rx_data1 (32'd0), .rx_valid1 (1'b0),
      .rx_clk2 (1'b0), .rx_rst_n2 (1'b1), .rx_data2 (32'd0), .rx_valid2 (1'b0),
      .rx_clk3 (1'b0), .rx_rst_n3 (1'b1), .rx_data3 (32'd0), .rx_valid3 (1'b0),
      .rx_clk4 (1'b0), .rx_rst_n4 (1'b1), .rx_data4 (32'd0), .rx_valid4 (1'b0),
      .rx_clk5 (1'b0), .rx_rst_n5 (1'b1), .rx_data5 (32'd0), .rx_valid5 (1'b0),
      .rx_clk6 (1'b0), .rx_rst_n6 (1'b1), .rx_data6 (32'd0), .rx_valid6 (1'b0),
      .rx_clk7 (1'b0), .rx_rst_n7 (1'b1), .rx_data7 (32'd0), .rx_valid7 (1'b0),
      .hv_ready0 (1'b0), .hv_ready1 (1'b0), .hv_ready2 (1'b0), .hv_ready3 (1'b0),
      .hv_ready4 (1'b0), .hv_ready5 (1'b0), .hv_ready6 (1'b0), .hv_ready7 (1'b0),
      .ring_clk (1'b0), .ring_rst_n (1'b1), .ring_in_valid (1'b0), .ring_in_data (32'd0),
      .scan_clk (shift_clk), .scan_mode (1'b1), .scan_en (1'b1),
      .scan_in (scan_in), .scan_out (scan_out)
  );
`else
  // The partition has no scan clock port. In shift its core_clk pin carries the scan clock,
  // and the lane domain follows it through the rx_clk mux.
  ems_port dut (
      .core_clk (shift_clk), .core_rst_n (1'b1),
      .rx_clk (1'b0), .rx_rst_n (1'b1), .rx_data (32'd0), .rx_valid (1'b0),
      .hv_ready (1'b0), .req_ready (1'b0),
      .rsp_valid (1'b0), .rsp_last (1'b0), .rsp_tag (4'd0), .rsp_data (64'd0),
      .cfg_map (15'd0), .cfg_enable (1'b0),
      .scan_mode (1'b1), .scan_en (1'b1),
      .scan_in (scan_in), .scan_out (scan_out)
  );
`endif

  always #(PERIOD / 2) shift_clk = ~shift_clk;

  // Chain description
  integer length [0:CHAINS-1];
  reg parity [0:CHAINS-1];
  integer longest;
  integer file;
  integer index;
  integer stages;
  integer inversions;
  reg [8*64-1:0] in_name;
  reg [8*64-1:0] out_name;
  reg [8*1024-1:0] line;

  initial begin
    for (index = 0; index < CHAINS; index = index + 1) begin
      length[index] = 0;
    end
    file = $fopen(`SCAN_CHAINS, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", `SCAN_CHAINS);
      $fatal(1);
    end
    while (!$feof(file)) begin
      line = 0;
      if ($fgets(line, file) && $sscanf(line, "chain %d %s %s length %d inversions %d",
                                        index, in_name, out_name, stages, inversions) == 5) begin
        if (index < 0 || index >= CHAINS || stages < 1) begin
          $display("SCAN SHIFT FAIL: bad chain line: %0s", line);
          $fatal(1);
        end
        length[index] = stages;
        parity[index] = inversions % 2;
      end
    end
    $fclose(file);
  end

  // Pseudo-random patterns, one 32-bit Galois LFSR per chain
  reg pattern [0:CHAINS-1][0:MAX_BITS-1];
  reg [31:0] lfsr;
  integer bits;
  integer bit_index;

  // Shift
  // The tester drives and samples after the falling edge, so a chain of N flops, its falling-edge
  // flops first, shows each bit N cycles after it was driven.
  integer cycle;
  integer expected_cycle;
  integer mismatches [0:CHAINS-1];
  integer failures;
  integer chain;
  reg expected;

  initial begin
    #1;
    longest = 0;
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches[chain] = 0;
      if (length[chain] == 0) begin
        $display("SCAN SHIFT FAIL: scan_out[%0d] has no chain in %s", chain, `SCAN_CHAINS);
        failures = failures + 1;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    bits = longest + EXTRA_BITS;
    if (failures != 0 || bits > MAX_BITS) begin
      $display("SCAN SHIFT FAIL: no usable chain description (longest chain %0d)", longest);
      $fatal(1);
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 32'h1d872b41 ^ (32'h9e3779b9 * (chain + 1));
      for (bit_index = 0; bit_index < bits; bit_index = bit_index + 1) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h80200003 : lfsr >> 1;
      end
    end

    for (cycle = 0; cycle < bits + longest + 2; cycle = cycle + 1) begin
      @(negedge shift_clk);
      #(PERIOD / 4);

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        expected_cycle = cycle - length[chain];
        if (expected_cycle >= 0 && expected_cycle < bits) begin
          expected = pattern[chain][expected_cycle] ^ parity[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 5) begin
              $display("scan_out[%0d] cycle %0d: %b, expected %b (bit %0d of the pattern)",
                       chain, cycle, scan_out[chain], expected, expected_cycle);
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = cycle < bits ? pattern[chain][cycle] : 1'b0;
      end
    end

    // Verdict
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0s, %0d of %0d bits wrong", chain, length[chain],
               parity[chain] ? "inverting" : "non-inverting", mismatches[chain], bits);
      if (mismatches[chain] != 0) begin
        failures = failures + 1;
      end
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, longest %0d flops, %0d bits each", CHAINS, longest, bits);
    $finish;
  end

endmodule
