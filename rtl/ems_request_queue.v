// Read request queue of one port, four entries, beside the allocator.
// Each cycle the port nominates one eligible entry to that entry's bank, the
// oldest as a rule, while it holds return credit, and it tells the banks how
// short of words its return channel is so that they can rank the nominees. The
// nomination is worked out one cycle ahead, for both outcomes of the current
// grant, and registered, so the allocation cycle starts from registers. The
// blocked and busy bits come from the write pipeline a cycle ahead as well.
// A request that arrives from its partition is first nominated in the second
// cycle after its push, since the wire from the far partitions and the
// nomination do not fit in one cycle together.
module ems_request_queue #(
    parameter integer CREDITS = 8
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         req_valid,
    input  wire [11:0]  req_handle,
    input  wire [3:0]   req_tag,
    output reg          req_ready,

    input  wire [3:0]   wi_owned,
    input  wire [39:0]  wi_handle_low,
    input  wire [3:0]   w0_valid,
    input  wire [39:0]  w0_handle,

    input  wire         granted,
    input  wire         credit_return,
    output wire         urgent,
    output wire         critical,

    output reg  [15:0]  bank_request,
    output reg  [7:0]   nominee_address,
    output reg  [3:0]   nominee_tag,
    output reg  [4:0]   nominee_sequence
);

    reg  [3:0]  entry_valid;
    reg  [3:0]  entry_blocked;
    reg  [3:0]  entry_sat_out;
    reg  [3:0]  nominee;
    reg  [1:0]  overtaken;

    // Push count, which numbers the reads in age order for the return buffer
    reg  [4:0]  push_count;

    // Credits as a thermometer, not yet charged for the grant of the last cycle
    reg  [CREDITS-1:0] credit;
    reg         granted_last;

    wire        push;
    wire [3:0]  push_slot;
    wire [3:0]  oldest;
    wire [3:0]  sit_out;
    wire [3:0]  blocked_next;
    wire [CREDITS-1:0] credit_next;
    wire [4:0]  hazard;
    wire [3:0]  busy_soon;
    wire [11:0] compare_handle [0:4];
    wire [3:0]  tag_held [0:3];
    wire [4:0]  sequence_held [0:3];

    // Bit 4j + i is set when entry j was queued before entry i
    wire [15:0] older;

    // Next state for a cycle without a grant (index 0) and with one (index 1)
    wire [3:0]  valid_next [0:1];
    wire [3:0]  passed_next [0:1];
    wire [3:0]  sat_out_next [0:1];
    wire [1:0]  overtaken_next [0:1];
    wire [3:0]  nominee_next [0:1];
    wire [15:0] request_next [0:1];
    wire [7:0]  address_next [0:1];
    wire [3:0]  tag_choice [0:1];
    wire [4:0]  sequence_choice [0:1];

    genvar slot;
    genvar peer;
    genvar outcome;

    // Push into the lowest free entry
    assign push = req_valid & req_ready;
    assign push_slot[0] = push & ~entry_valid[0];
    assign push_slot[1] = push & entry_valid[0] & ~entry_valid[1];
    assign push_slot[2] = push & entry_valid[0] & entry_valid[1] & ~entry_valid[2];
    assign push_slot[3] = push & entry_valid[0] & entry_valid[1] & entry_valid[2] & ~entry_valid[3];

    // Entries
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : entry
            reg [11:0] handle;
            reg [3:0]  tag;
            reg [4:0]  sequence_number;

            always @(posedge clk) begin
                if (push_slot[slot]) begin
                    handle <= req_handle;
                    tag <= req_tag;
                    sequence_number <= push_count;
                end
            end

            assign compare_handle[slot] = handle;
            assign tag_held[slot] = tag;
            assign sequence_held[slot] = sequence_number;
        end
    endgenerate

    // Age order, a new entry is younger than every other
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : age
            for (peer = 0; peer < 4; peer = peer + 1) begin : pair
                if (peer < slot) begin : first
                    reg peer_first;

                    always @(posedge clk) begin
                        if (push_slot[slot]) begin
                            peer_first <= 1'b1;
                        end else if (push_slot[peer]) begin
                            peer_first <= 1'b0;
                        end
                    end

                    assign older[4 * peer + slot] = peer_first;
                    assign older[4 * slot + peer] = ~peer_first;
                end else if (peer == slot) begin : self
                    assign older[4 * slot + slot] = 1'b0;
                end
            end
        end
    endgenerate

    // Hazard compare for the next cycle
    // Writes now in wi and w0 are in w0 and w1 when the blocked bit is used.
    // A handle match in wi covers w0, and a bank match in w0 covers w1, which
    // also holds the bank command register for that cycle. A bank match in wi
    // gives the busy bit, which says that the bank has a write in w1 one cycle
    // after the blocked bit's.
    assign compare_handle[4] = req_handle;

    generate
        for (slot = 0; slot < 5; slot = slot + 1) begin : compare
            wire [1:0] pipe;
            wire       handle_hit;
            wire       bank_hit;

            assign pipe = compare_handle[slot][11:10];
            assign handle_hit = wi_owned[pipe] & (wi_handle_low[pipe * 10 +: 10] == compare_handle[slot][9:0]);
            assign bank_hit = w0_valid[pipe] & (w0_handle[pipe * 10 +: 2] == compare_handle[slot][1:0]);
            assign hazard[slot] = handle_hit | bank_hit;
            if (slot < 4) begin : busy
                assign busy_soon[slot] = wi_owned[pipe] & (wi_handle_low[pipe * 10 +: 2] == compare_handle[slot][1:0]);
            end
        end
    endgenerate

    assign blocked_next = (push_slot & {4{hazard[4]}}) | (~push_slot & hazard[3:0]);

    // Oldest entry
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : head
            wire [3:0] ahead;

            for (peer = 0; peer < 4; peer = peer + 1) begin : pair
                assign ahead[peer] = entry_valid[peer] & older[4 * peer + slot];
            end

            assign oldest[slot] = entry_valid[slot] & ~|ahead;
        end
    endgenerate

    // Sitting out after a lost grant
    // A nominee that lost its bank in a critical port sits out the next cycle,
    // so that the port offers another bank instead of waiting in line. It does
    // so only while another entry is eligible, and only once while it is
    // queued. Otherwise two ports that take the bank in alternate cycles can
    // win against it for ever, since it always returns when the round-robin
    // pointer favours the other port.
    assign sit_out = nominee & ~entry_sat_out & {4{critical & |(entry_valid & ~entry_blocked & ~nominee)}};

    // Return credit
    // A credit is taken at the grant and given back when the word enters the
    // return register. The grant is charged one cycle late to keep it off the
    // allocation path.
    assign credit_next = (granted_last & ~credit_return) ? {1'b0, credit[CREDITS-1:1]} :
                         ((credit_return & ~granted_last) ? {credit[CREDITS-2:0], 1'b1} : credit);

    // Need for words
    // The credits cover the two words that are always on their way at full
    // rate and a full return buffer. One word left in the buffer makes the
    // port urgent, and none (the last grant not yet charged) critical.
    assign urgent = credit[CREDITS-4] & ~granted_last;
    assign critical = credit[CREDITS-3];

    // Next nomination, once for each outcome of the grant
    generate
        for (outcome = 0; outcome < 2; outcome = outcome + 1) begin : next
            wire [3:0]  kept;
            wire [3:0]  eligible;
            wire [3:0]  first;
            wire [3:0]  oldest_kept;
            wire        gate;
            wire        has_credit;
            wire        hold_oldest;
            wire [15:0] slot_request [0:3];
            wire [7:0]  slot_address [0:3];
            wire [3:0]  slot_tag [0:3];
            wire [4:0]  slot_sequence [0:3];
            wire [15:0] kept_request;
            wire [7:0]  kept_address;
            wire [3:0]  kept_tag;
            wire [4:0]  kept_sequence;

            // Entry state. A grant always frees the nominee's entry.
            if (outcome == 1) begin : free
                assign kept = entry_valid & ~nominee;
                assign passed_next[outcome] = 4'd0;
                assign sat_out_next[outcome] = entry_sat_out & ~nominee & ~push_slot;
                assign overtaken_next[outcome] = |(nominee & oldest) ? 2'd0 : (overtaken + {1'b0, ~&overtaken});
            end else begin : wait_grant
                assign kept = entry_valid;
                assign passed_next[outcome] = sit_out;
                assign sat_out_next[outcome] = (entry_sat_out & ~push_slot) | sit_out;
                assign overtaken_next[outcome] = overtaken;
            end

            assign valid_next[outcome] = kept | push_slot;
            assign eligible = kept & ~hazard[3:0] & ~passed_next[outcome];

            // Oldest kept entry and oldest eligible kept entry
            for (slot = 0; slot < 4; slot = slot + 1) begin : order
                wire [3:0] ahead;
                wire [3:0] ahead_eligible;

                for (peer = 0; peer < 4; peer = peer + 1) begin : pair
                    assign ahead[peer] = kept[peer] & older[4 * peer + slot];
                    assign ahead_eligible[peer] = eligible[peer] & older[4 * peer + slot];
                end

                assign oldest_kept[slot] = kept[slot] & ~|ahead;
                assign first[slot] = eligible[slot] & ~|ahead_eligible;
            end

            // Hold for the oldest entry
            // Words granted ahead of the oldest entry keep context buffer
            // entries in the partition until it returns, so after two of them a
            // port that is not critical spends no credit while the oldest entry
            // waits for a bank that is free in the next cycle. Holding earlier
            // or always makes the held ports meet at that bank and lose more
            // slots than it saves.
            assign hold_oldest = ~credit_next[CREDITS-3] & overtaken_next[outcome][1] & |(oldest_kept & hazard[3:0] & ~busy_soon[3:0]);
            assign has_credit = credit_next[1] | (credit_next[0] & (outcome == 0));
            assign gate = has_credit & ~hold_oldest;
            assign nominee_next[outcome] = {4{gate}} & first;

            // Bank, address and tag of the nominee
            for (slot = 0; slot < 4; slot = slot + 1) begin : select
                assign slot_request[slot] = first[slot] ? (16'd1 << {compare_handle[slot][11:10], compare_handle[slot][1:0]}) : 16'd0;
                assign slot_address[slot] = first[slot] ? compare_handle[slot][9:2] : 8'd0;
                assign slot_tag[slot] = first[slot] ? tag_held[slot] : 4'd0;
                assign slot_sequence[slot] = first[slot] ? sequence_held[slot] : 5'd0;
            end

            assign kept_request = slot_request[0] | slot_request[1] | slot_request[2] | slot_request[3];
            assign kept_address = slot_address[0] | slot_address[1] | slot_address[2] | slot_address[3];
            assign kept_tag = slot_tag[0] | slot_tag[1] | slot_tag[2] | slot_tag[3];
            assign kept_sequence = slot_sequence[0] | slot_sequence[1] | slot_sequence[2] | slot_sequence[3];

            assign request_next[outcome] = {16{gate}} & kept_request;
            assign address_next[outcome] = kept_address;
            assign tag_choice[outcome] = kept_tag;
            assign sequence_choice[outcome] = kept_sequence;
        end
    endgenerate

    // State registers
    // The grant arrives late in the cycle, so it only selects between the two
    // precomputed next states. A grant always frees an entry, so req_ready
    // stays set after it.
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 4'd0;
            entry_blocked <= 4'd0;
            entry_sat_out <= 4'd0;
            nominee <= 4'd0;
            overtaken <= 2'd0;
            bank_request <= 16'd0;
            req_ready <= 1'b0;
        end else begin
            entry_valid <= valid_next[granted];
            entry_blocked <= blocked_next;
            entry_sat_out <= sat_out_next[granted];
            nominee <= nominee_next[granted];
            overtaken <= overtaken_next[granted];
            bank_request <= request_next[granted];
            req_ready <= granted | ~&(entry_valid | push_slot);
        end
    end

    always @(posedge clk) begin
        nominee_address <= address_next[granted];
        nominee_tag <= tag_choice[granted];
        nominee_sequence <= sequence_choice[granted];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            granted_last <= 1'b0;
            credit <= {CREDITS{1'b1}};
            push_count <= 5'd0;
        end else begin
            granted_last <= granted;
            credit <= credit_next;
            if (push) begin
                push_count <= push_count + 5'd1;
            end
        end
    end

endmodule
