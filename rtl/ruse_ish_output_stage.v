// ----------------------------------------------------------------------------
// ruse_ish_output_stage.v
// Two-entry skid buffer driving the packet output
// ----------------------------------------------------------------------------

module ruse_ish_output_stage (
    input  wire         core_clk,
    input  wire         core_rst_n_sync,
    input  wire         scan_en,

    // Inserter side
    input  wire         beat_write,
    input  wire [511:0] beat_data,
    input  wire [63:0]  beat_keep,
    input  wire         beat_last,
    input  wire [7:0]   beat_user,
    output reg          beat_space,

    // Port side
    input  wire         pkt_out_tready,
    output reg          out_valid,
    output wire [511:0] out_data,
    output wire [63:0]  out_keep,
    output wire         out_last,
    output wire [7:0]   out_user,
    output wire         out_held
);

    localparam WIDTH = 585;

    wire [WIDTH-1:0] main_word;
    reg  [WIDTH-1:0] skid_word;
    reg              skid_valid;

    wire [WIDTH-1:0] beat_word;
    wire             main_free;
    wire             main_load;
    wire             skid_load;
    wire             main_valid_next;
    wire             skid_valid_next;

    assign beat_word = {beat_user, beat_last, beat_keep, beat_data};
    assign out_held  = out_valid && !pkt_out_tready;
    assign main_free = !out_held;

    // The inserter writes only while beat_space is high, which excludes a
    // full skid register, so a beat is never offered to both at once.
    assign main_load       = main_free && (skid_valid || beat_write);
    assign skid_load       = out_held && beat_write;
    assign main_valid_next = main_free ? (skid_valid || beat_write) : 1'b1;
    assign skid_valid_next = out_held && (skid_valid || beat_write);

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // One clock gate for each group of eight lanes, as at the packet input,
    // so that each group of port registers hangs on a short branch. Group 7
    // also takes tlast and tuser.
    wire [WIDTH-1:0] main_next;

    assign main_next = skid_valid ? skid_word : beat_word;

    genvar lane_group;

    generate
        for (lane_group = 0; lane_group < 8; lane_group = lane_group + 1) begin : g_main
            wire        group_clk;
            reg  [63:0] group_data;
            reg  [7:0]  group_keep;

            ruse_ish_clock_gate u_main_gate (
                .clk       (core_clk),
                .enable    (main_load),
                .scan_en   (scan_en),
                .gated_clk (group_clk)
            );

            always @(posedge group_clk) begin
                group_data <= main_next[64*lane_group +: 64];
                group_keep <= main_next[512+8*lane_group +: 8];
            end

            assign main_word[64*lane_group +: 64]   = group_data;
            assign main_word[512+8*lane_group +: 8] = group_keep;

            if (lane_group == 7) begin : g_tail
                reg [8:0] group_tail;

                always @(posedge group_clk) begin
                    group_tail <= main_next[WIDTH-1:576];
                end

                assign main_word[WIDTH-1:576] = group_tail;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Skid register
    // ------------------------------------------------------------------------

    wire skid_clk;

    ruse_ish_clock_gate u_skid_gate (
        .clk       (core_clk),
        .enable    (skid_load),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_word <= beat_word;
    end

    // Valids and the registered ready seen by the inserter
    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            beat_space <= 1'b0;
        end else begin
            out_valid  <= main_valid_next;
            skid_valid <= skid_valid_next;
            beat_space <= !(main_valid_next && skid_valid_next);
        end
    end

    assign out_data = main_word[511:0];
    assign out_keep = main_word[575:512];
    assign out_last = main_word[576];
    assign out_user = main_word[584:577];

endmodule
