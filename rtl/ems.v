// Rugao-EMS top: context write ports, banks, read allocation and return, register ring
module ems (
    input  wire          core_clk,
    input  wire          core_rst_n,

    // Context writes
    input  wire          wr_valid0,
    input  wire [11:0]   wr_handle0,
    input  wire [119:0]  wr_context0,
    input  wire          wr_valid1,
    input  wire [11:0]   wr_handle1,
    input  wire [119:0]  wr_context1,
    input  wire          wr_valid2,
    input  wire [11:0]   wr_handle2,
    input  wire [119:0]  wr_context2,
    input  wire          wr_valid3,
    input  wire [11:0]   wr_handle3,
    input  wire [119:0]  wr_context3,

    // Notice lanes
    input  wire          rx_clk0,
    input  wire          rx_rst_n0,
    input  wire [31:0]   rx_data0,
    input  wire          rx_valid0,
    input  wire          rx_clk1,
    input  wire          rx_rst_n1,
    input  wire [31:0]   rx_data1,
    input  wire          rx_valid1,
    input  wire          rx_clk2,
    input  wire          rx_rst_n2,
    input  wire [31:0]   rx_data2,
    input  wire          rx_valid2,
    input  wire          rx_clk3,
    input  wire          rx_rst_n3,
    input  wire [31:0]   rx_data3,
    input  wire          rx_valid3,
    input  wire          rx_clk4,
    input  wire          rx_rst_n4,
    input  wire [31:0]   rx_data4,
    input  wire          rx_valid4,
    input  wire          rx_clk5,
    input  wire          rx_rst_n5,
    input  wire [31:0]   rx_data5,
    input  wire          rx_valid5,
    input  wire          rx_clk6,
    input  wire          rx_rst_n6,
    input  wire [31:0]   rx_data6,
    input  wire          rx_valid6,
    input  wire          rx_clk7,
    input  wire          rx_rst_n7,
    input  wire [31:0]   rx_data7,
    input  wire          rx_valid7,

    // Handle release
    output wire          rel_valid0,
    output wire [11:0]   rel_handle0,
    output wire          rel_valid1,
    output wire [11:0]   rel_handle1,
    output wire          rel_valid2,
    output wire [11:0]   rel_handle2,
    output wire          rel_valid3,
    output wire [11:0]   rel_handle3,
    output wire          rel_valid4,
    output wire [11:0]   rel_handle4,
    output wire          rel_valid5,
    output wire [11:0]   rel_handle5,
    output wire          rel_valid6,
    output wire [11:0]   rel_handle6,
    output wire          rel_valid7,
    output wire [11:0]   rel_handle7,

    // Header vectors
    output wire          hv_valid0,
    output wire [159:0]  hv_data0,
    input  wire          hv_ready0,
    output wire          hv_valid1,
    output wire [159:0]  hv_data1,
    input  wire          hv_ready1,
    output wire          hv_valid2,
    output wire [159:0]  hv_data2,
    input  wire          hv_ready2,
    output wire          hv_valid3,
    output wire [159:0]  hv_data3,
    input  wire          hv_ready3,
    output wire          hv_valid4,
    output wire [159:0]  hv_data4,
    input  wire          hv_ready4,
    output wire          hv_valid5,
    output wire [159:0]  hv_data5,
    input  wire          hv_ready5,
    output wire          hv_valid6,
    output wire [159:0]  hv_data6,
    input  wire          hv_ready6,
    output wire          hv_valid7,
    output wire [159:0]  hv_data7,
    input  wire          hv_ready7,

    // Register ring
    input  wire          ring_clk,
    input  wire          ring_rst_n,
    input  wire          ring_in_valid,
    input  wire [31:0]   ring_in_data,
    output wire          ring_out_valid,
    output wire [31:0]   ring_out_data,

    // Scan
    input  wire          scan_clk,
    input  wire          scan_mode,
    input  wire          scan_en,
    input  wire [39:0]   scan_in,
    output wire [39:0]   scan_out
);

    wire core_root_clk;
    wire ring_root_clk;
    wire core_sync_rst_n;
    wire ring_sync_rst_n;

    // Write path
    wire [3:0]   write_valid;
    wire [11:0]  write_handle [0:3];
    wire [119:0] write_context [0:3];
    wire [3:0]   wi_owned;
    wire [39:0]  wi_handle_low;
    wire [3:0]   w0_valid;
    wire [39:0]  w0_handle;
    wire [3:0]   w1_valid;
    wire [39:0]  w1_handle;
    wire [127:0] w2_data [0:3];
    wire [63:0]  inject;
    wire [3:0]   inject_taken;
    wire [3:0]   foreign_event;

    // Read path
    // Six words of return buffer give each port twelve cycles of backlog
    // against a bank that several ports queue for, which random handles of
    // one pipe hold now and then with a run of writes.
    localparam integer RETURN_BUFFER = 6;

    wire [7:0]    request_valid;
    wire [11:0]   request_handle [0:7];
    wire [3:0]    request_tag [0:7];
    wire [7:0]    request_ready;
    wire [127:0]  bank_request;
    wire [63:0]   nominee_address;
    wire [31:0]   nominee_tag;
    wire [39:0]   nominee_sequence;
    wire [127:0]  bank_grant;
    wire [7:0]    port_granted;
    wire [7:0]    port_urgent;
    wire [7:0]    port_critical;
    wire [127:0]  bank_out_port;
    wire [63:0]   bank_out_tag;
    wire [2047:0] bank_out_data;
    wire [7:0]    credit_return;
    wire [7:0]    response_valid;
    wire [7:0]    response_last;
    wire [3:0]    response_tag [0:7];
    wire [63:0]   response_data [0:7];

    // Registers and ring
    wire [119:0] port_map;
    wire [7:0]   port_enable;
    wire [7:0]   framing_event;
    wire [7:0]   lone_event;
    wire [7:0]   overflow_event;
    wire [7:0]   corrected_event;
    wire [7:0]   uncorrectable_event;
    wire         access_request;
    wire         access_write;
    wire [15:0]  access_address;
    wire [31:0]  access_data;
    wire         access_acknowledge;
    wire [31:0]  read_data;

    // Clock roots and resets
    // The partitions synchronize core_rst_n themselves.
    ems_clock_mux u_core_clock_mux (
        .func_clk (core_clk),
        .test_clk (scan_clk),
        .select   (scan_mode),
        .clk_out  (core_root_clk)
    );

    ems_clock_mux u_ring_clock_mux (
        .func_clk (ring_clk),
        .test_clk (scan_clk),
        .select   (scan_mode),
        .clk_out  (ring_root_clk)
    );

    ems_reset_sync u_core_reset_sync (
        .clk         (core_root_clk),
        .async_rst_n (core_rst_n),
        .scan_mode   (scan_mode),
        .sync_rst_n  (core_sync_rst_n)
    );

    ems_reset_sync u_ring_reset_sync (
        .clk         (ring_root_clk),
        .async_rst_n (ring_rst_n),
        .scan_mode   (scan_mode),
        .sync_rst_n  (ring_sync_rst_n)
    );

    // Port partitions
    ems_port u_port0 (
        .core_clk          (core_root_clk),
        .core_rst_n        (core_rst_n),
        .rx_clk            (rx_clk0),
        .rx_rst_n          (rx_rst_n0),
        .rx_data           (rx_data0),
        .rx_valid          (rx_valid0),
        .rel_valid         (rel_valid0),
        .rel_handle        (rel_handle0),
        .hv_valid          (hv_valid0),
        .hv_data           (hv_data0),
        .hv_ready          (hv_ready0),
        .req_valid         (request_valid[0]),
        .req_handle        (request_handle[0]),
        .req_tag           (request_tag[0]),
        .req_ready         (request_ready[0]),
        .rsp_valid         (response_valid[0]),
        .rsp_last          (response_last[0]),
        .rsp_tag           (response_tag[0]),
        .rsp_data          (response_data[0]),
        .cfg_map           (port_map[14:0]),
        .cfg_enable        (port_enable[0]),
        .evt_framing       (framing_event[0]),
        .evt_lone          (lone_event[0]),
        .evt_overflow      (overflow_event[0]),
        .evt_corrected     (corrected_event[0]),
        .evt_uncorrectable (uncorrectable_event[0]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_out[3:0])
    );

    ems_port u_port1 (
        .core_clk          (core_root_clk),
        .core_rst_n        (core_rst_n),
        .rx_clk            (rx_clk1),
        .rx_rst_n          (rx_rst_n1),
        .rx_data           (rx_data1),
        .rx_valid          (rx_valid1),
        .rel_valid         (rel_valid1),
        .rel_handle        (rel_handle1),
        .hv_valid          (hv_valid1),
        .hv_data           (hv_data1),
        .hv_ready          (hv_ready1),
        .req_valid         (request_valid[1]),
        .req_handle        (request_handle[1]),
        .req_tag           (request_tag[1]),
        .req_ready         (request_ready[1]),
        .rsp_valid         (response_valid[1]),
        .rsp_last          (response_last[1]),
        .rsp_tag           (response_tag[1]),
        .rsp_data          (response_data[1]),
        .cfg_map           (port_map[29:15]),
        .cfg_enable        (port_enable[1]),
        .evt_framing       (framing_event[1]),
        .evt_lone          (lone_event[1]),
        .evt_overflow      (overflow_event[1]),
        .evt_corrected     (corrected_event[1]),
        .evt_uncorrectable (uncorrectable_event[1]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4])
    );

    ems_port u_port2 (
        .core_clk          (core_root_clk),
        .core_rst_n        (core_rst_n),
        .rx_clk            (rx_clk2),
        .rx_rst_n          (rx_rst_n2),
        .rx_data           (rx_data2),
        .rx_valid          (rx_valid2),
        .rel_valid         (rel_valid2),
        .rel_handle        (rel_handle2),
        .hv_valid          (hv_valid2),
        .hv_data           (hv_data2),
        .hv_ready          (hv_ready2),
        .req_valid         (request_valid[2]),
        .req_handle        (request_handle[2]),
        .req_tag           (request_tag[2]),
        .req_ready         (request_ready[2]),
        .rsp_valid         (response_valid[2]),
        .rsp_last          (response_last[2]),
        .rsp_tag           (response_tag[2]),
        .rsp_data          (response_data[2]),
        .cfg_map           (port_map[44:30]),
        .cfg_enable        (port_enable[2]),
        .evt_framing       (framing_event[2]),
        .evt_lone          (lone_event[2]),
        .evt_overflow      (overflow_event[2]),
        .evt_corrected     (corrected_event[2]),
        .evt_uncorrectable (uncorrectable_event[2]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8])
    );

    ems_port u_port3 (
        .core_clk          (core_root_clk),
        .core_rst_n        (core_rst_n),
        .rx_clk            (rx_clk3),
        .rx_rst_n          (rx_rst_n3),
        .rx_data           (rx_data3),
        .rx_valid          (rx_valid3),
        .rel_valid         (rel_valid3),
        .rel_handle        (rel_handle3),
        .hv_valid          (hv_valid3),
        .hv_data           (hv_data3),
        .hv_ready          (hv_ready3),
        .req_valid         (request_valid[3]),
        .req_handle        (request_handle[3]),
        .req_tag           (request_tag[3]),
        .req_ready         (request_ready[3]),
        .rsp_valid         (response_valid[3]),
        .rsp_last          (response_last[3]),
        .rsp_tag           (response_tag[3]),
        .rsp_data          (response_data[3]),
        .cfg_map           (port_map[59:45]),
        .cfg_enable        (port_enable[3]),
        .evt_framing       (framing_event[3]),
        .evt_lone          (lone_event[3]),
        .evt_overflow      (overflow_event[3]),
        .evt_corrected     (corrected_event[3]),
        .evt_uncorrectable (uncorrectable_event[3]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12])
    );

    ems_port u_port4 (
        .core_clk          (core_root_clk),
        .core_rst_n        (core_rst_n),
        .rx_clk            (rx_clk4),
        .rx_rst_n          (rx_rst_n4),
        .rx_data           (rx_data4),
        .rx_valid          (rx_valid4),
        .rel_valid         (rel_valid4),
        .rel_handle        (rel_handle4),
        .hv_valid          (hv_valid4),
        .hv_data           (hv_data4),
        .hv_ready          (hv_ready4),
        .req_valid         (request_valid[4]),
        .req_handle        (request_handle[4]),
        .req_tag           (request_tag[4]),
        .req_ready         (request_ready[4]),
        .rsp_valid         (response_valid[4]),
        .rsp_last          (response_last[4]),
        .rsp_tag           (response_tag[4]),
        .rsp_data          (response_data[4]),
        .cfg_map           (port_map[74:60]),
        .cfg_enable        (port_enable[4]),
        .evt_framing       (framing_event[4]),
        .evt_lone          (lone_event[4]),
        .evt_overflow      (overflow_event[4]),
        .evt_corrected     (corrected_event[4]),
        .evt_uncorrectable (uncorrectable_event[4]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[19:16]),
        .scan_out          (scan_out[19:16])
    );

    ems_port u_port5 (
        .core_clk          (core_root_clk),
        .core_rst_n        (core_rst_n),
        .rx_clk            (rx_clk5),
        .rx_rst_n          (rx_rst_n5),
        .rx_data           (rx_data5),
        .rx_valid          (rx_valid5),
        .rel_valid         (rel_valid5),
        .rel_handle        (rel_handle5),
        .hv_valid          (hv_valid5),
        .hv_data           (hv_data5),
        .hv_ready          (hv_ready5),
        .req_valid         (request_valid[5]),
        .req_handle        (request_handle[5]),
        .req_tag           (request_tag[5]),
        .req_ready         (request_ready[5]),
        .rsp_valid         (response_valid[5]),
        .rsp_last          (response_last[5]),
        .rsp_tag           (response_tag[5]),
        .rsp_data          (response_data[5]),
        .cfg_map           (port_map[89:75]),
        .cfg_enable        (port_enable[5]),
        .evt_framing       (framing_event[5]),
        .evt_lone          (lone_event[5]),
        .evt_overflow      (overflow_event[5]),
        .evt_corrected     (corrected_event[5]),
        .evt_uncorrectable (uncorrectable_event[5]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[23:20]),
        .scan_out          (scan_out[23:20])
    );

    ems_port u_port6 (
        .core_clk          (core_root_clk),
        .core_rst_n        (core_rst_n),
        .rx_clk            (rx_clk6),
        .rx_rst_n          (rx_rst_n6),
        .rx_data           (rx_data6),
        .rx_valid          (rx_valid6),
        .rel_valid         (rel_valid6),
        .rel_handle        (rel_handle6),
        .hv_valid          (hv_valid6),
        .hv_data           (hv_data6),
        .hv_ready          (hv_ready6),
        .req_valid         (request_valid[6]),
        .req_handle        (request_handle[6]),
        .req_tag           (request_tag[6]),
        .req_ready         (request_ready[6]),
        .rsp_valid         (response_valid[6]),
        .rsp_last          (response_last[6]),
        .rsp_tag           (response_tag[6]),
        .rsp_data          (response_data[6]),
        .cfg_map           (port_map[104:90]),
        .cfg_enable        (port_enable[6]),
        .evt_framing       (framing_event[6]),
        .evt_lone          (lone_event[6]),
        .evt_overflow      (overflow_event[6]),
        .evt_corrected     (corrected_event[6]),
        .evt_uncorrectable (uncorrectable_event[6]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[27:24]),
        .scan_out          (scan_out[27:24])
    );

    ems_port u_port7 (
        .core_clk          (core_root_clk),
        .core_rst_n        (core_rst_n),
        .rx_clk            (rx_clk7),
        .rx_rst_n          (rx_rst_n7),
        .rx_data           (rx_data7),
        .rx_valid          (rx_valid7),
        .rel_valid         (rel_valid7),
        .rel_handle        (rel_handle7),
        .hv_valid          (hv_valid7),
        .hv_data           (hv_data7),
        .hv_ready          (hv_ready7),
        .req_valid         (request_valid[7]),
        .req_handle        (request_handle[7]),
        .req_tag           (request_tag[7]),
        .req_ready         (request_ready[7]),
        .rsp_valid         (response_valid[7]),
        .rsp_last          (response_last[7]),
        .rsp_tag           (response_tag[7]),
        .rsp_data          (response_data[7]),
        .cfg_map           (port_map[119:105]),
        .cfg_enable        (port_enable[7]),
        .evt_framing       (framing_event[7]),
        .evt_lone          (lone_event[7]),
        .evt_overflow      (overflow_event[7]),
        .evt_corrected     (corrected_event[7]),
        .evt_uncorrectable (uncorrectable_event[7]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[31:28]),
        .scan_out          (scan_out[31:28])
    );

    // Chains 32 to 39 belong to the top and are stitched after placement
    assign scan_out[39:32] = 8'd0;

    // Context write ports
    assign write_valid = {wr_valid3, wr_valid2, wr_valid1, wr_valid0};
    assign write_handle[0] = wr_handle0;
    assign write_handle[1] = wr_handle1;
    assign write_handle[2] = wr_handle2;
    assign write_handle[3] = wr_handle3;
    assign write_context[0] = wr_context0;
    assign write_context[1] = wr_context1;
    assign write_context[2] = wr_context2;
    assign write_context[3] = wr_context3;

    genvar pipe;
    genvar port;
    genvar bank;

    generate
        for (pipe = 0; pipe < 4; pipe = pipe + 1) begin : write_path
            ems_write_port #(
                .PORT (pipe)
            ) u_write_port (
                .clk           (core_root_clk),
                .rst_n         (core_sync_rst_n),
                .wr_valid      (write_valid[pipe]),
                .wr_handle     (write_handle[pipe]),
                .wr_context    (write_context[pipe]),
                .inject        (inject[16 * pipe +: 16]),
                .inject_taken  (inject_taken[pipe]),
                .foreign       (foreign_event[pipe]),
                .wi_owned      (wi_owned[pipe]),
                .wi_handle_low (wi_handle_low[10 * pipe +: 10]),
                .w0_valid      (w0_valid[pipe]),
                .w0_handle     (w0_handle[10 * pipe +: 10]),
                .w1_valid      (w1_valid[pipe]),
                .w1_handle     (w1_handle[10 * pipe +: 10]),
                .w2_data       (w2_data[pipe])
            );
        end
    endgenerate

    // Request queues and allocation
    generate
        for (port = 0; port < 8; port = port + 1) begin : queue
            ems_request_queue #(
                .CREDITS (RETURN_BUFFER + 2)
            ) u_queue (
                .clk              (core_root_clk),
                .rst_n            (core_sync_rst_n),
                .req_valid        (request_valid[port]),
                .req_handle       (request_handle[port]),
                .req_tag          (request_tag[port]),
                .req_ready        (request_ready[port]),
                .wi_owned         (wi_owned),
                .wi_handle_low    (wi_handle_low),
                .w0_valid         (w0_valid),
                .w0_handle        (w0_handle),
                .granted          (port_granted[port]),
                .credit_return    (credit_return[port]),
                .urgent           (port_urgent[port]),
                .critical         (port_critical[port]),
                .bank_request     (bank_request[16 * port +: 16]),
                .nominee_address  (nominee_address[8 * port +: 8]),
                .nominee_tag      (nominee_tag[4 * port +: 4]),
                .nominee_sequence (nominee_sequence[5 * port +: 5])
            );
        end
    endgenerate

    ems_allocator u_allocator (
        .clk             (core_root_clk),
        .rst_n           (core_sync_rst_n),
        .bank_request    (bank_request),
        .port_urgent     (port_urgent),
        .port_critical   (port_critical),
        .bank_grant      (bank_grant),
        .port_granted    (port_granted),
        .nominee_address (nominee_address),
        .w0_valid        (w0_valid),
        .w0_handle       (w0_handle),
        .w1_valid        (w1_valid),
        .w1_handle       (w1_handle)
    );

    // Banks, four to a write port
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : bank_slot
            ems_bank #(
                .SLOT (bank % 4)
            ) u_bank (
                .clk             (core_root_clk),
                .rst_n           (core_sync_rst_n),
                .scan_en         (scan_en),
                .write_valid     (w1_valid[bank / 4]),
                .write_handle    (w1_handle[10 * (bank / 4) +: 10]),
                .write_data      (w2_data[bank / 4]),
                .read_grant      (bank_grant[8 * bank +: 8]),
                .nominee_address (nominee_address),
                .nominee_tag     (nominee_tag),
                .out_port        (bank_out_port[8 * bank +: 8]),
                .out_tag         (bank_out_tag[4 * bank +: 4]),
                .out_data        (bank_out_data[128 * bank +: 128])
            );
        end
    endgenerate

    // Return paths
    generate
        for (port = 0; port < 8; port = port + 1) begin : return_path
            wire [15:0] bank_select;

            for (bank = 0; bank < 16; bank = bank + 1) begin : select
                assign bank_select[bank] = bank_out_port[8 * bank + port];
            end

            ems_return_port #(
                .BUFFER (RETURN_BUFFER)
            ) u_return (
                .clk            (core_root_clk),
                .rst_n          (core_sync_rst_n),
                .scan_en        (scan_en),
                .granted        (port_granted[port]),
                .grant_sequence (nominee_sequence[5 * port +: 5]),
                .bank_select    (bank_select),
                .bank_tag       (bank_out_tag),
                .bank_data      (bank_out_data),
                .credit_return  (credit_return[port]),
                .rsp_valid      (response_valid[port]),
                .rsp_last       (response_last[port]),
                .rsp_tag        (response_tag[port]),
                .rsp_data       (response_data[port])
            );
        end
    endgenerate

    // Registers and ring node
    ems_registers u_registers (
        .clk                 (core_root_clk),
        .rst_n               (core_sync_rst_n),
        .scan_en             (scan_en),
        .access_request      (access_request),
        .access_write        (access_write),
        .access_address      (access_address),
        .access_data         (access_data),
        .access_acknowledge  (access_acknowledge),
        .read_data           (read_data),
        .port_map            (port_map),
        .port_enable         (port_enable),
        .inject              (inject),
        .inject_taken        (inject_taken),
        .foreign_event       (foreign_event),
        .framing_event       (framing_event),
        .lone_event          (lone_event),
        .overflow_event      (overflow_event),
        .corrected_event     (corrected_event),
        .uncorrectable_event (uncorrectable_event)
    );

    ems_ring_node u_ring_node (
        .clk                (ring_root_clk),
        .rst_n              (ring_sync_rst_n),
        .scan_en            (scan_en),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .access_request     (access_request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_data        (access_data),
        .access_acknowledge (access_acknowledge),
        .read_data          (read_data)
    );

endmodule
