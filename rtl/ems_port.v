// Port partition of Rugao-EMS: one notice lane, its reads, releases and header vectors.
//
// Notices are captured in the lane clock and cross into core_clk through the
// notice FIFO. Each one takes a context buffer entry and sends a read tagged
// with it, and the checked word fills the entry out of order and releases the
// handle. Entries retire in notice order through the packer to the header output.
module ems_port #(
    parameter integer CONTEXT_DEPTH = 14
) (
    input  wire         core_clk,
    input  wire         core_rst_n,

    input  wire         rx_clk,
    input  wire         rx_rst_n,
    input  wire [31:0]  rx_data,
    input  wire         rx_valid,

    output wire         rel_valid,
    output wire [11:0]  rel_handle,

    output wire         hv_valid,
    output wire [159:0] hv_data,
    input  wire         hv_ready,

    output wire         req_valid,
    output wire [11:0]  req_handle,
    output wire [3:0]   req_tag,
    input  wire         req_ready,

    input  wire         rsp_valid,
    input  wire         rsp_last,
    input  wire [3:0]   rsp_tag,
    input  wire [63:0]  rsp_data,

    input  wire [14:0]  cfg_map,
    input  wire         cfg_enable,

    output wire         evt_framing,
    output wire         evt_lone,
    output wire         evt_overflow,
    output wire         evt_corrected,
    output wire         evt_uncorrectable,

    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    wire         lane_clk;
    wire         lane_core_rst_n;
    wire         core_sync_rst_n;

    wire         notice_valid;
    wire [64:0]  notice;
    wire         fifo_full;
    wire         lone_event;
    wire         overflow_event;

    wire         fifo_empty;
    wire [64:0]  fifo_head;
    wire         fifo_pop;

    wire         alloc;
    wire [3:0]   alloc_tag;
    wire         entry_available;

    wire         fill_valid;
    wire [3:0]   fill_tag;
    wire [119:0] fill_context;
    wire         fill_error;
    wire [11:0]  fill_handle;

    wire         output_room;
    wire         retire_valid;
    wire [119:0] retire_context;
    wire [63:0]  retire_notice;
    wire         retire_error;
    wire [159:0] vector;

    reg  [14:0]  port_map;
    reg  [14:0]  packer_map;
    reg          port_enable;

    // Clocks and resets
    ems_clock_mux u_lane_clock_mux (
        .func_clk (rx_clk),
        .test_clk (core_clk),
        .select   (scan_mode),
        .clk_out  (lane_clk)
    );

    ems_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .scan_mode   (scan_mode),
        .sync_rst_n  (core_sync_rst_n)
    );

    ems_reset_sync u_lane_core_reset_sync (
        .clk         (lane_clk),
        .async_rst_n (core_rst_n),
        .scan_mode   (scan_mode),
        .sync_rst_n  (lane_core_rst_n)
    );

    // Scan chains are stitched after placement
    assign scan_out = 4'b0000;

    // Lane and notice FIFO
    ems_lane_receiver u_lane_receiver (
        .lane_clk       (lane_clk),
        .rx_rst_n       (rx_rst_n),
        .rx_data        (rx_data),
        .rx_valid       (rx_valid),
        .fifo_full      (fifo_full),
        .notice_valid   (notice_valid),
        .notice         (notice),
        .lone_event     (lone_event),
        .overflow_event (overflow_event)
    );

    ems_notice_fifo #(
        .WIDTH (65)
    ) u_notice_fifo (
        .write_clk   (lane_clk),
        .write_rst_n (lane_core_rst_n),
        .write_valid (notice_valid),
        .write_data  (notice),
        .full        (fifo_full),
        .read_clk    (core_clk),
        .read_rst_n  (core_sync_rst_n),
        .pop         (fifo_pop),
        .head        (fifo_head),
        .empty       (fifo_empty),
        .scan_en     (scan_en)
    );

    ems_event_crossing u_lone_crossing (
        .source_clk   (lane_clk),
        .source_rst_n (lane_core_rst_n),
        .source_event (lone_event),
        .target_clk   (core_clk),
        .target_rst_n (core_sync_rst_n),
        .target_pulse (evt_lone)
    );

    ems_event_crossing u_overflow_crossing (
        .source_clk   (lane_clk),
        .source_rst_n (lane_core_rst_n),
        .source_event (overflow_event),
        .target_clk   (core_clk),
        .target_rst_n (core_sync_rst_n),
        .target_pulse (evt_overflow)
    );

    // Prefetch, requests and release
    ems_prefetch #(
        .TAG_WIDTH (4)
    ) u_prefetch (
        .core_clk        (core_clk),
        .core_rst_n      (core_sync_rst_n),
        .fifo_empty      (fifo_empty),
        .fifo_head       (fifo_head),
        .fifo_pop        (fifo_pop),
        .entry_available (entry_available),
        .alloc_tag       (alloc_tag),
        .alloc           (alloc),
        .req_valid       (req_valid),
        .req_handle      (req_handle),
        .req_tag         (req_tag),
        .req_ready       (req_ready),
        .fill_valid      (fill_valid),
        .fill_handle     (fill_handle),
        .rel_valid       (rel_valid),
        .rel_handle      (rel_handle),
        .evt_framing     (evt_framing)
    );

    // Responses
    ems_response #(
        .TAG_WIDTH (4)
    ) u_response (
        .core_clk          (core_clk),
        .core_rst_n        (core_sync_rst_n),
        .scan_en           (scan_en),
        .rsp_valid         (rsp_valid),
        .rsp_last          (rsp_last),
        .rsp_tag           (rsp_tag),
        .rsp_data          (rsp_data),
        .fill_valid        (fill_valid),
        .fill_tag          (fill_tag),
        .fill_context      (fill_context),
        .fill_error        (fill_error),
        .evt_corrected     (evt_corrected),
        .evt_uncorrectable (evt_uncorrectable)
    );

    // Context buffer
    ems_context_buffer #(
        .DEPTH     (CONTEXT_DEPTH),
        .TAG_WIDTH (4)
    ) u_context_buffer (
        .core_clk        (core_clk),
        .core_rst_n      (core_sync_rst_n),
        .scan_en         (scan_en),
        .alloc           (alloc),
        .alloc_notice    (fifo_head[63:0]),
        .alloc_tag       (alloc_tag),
        .entry_available (entry_available),
        .fill_valid      (fill_valid),
        .fill_tag        (fill_tag),
        .fill_context    (fill_context),
        .fill_error      (fill_error),
        .fill_handle     (fill_handle),
        .port_enable     (port_enable),
        .output_room     (output_room),
        .retire_valid    (retire_valid),
        .retire_context  (retire_context),
        .retire_notice   (retire_notice),
        .retire_error    (retire_error)
    );

    // Port configuration
    // PORT_CFG changes take effect well within the 16 cycles allowed, so the
    // fields are registered here and leave the top's timing alone. The context
    // buffer applies the enable as it loads the retire register, and the packer
    // works on that register a cycle later, so the packer's map is delayed by a
    // cycle to keep both fields of one setting on each vector.
    always @(posedge core_clk) begin
        port_map <= cfg_map;
        port_enable <= cfg_enable;
        packer_map <= port_map;
    end

    // Packer and header output
    ems_packer u_packer (
        .context_word (retire_context),
        .notice       (retire_notice),
        .error        (retire_error),
        .map          (packer_map),
        .vector       (vector)
    );

    ems_header_output u_header_output (
        .core_clk     (core_clk),
        .core_rst_n   (core_sync_rst_n),
        .scan_en      (scan_en),
        .vector_valid (retire_valid),
        .vector       (vector),
        .output_room  (output_room),
        .hv_valid     (hv_valid),
        .hv_data      (hv_data),
        .hv_ready     (hv_ready)
    );

endmodule
