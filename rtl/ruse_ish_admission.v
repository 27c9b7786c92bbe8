// ----------------------------------------------------------------------------
// ruse_ish_admission.v
// Drain count, result pairing and the input readies
// ----------------------------------------------------------------------------

module ruse_ish_admission (
    input  wire        core_clk,
    input  wire        core_rst_n_sync,

    // Transfers at this edge
    input  wire        beat_accept,
    input  wire        beat_last,
    input  wire        beat_lane_free,
    input  wire        result_accept,
    input  wire        out_held,

    // Last beat of the previous edge: room for the longest header
    input  wire        last_short,

    // Block state
    input  wire        slot_claim,
    input  wire        packet_room_next,
    input  wire        header_take,
    input  wire        extra_resolved,
    input  wire        extra_dropped,

    output reg         beat_ready,
    output reg         result_ready
);

    localparam QUEUE_DEPTH   = 4;
    localparam HEADER_CREDIT = 4'd8;
    localparam READY_LIMIT   = 6'd9;

    // ------------------------------------------------------------------------
    // Transfers
    // ------------------------------------------------------------------------

    // The count takes each edge's transfers one edge later, from registers,
    // so no port input reaches its arithmetic. The readies look one edge
    // ahead instead, below, and the transfers only select among them.
    reg beat_taken;
    reg beat_taken_last;
    reg result_taken;
    reg out_was_held;

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            beat_taken      <= 1'b0;
            beat_taken_last <= 1'b0;
            result_taken    <= 1'b0;
            out_was_held    <= 1'b0;
        end else begin
            beat_taken      <= beat_accept;
            beat_taken_last <= beat_last;
            result_taken    <= result_accept;
            out_was_held    <= out_held;
        end
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg                      mid_packet;
    reg  [3:0]               results_ahead;
    reg  [2:0]               waiting;
    reg  [4*QUEUE_DEPTH-1:0] queue_beats;
    reg  [QUEUE_DEPTH-1:0]   queue_last;
    reg  [QUEUE_DEPTH-1:0]   queue_short;
    reg  [3:0]               headers_owed;
    reg  [5:0]               drain_count;
    reg  [3:0]               extra_pending;
    reg  [3:0]               extra_live;

    wire                     mid_packet_next;
    wire [3:0]               results_ahead_next;
    wire [2:0]               waiting_next;
    wire [4*QUEUE_DEPTH-1:0] queue_beats_next;
    wire [QUEUE_DEPTH-1:0]   queue_last_next;
    wire [QUEUE_DEPTH-1:0]   queue_short_next;
    wire [3:0]               headers_owed_next;
    wire [5:0]               count_next;
    wire [3:0]               extra_pending_next;
    wire [3:0]               extra_live_next;

    ruse_ish_admission_step u_step (
        .mid_packet         (mid_packet),
        .results_ahead      (results_ahead),
        .waiting            (waiting),
        .queue_beats        (queue_beats),
        .queue_last         (queue_last),
        .queue_short        (queue_short),
        .headers_owed       (headers_owed),
        .drain_count        (drain_count),
        .extra_pending      (extra_pending),
        .extra_live         (extra_live),
        .beat_accept        (beat_taken),
        .beat_last          (beat_taken_last),
        .last_short         (last_short),
        .result_accept      (result_taken),
        .header_take        (header_take),
        .extra_resolved     (extra_resolved),
        .extra_dropped      (extra_dropped),
        .out_held           (out_was_held),
        .mid_packet_next    (mid_packet_next),
        .results_ahead_next (results_ahead_next),
        .waiting_next       (waiting_next),
        .queue_beats_next   (queue_beats_next),
        .queue_last_next    (queue_last_next),
        .queue_short_next   (queue_short_next),
        .headers_owed_next  (headers_owed_next),
        .count_next         (count_next),
        .extra_pending_next (extra_pending_next),
        .extra_live_next    (extra_live_next)
    );

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            mid_packet    <= 1'b0;
            results_ahead <= 4'd0;
            waiting       <= 3'd0;
            queue_beats   <= {(4*QUEUE_DEPTH){1'b0}};
            queue_last    <= {QUEUE_DEPTH{1'b0}};
            queue_short   <= {QUEUE_DEPTH{1'b0}};
            headers_owed  <= 4'd0;
            drain_count   <= 6'd0;
            extra_pending <= 4'd0;
            extra_live    <= 4'd0;
        end else begin
            mid_packet    <= mid_packet_next;
            results_ahead <= results_ahead_next;
            waiting       <= waiting_next;
            queue_beats   <= queue_beats_next;
            queue_last    <= queue_last_next;
            queue_short   <= queue_short_next;
            headers_owed  <= headers_owed_next;
            drain_count   <= count_next;
            extra_pending <= extra_pending_next;
            extra_live    <= extra_live_next;
        end
    end

    // ------------------------------------------------------------------------
    // Look-ahead over this edge's transfers
    // ------------------------------------------------------------------------

    // The readies loaded at this edge serve the next one, but this edge's
    // transfers are not counted yet. The count is therefore stepped once
    // more for every combination of them (no beat, a beat that is not last,
    // a last beat that may need an extra beat, a last beat that cannot; with
    // or without a result; with the output beat transferred or held), and
    // the transfers and the hold pick the readies at the end. A known header
    // length is ignored, so every combination counts at least as much as the
    // exact update will.
    wire [15:0] beat_ready_case;
    wire [15:0] result_ready_case;
    genvar      combination;

    generate
        for (combination = 0; combination < 16; combination = combination + 1) begin : g_case
            localparam [3:0] CODE   = combination;
            localparam [1:0] BEAT   = CODE[1:0];
            localparam       RESULT = CODE[2];
            localparam       HELD   = CODE[3];

            wire       case_mid_packet;
            wire [3:0] case_results_ahead;
            wire [2:0] case_waiting;
            wire [3:0] case_headers_owed;
            wire [5:0] case_count;
            wire       case_lead;
            wire       case_test;
            wire       case_first_open;

            // Only the count, the pairing and the header credit are needed
            /* verilator lint_off PINCONNECTEMPTY */
            ruse_ish_admission_step u_step_ahead (
                .mid_packet         (mid_packet_next),
                .results_ahead      (results_ahead_next),
                .waiting            (waiting_next),
                .queue_beats        (queue_beats_next),
                .queue_last         (queue_last_next),
                .queue_short        (queue_short_next),
                .headers_owed       (headers_owed_next),
                .drain_count        (count_next),
                .extra_pending      (extra_pending_next),
                .extra_live         (extra_live_next),
                .beat_accept        (BEAT != 2'd0),
                .beat_last          (BEAT[1]),
                .last_short         (BEAT == 2'd3),
                .result_accept      (RESULT == 1),
                .header_take        (1'b0),
                .extra_resolved     (1'b0),
                .extra_dropped      (1'b0),
                .out_held           (HELD == 1),
                .mid_packet_next    (case_mid_packet),
                .results_ahead_next (case_results_ahead),
                .waiting_next       (case_waiting),
                .queue_beats_next   (),
                .queue_last_next    (),
                .queue_short_next   (),
                .headers_owed_next  (case_headers_owed),
                .count_next         (case_count),
                .extra_pending_next (),
                .extra_live_next    ()
            );
            /* verilator lint_on PINCONNECTEMPTY */

            // A first beat waits for the test only when its result is already
            // in. A result waits for it otherwise, since its first beat is in
            // or may arrive with it, so a result that trails its first beat
            // never holds that beat back. A first beat with no result yet is
            // limited to four such packets.
            assign case_lead       = (case_results_ahead != 4'd0);
            assign case_test       = (case_count <= READY_LIMIT);
            assign case_first_open = case_lead ? case_test : (case_waiting < QUEUE_DEPTH);

            assign beat_ready_case[combination]   = case_mid_packet || case_first_open;
            assign result_ready_case[combination] = (case_headers_owed < HEADER_CREDIT) && (case_lead || case_test);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Ready registers
    // ------------------------------------------------------------------------

    // A beat whose lane 64-H_MAX is empty cannot need an extra beat, whatever
    // the rest of its tkeep holds, so one pin stands for the byte count here.
    // The output hold comes from pkt_out_tready within the cycle, so it
    // selects last, between two readies that the transfers have picked.
    wire [1:0] beat_case;
    wire [2:0] taken_case;
    wire       beat_ready_drain;
    wire       beat_ready_held;
    wire       result_ready_drain;
    wire       result_ready_held;
    wire       result_ready_next;
    wire       beat_ready_next;

    assign beat_case  = !beat_accept ? 2'd0 : (!beat_last ? 2'd1 : (beat_lane_free ? 2'd3 : 2'd2));
    assign taken_case = {result_accept, beat_case};

    assign beat_ready_drain   = beat_ready_case[{1'b0, taken_case}];
    assign beat_ready_held    = beat_ready_case[{1'b1, taken_case}];
    assign result_ready_drain = result_ready_case[{1'b0, taken_case}];
    assign result_ready_held  = result_ready_case[{1'b1, taken_case}];

    assign beat_ready_next   = packet_room_next && (out_held ? beat_ready_held : beat_ready_drain);
    assign result_ready_next = !slot_claim && (out_held ? result_ready_held : result_ready_drain);

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            beat_ready   <= 1'b0;
            result_ready <= 1'b0;
        end else begin
            beat_ready   <= beat_ready_next;
            result_ready <= result_ready_next;
        end
    end

endmodule
