// ----------------------------------------------------------------------------
// ruse_ish_packet_fifo.v
// Packet input register and ten-beat FIFO
// ----------------------------------------------------------------------------

module ruse_ish_packet_fifo (
    input  wire         core_clk,
    input  wire         core_rst_n_sync,
    input  wire         scan_en,

    // Port side
    input  wire         beat_accept,
    input  wire [511:0] beat_data,
    input  wire [63:0]  beat_keep,
    input  wire         beat_last,
    output wire         room_next,

    // Inserter side
    input  wire         pop,
    output wire         head_valid,
    output wire [511:0] head_data,
    output wire [63:0]  head_bytes,
    output wire         head_last
);

    localparam DEPTH       = 10;
    localparam ENTRY_WIDTH = 577;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    wire [511:0] input_data;
    wire [63:0]  input_run;
    wire         input_last;
    reg          input_valid;

    // Byte mask of the beat. tkeep counts only on a last beat, and there only
    // up to its first zero, so a ragged mask becomes its leading run. The run
    // crosses all 64 lanes, which span the whole strip, so it is split in
    // groups of eight lanes. Each group's own run is formed next to its lanes
    // ahead of the input register, and the groups are joined after it.
    reg  [63:0] beat_run;
    reg  [63:0] input_bytes;
    reg         groups_full;
    integer     lane;
    integer     group;

    always @(*) begin
        for (lane = 0; lane < 64; lane = lane + 1) begin
            if (lane % 8 == 0)
                beat_run[lane] = beat_keep[lane] || !beat_last;
            else
                beat_run[lane] = beat_run[lane-1] && (beat_keep[lane] || !beat_last);
        end
    end

    // One clock gate for each group of eight lanes, placed beside its lanes.
    // A single gate for the whole register gave a branch across the strip,
    // whose own spread broke the skew limit at the port registers. Group 7
    // also takes tlast.
    genvar lane_group;

    generate
        for (lane_group = 0; lane_group < 8; lane_group = lane_group + 1) begin : g_input
            wire        group_clk;
            reg  [63:0] group_data;
            reg  [7:0]  group_run;

            ruse_ish_clock_gate u_input_gate (
                .clk       (core_clk),
                .enable    (beat_accept),
                .scan_en   (scan_en),
                .gated_clk (group_clk)
            );

            always @(posedge group_clk) begin
                group_data <= beat_data[64*lane_group +: 64];
                group_run  <= beat_run[8*lane_group +: 8];
            end

            assign input_data[64*lane_group +: 64] = group_data;
            assign input_run[8*lane_group +: 8]    = group_run;

            if (lane_group == 7) begin : g_last
                reg group_last;

                always @(posedge group_clk) begin
                    group_last <= beat_last;
                end

                assign input_last = group_last;
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!core_rst_n_sync)
            input_valid <= 1'b0;
        else
            input_valid <= beat_accept;
    end

    always @(*) begin
        groups_full = 1'b1;
        for (group = 0; group < 8; group = group + 1) begin
            for (lane = group * 8; lane < group * 8 + 8; lane = lane + 1)
                input_bytes[lane] = input_run[lane] && groups_full;
            groups_full = groups_full && input_run[group*8+7];
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    reg  [DEPTH-1:0]             write_select;
    reg  [DEPTH-1:0]             read_select;
    reg  [3:0]                   count;
    wire [DEPTH*ENTRY_WIDTH-1:0] stored;
    wire [ENTRY_WIDTH-1:0]       input_entry;

    assign input_entry = {input_last, input_bytes, input_data};

    genvar slot;

    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            wire                   gated_clk;
            reg  [ENTRY_WIDTH-1:0] word;

            ruse_ish_clock_gate u_clock_gate (
                .clk       (core_clk),
                .enable    (input_valid && write_select[slot]),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                word <= input_entry;
            end

            assign stored[slot*ENTRY_WIDTH +: ENTRY_WIDTH] = word;
        end
    endgenerate

    // Head read through the one-hot pointer
    reg [ENTRY_WIDTH-1:0] head_entry;
    integer               index;

    always @(*) begin
        head_entry = {ENTRY_WIDTH{1'b0}};
        for (index = 0; index < DEPTH; index = index + 1)
            head_entry = head_entry | ({ENTRY_WIDTH{read_select[index]}} & stored[index*ENTRY_WIDTH +: ENTRY_WIDTH]);
    end

    assign head_valid = (count != 4'd0);
    assign head_data  = head_entry[511:0];
    assign head_bytes = head_entry[575:512];
    assign head_last  = head_entry[576];

    // Pointers and count
    wire [3:0] count_next;

    assign count_next = count + {3'd0, input_valid} - {3'd0, pop};

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select  <= {{(DEPTH-1){1'b0}}, 1'b1};
            count        <= 4'd0;
        end else begin
            if (input_valid)
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            if (pop)
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            count <= count_next;
        end
    end

    // The ready for the next edge cannot count on a pop, and a beat taken
    // then enters the storage one edge later, so the input register counts
    // as occupied.
    assign room_next = ({1'b0, count_next} + {4'd0, beat_accept}) <= 5'd9;

endmodule
