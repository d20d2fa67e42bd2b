// Return path of one port: crossbar leg, return buffer and return register.
// A word from a bank output register goes straight into the return register
// when the register is free and the buffer empty, and waits in the buffer
// otherwise. The buffer is a ring read at its front. A word goes in at the
// back, unless its read is older than the front word's, by the sequence number
// that the request queue gave each read, and then it goes in front. A word
// gives back its return credit as it enters the register, which then sends the
// low and the high 64 bits in two consecutive cycles.
module ems_return_port #(
    parameter integer BUFFER = 6
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Grant of this port and the granted read's sequence number
    input  wire          granted,
    input  wire [4:0]    grant_sequence,

    // Bank output registers, bit b of bank_select set when bank b holds a word for this port
    input  wire [15:0]   bank_select,
    input  wire [63:0]   bank_tag,
    input  wire [2047:0] bank_data,

    output wire          credit_return,

    output reg           rsp_valid,
    output reg           rsp_last,
    output reg  [3:0]    rsp_tag,
    output reg  [63:0]   rsp_data
);

    reg [131:0] crossbar_word;
    reg [131:0] head_word;
    reg [BUFFER-1:0] buffer_full;
    reg [63:0]  high_half;
    reg [4:0]   compare_sequence;

    // Sequence numbers of the grants on their way through the banks
    reg [2:0]   flight_valid;
    reg [4:0]   sequence_granted;
    reg [4:0]   sequence_command;
    reg [4:0]   sequence_read;

    // Front and back of the ring
    reg [BUFFER-1:0] read_select;
    reg [BUFFER-1:0] write_select;

    wire         arrival;
    wire         second_beat;
    wire         buffered;
    wire         load;
    wire         push;
    wire         pop;
    wire [131:0] source_word;
    wire         register_clk;
    wire [4:0]   arrival_sequence;
    wire [BUFFER-1:0] front_before;
    wire [BUFFER-1:0] insert_select;
    wire [BUFFER-1:0] entry_select;
    wire [4:0]   lead;
    wire         front_push;
    wire [BUFFER-1:0] buffer_clk;
    wire [132*BUFFER-1:0] buffer_words;
    wire [4:0]   entry_sequence [0:BUFFER-1];

    integer bank;
    integer index;

    genvar entry;

    // Crossbar leg
    always @(*) begin
        crossbar_word = 132'd0;
        for (bank = 0; bank < 16; bank = bank + 1) begin
            if (bank_select[bank]) begin
                crossbar_word = crossbar_word | {bank_tag[4 * bank +: 4], bank_data[128 * bank +: 128]};
            end
        end
    end


    // Sequence numbers in flight
    // A granted word reaches this port from the bank output register three
    // edges after its grant, with no stall on the way, so the number follows
    // it here in registers, loaded at the grant edge and the two after it,
    // instead of through the banks.
    always @(posedge clk) begin
        if (!rst_n) begin
            flight_valid <= 3'b000;
        end else begin
            flight_valid <= {flight_valid[1:0], granted};
        end
    end

    always @(posedge clk) begin
        sequence_granted <= grant_sequence;
        sequence_command <= sequence_granted;
        sequence_read <= sequence_command;
    end

    assign arrival_sequence = sequence_read;

    // Control takes the arrival from these registers rather than from the
    // banks' far output registers, which only bring the word.
    assign arrival = flight_valid[2];

    // Flow
    assign second_beat = rsp_valid & ~rsp_last;
    assign buffered = |buffer_full;
    assign load = ~second_beat & (buffered | arrival);
    assign pop = ~second_beat & buffered;
    assign push = arrival & (second_beat | buffered);
    assign credit_return = load;

    // Place of a push
    // Header vectors leave in notice order, so the word that the port's next
    // vector waits for is older than every word in the buffer when it comes,
    // and goes in front. At most CONTEXT_DEPTH reads of a port are
    // outstanding, fewer than 16, so a read is older than another exactly when
    // the other's number is 1 to 15 ahead of its own, modulo 32. A word for the
    // front takes the entry being read when the front pops, and the entry
    // before it otherwise, which is free because a full buffer only takes a
    // word in a cycle that also pops. Either way the ring stays whole, even
    // when the buffer is empty and the comparison reads a stale number.
    assign front_before = {read_select[0], read_select[BUFFER-1:1]};
    assign lead = compare_sequence - arrival_sequence;
    assign front_push = push & ~lead[4];
    assign insert_select = pop ? read_select : front_before;
    assign entry_select = front_push ? insert_select : write_select;

    // Return buffer
    generate
        for (entry = 0; entry < BUFFER; entry = entry + 1) begin : buffer
            reg [131:0] word;
            reg [4:0]   sequence_number;

            ems_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & entry_select[entry]),
                .test_enable (scan_en),
                .gated_clk   (buffer_clk[entry])
            );

            always @(posedge buffer_clk[entry]) begin
                word <= crossbar_word;
                sequence_number <= arrival_sequence;
            end

            assign buffer_words[132 * entry +: 132] = word;
            assign entry_sequence[entry] = sequence_number;
        end
    endgenerate

    // Sequence number of the front word
    always @(*) begin
        compare_sequence = 5'd0;
        for (index = 0; index < BUFFER; index = index + 1) begin
            compare_sequence = compare_sequence | ({5{read_select[index]}} & entry_sequence[index]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_full <= {BUFFER{1'b0}};
            read_select <= {{BUFFER-1{1'b0}}, 1'b1};
            write_select <= {{BUFFER-1{1'b0}}, 1'b1};
        end else begin
            buffer_full <= (buffer_full & ~({BUFFER{pop}} & read_select)) | ({BUFFER{push}} & entry_select);
            if (front_push & ~pop) begin
                read_select <= front_before;
            end else if (pop & ~front_push) begin
                read_select <= {read_select[BUFFER-2:0], read_select[BUFFER-1]};
            end
            if (push & ~front_push) begin
                write_select <= {write_select[BUFFER-2:0], write_select[BUFFER-1]};
            end
        end
    end

    always @(*) begin
        head_word = 132'd0;
        for (index = 0; index < BUFFER; index = index + 1) begin
            head_word = head_word | ({132{read_select[index]}} & buffer_words[132 * index +: 132]);
        end
    end

    assign source_word = buffered ? head_word : crossbar_word;

    // Return register
    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_last <= 1'b0;
        end else begin
            rsp_valid <= second_beat | load;
            rsp_last <= second_beat;
        end
    end

    ems_clock_gate u_register_gate (
        .clk         (clk),
        .enable      (second_beat | load),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    always @(posedge register_clk) begin
        if (second_beat) begin
            rsp_data <= high_half;
        end else begin
            rsp_data <= source_word[63:0];
            high_half <= source_word[127:64];
            rsp_tag <= source_word[131:128];
        end
    end

    // Checks
    // The port's credits, two more than the buffer's entries, never hold more
    // words than that in the buffer, because a credit comes back at most once
    // in two cycles and takes four to return as a word. Every word comes from
    // its bank exactly three edges after its grant.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && !pop && (&buffer_full)));
            assert ((bank_select & (bank_select - 16'd1)) == 16'd0);
            assert (|bank_select == flight_valid[2]);
        end
    end

endmodule
