// ----------------------------------------------------------------------------
// ruse_ish_lookup.v
// Profile and field-map lookup pipeline
// ----------------------------------------------------------------------------

module ruse_ish_lookup #(
    parameter HEADER_COLUMNS = 96
) (
    input  wire                        core_clk,
    input  wire                        core_rst_n_sync,
    input  wire                        bridge_rst_n_core,
    input  wire                        scan_mode,
    input  wire                        scan_en,

    input  wire                        res_accept,
    input  wire [7:0]                  res_action,
    input  wire [159:0]                res_meta,
    output wire                        slot_claim,

    input  wire                        req_toggle_fab,
    input  wire [80:0]                 req_payload_fab,
    output wire                        ack_toggle_core,
    output wire [31:0]                 ack_payload_core,

    output wire                        sel_valid,
    output wire [HEADER_COLUMNS*8-1:0] sel,
    output wire [159:0]                meta_sel,
    output wire [4:0]                  hlen_sel,
    output wire [7:0]                  htype_sel
);

    localparam       FM_COUNT = HEADER_COLUMNS / 8;
    localparam       FM_WEST  = FM_COUNT / 2;
    localparam [4:0] H_MAX    = FM_COUNT[4:0];
    localparam [4:0] H_MIN    = 5'd4;

    localparam [1:0] TABLE_PM = 2'd0;
    localparam [1:0] TABLE_PA = 2'd1;
    localparam [1:0] TABLE_FM = 2'd2;

    // ------------------------------------------------------------------------
    // Table bridge
    // ------------------------------------------------------------------------

    wire        access_issue;
    wire        request_write;
    wire [1:0]  request_table;
    wire [7:0]  request_index;
    wire [4:0]  request_macro;
    wire        request_word;
    wire [63:0] request_data;
    wire        reply_load;
    reg  [31:0] reply_data;
    wire        reply_done;

    ruse_ish_bridge_core u_bridge (
        .core_clk          (core_clk),
        .bridge_rst_n_core (bridge_rst_n_core),
        .res_accept        (res_accept),
        .req_toggle_fab    (req_toggle_fab),
        .req_payload_fab   (req_payload_fab),
        .ack_toggle_core   (ack_toggle_core),
        .ack_payload_core  (ack_payload_core),
        .slot_claim        (slot_claim),
        .access_issue      (access_issue),
        .request_write     (request_write),
        .request_table     (request_table),
        .request_index     (request_index),
        .request_macro     (request_macro),
        .request_word      (request_word),
        .request_data      (request_data),
        .reply_load        (reply_load),
        .reply_data        (reply_data),
        .reply_done        (reply_done)
    );

    wire request_pm;
    wire request_pa;
    wire request_fm;

    assign request_pm = (request_table == TABLE_PM);
    assign request_pa = (request_table == TABLE_PA);
    assign request_fm = (request_table == TABLE_FM);

    wire [FM_COUNT-1:0] request_macro_hit;

    genvar m;

    generate
        for (m = 0; m < FM_COUNT; m = m + 1) begin : g_macro_hit
            localparam [4:0] MACRO = m;

            assign request_macro_hit[m] = (request_macro == MACRO);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slot valids, E0 to E4
    // ------------------------------------------------------------------------

    // A lookup and a table access never share a slot
    reg valid_e0;
    reg valid_e1;
    reg valid_e2;
    reg valid_e3;
    reg valid_e4;
    reg access_e0;
    reg access_e1;
    reg access_e2;
    reg access_e3;
    reg access_e4;

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            valid_e0 <= 1'b0;
            valid_e1 <= 1'b0;
            valid_e2 <= 1'b0;
            valid_e3 <= 1'b0;
            valid_e4 <= 1'b0;
        end else begin
            valid_e0 <= res_accept;
            valid_e1 <= valid_e0;
            valid_e2 <= valid_e1;
            valid_e3 <= valid_e2;
            valid_e4 <= valid_e3;
        end
    end

    always @(posedge core_clk) begin
        if (!bridge_rst_n_core) begin
            access_e0 <= 1'b0;
            access_e1 <= 1'b0;
            access_e2 <= 1'b0;
            access_e3 <= 1'b0;
            access_e4 <= 1'b0;
        end else begin
            access_e0 <= access_issue;
            access_e1 <= access_e0;
            access_e2 <= access_e1;
            access_e3 <= access_e2;
            access_e4 <= access_e3;
        end
    end

    assign sel_valid = valid_e4;

    // ------------------------------------------------------------------------
    // Metadata delay line, E0 to E4
    // ------------------------------------------------------------------------

    wire         meta_clk_e0;
    wire         meta_clk_e1;
    wire         meta_clk_e2;
    wire         meta_clk_e3;
    wire         meta_clk_e4;
    reg  [159:0] meta_e0;
    reg  [159:0] meta_e1;
    reg  [159:0] meta_e2;
    reg  [159:0] meta_e3;
    reg  [159:0] meta_e4;

    ruse_ish_clock_gate u_meta_gate_e0 (
        .clk       (core_clk),
        .enable    (res_accept),
        .scan_en   (scan_en),
        .gated_clk (meta_clk_e0)
    );

    ruse_ish_clock_gate u_meta_gate_e1 (
        .clk       (core_clk),
        .enable    (valid_e0),
        .scan_en   (scan_en),
        .gated_clk (meta_clk_e1)
    );

    ruse_ish_clock_gate u_meta_gate_e2 (
        .clk       (core_clk),
        .enable    (valid_e1),
        .scan_en   (scan_en),
        .gated_clk (meta_clk_e2)
    );

    ruse_ish_clock_gate u_meta_gate_e3 (
        .clk       (core_clk),
        .enable    (valid_e2),
        .scan_en   (scan_en),
        .gated_clk (meta_clk_e3)
    );

    ruse_ish_clock_gate u_meta_gate_e4 (
        .clk       (core_clk),
        .enable    (valid_e3),
        .scan_en   (scan_en),
        .gated_clk (meta_clk_e4)
    );

    always @(posedge meta_clk_e0) begin
        meta_e0 <= res_meta;
    end

    always @(posedge meta_clk_e1) begin
        meta_e1 <= meta_e0;
    end

    always @(posedge meta_clk_e2) begin
        meta_e2 <= meta_e1;
    end

    always @(posedge meta_clk_e3) begin
        meta_e3 <= meta_e2;
    end

    always @(posedge meta_clk_e4) begin
        meta_e4 <= meta_e3;
    end

    assign meta_sel = meta_e4;

    // ------------------------------------------------------------------------
    // Profile map, E0 address and E1 read
    // ------------------------------------------------------------------------

    // The action class register also carries the index of a table access
    reg  [7:0]  pm_address;
    wire        pm_enable;
    wire        pm_write;
    wire [31:0] pm_read_data;

    always @(posedge core_clk) begin
        if (res_accept) begin
            pm_address <= res_action;
        end else if (access_issue) begin
            pm_address <= request_index;
        end
    end

    assign pm_enable = valid_e0 | (access_e0 & request_pm);
    assign pm_write  = access_e0 & request_pm & request_write;

    ruse_ish_sram_256x32 u_profile_map (
        .clk        (core_clk),
        .scan_mode  (scan_mode),
        .enable     (pm_enable),
        .write      (pm_write),
        .address    (pm_address),
        .write_data (request_data[31:0]),
        .read_data  (pm_read_data)
    );

    // ------------------------------------------------------------------------
    // Profile number, E2
    // ------------------------------------------------------------------------

    // Three copies for the west field maps, the attributes and the east
    // field maps, to cut the fan-out along the macro row. Each copy loads
    // only for lookups and for the table accesses of its own macros, so the
    // copies differ and synthesis keeps all three.
    wire [7:0] profile_next;
    wire       access_west_e1;
    wire       access_east_e1;
    reg  [7:0] profile_west;
    reg  [7:0] profile_centre;
    reg  [7:0] profile_east;

    assign profile_next   = access_e1 ? request_index : pm_read_data[7:0];
    assign access_west_e1 = access_e1 & request_fm & (|request_macro_hit[FM_WEST-1:0]);
    assign access_east_e1 = access_e1 & request_fm & (|request_macro_hit[FM_COUNT-1:FM_WEST]);

    always @(posedge core_clk) begin
        if (valid_e1 | access_west_e1) begin
            profile_west <= profile_next;
        end
    end

    always @(posedge core_clk) begin
        if (valid_e1 | (access_e1 & request_pa)) begin
            profile_centre <= profile_next;
        end
    end

    always @(posedge core_clk) begin
        if (valid_e1 | access_east_e1) begin
            profile_east <= profile_next;
        end
    end

    // SRAM enables for E3, registered beside each macro
    reg                 pa_enable_e2;
    reg                 pa_write_e2;
    reg  [FM_COUNT-1:0] fm_enable_e2;
    reg  [FM_COUNT-1:0] fm_write_e2;
    reg  [FM_COUNT-1:0] fm_read_e2;
    reg  [FM_COUNT-1:0] fm_read_e3;
    wire                access_live_e1;
    wire [FM_COUNT-1:0] fm_access_e1;

    assign access_live_e1 = access_e1 & bridge_rst_n_core;
    assign fm_access_e1   = {FM_COUNT{access_live_e1 & request_fm}} & request_macro_hit;

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            pa_enable_e2 <= 1'b0;
            pa_write_e2  <= 1'b0;
            fm_enable_e2 <= {FM_COUNT{1'b0}};
            fm_write_e2  <= {FM_COUNT{1'b0}};
            fm_read_e2   <= {FM_COUNT{1'b0}};
            fm_read_e3   <= {FM_COUNT{1'b0}};
        end else begin
            pa_enable_e2 <= valid_e1 | (access_live_e1 & request_pa);
            pa_write_e2  <= access_live_e1 & request_pa & request_write;
            fm_enable_e2 <= {FM_COUNT{valid_e1}} | fm_access_e1;
            fm_write_e2  <= fm_access_e1 & {FM_COUNT{request_write}};
            fm_read_e2   <= fm_access_e1 & {FM_COUNT{~request_write}};
            fm_read_e3   <= fm_read_e2;
        end
    end

    // ------------------------------------------------------------------------
    // Profile attributes and field maps, E3 read
    // ------------------------------------------------------------------------

    wire [31:0]            pa_read_data;
    wire [FM_COUNT*8-1:0]  fm_address;
    wire [FM_COUNT*64-1:0] fm_read_data;

    ruse_ish_sram_256x32 u_profile_attr (
        .clk        (core_clk),
        .scan_mode  (scan_mode),
        .enable     (pa_enable_e2),
        .write      (pa_write_e2),
        .address    (profile_centre),
        .write_data (request_data[31:0]),
        .read_data  (pa_read_data)
    );

    generate
        for (m = 0; m < FM_COUNT; m = m + 1) begin : g_fm_address
            if (m < FM_WEST) begin : g_west
                assign fm_address[8*m+7:8*m] = profile_west;
            end else begin : g_east
                assign fm_address[8*m+7:8*m] = profile_east;
            end
        end
    endgenerate

    ruse_ish_sram_256x64 u_field_map [FM_COUNT-1:0] (
        .clk        (core_clk),
        .scan_mode  (scan_mode),
        .enable     (fm_enable_e2),
        .write      (fm_write_e2),
        .address    (fm_address),
        .write_data (request_data),
        .read_data  (fm_read_data)
    );

    // ------------------------------------------------------------------------
    // Selects, length and type, E4
    // ------------------------------------------------------------------------

    // The select register beside each field map also holds the read data of
    // a table access, so that the reply leaves the macro row from a register.
    // Taken straight from the macro, it missed setup across the strip.
    generate
        for (m = 0; m < FM_COUNT; m = m + 1) begin : g_select
            wire        select_clk;
            reg  [63:0] select_e4;

            ruse_ish_clock_gate u_select_gate (
                .clk       (core_clk),
                .enable    (valid_e3 | fm_read_e3[m]),
                .scan_en   (scan_en),
                .gated_clk (select_clk)
            );

            always @(posedge select_clk) begin
                select_e4 <= fm_read_data[64*m+63:64*m];
            end

            assign sel[64*m+63:64*m] = select_e4;
        end
    endgenerate

    wire [4:0] length_stored;
    wire [4:0] length_clamped;
    reg  [4:0] length_e4;
    reg  [7:0] type_e4;

    assign length_stored  = pa_read_data[4:0];
    assign length_clamped = (length_stored < H_MIN) ? H_MIN :
                            (length_stored > H_MAX) ? H_MAX :
                            length_stored;

    always @(posedge meta_clk_e4) begin
        length_e4 <= length_clamped;
        type_e4   <= pa_read_data[15:8];
    end

    assign hlen_sel  = length_e4;
    assign htype_sel = type_e4;

    // ------------------------------------------------------------------------
    // Read data for the table port
    // ------------------------------------------------------------------------

    // PM read data is taken at E2, PA read data at E4 and FM read data from
    // the select registers at E5. The reply toggles at E5 for every access.
    reg [31:0] fm_word;
    integer    macro;

    always @(*) begin
        fm_word = 32'd0;
        for (macro = 0; macro < FM_COUNT; macro = macro + 1) begin
            if (request_macro_hit[macro]) begin
                fm_word = fm_word | (request_word ? sel[64*macro+63 -: 32] : sel[64*macro+31 -: 32]);
            end
        end
    end

    always @(*) begin
        if (access_e1) begin
            reply_data = pm_read_data;
        end else if (request_pa) begin
            reply_data = pa_read_data;
        end else begin
            reply_data = fm_word;
        end
    end

    assign reply_load = ~request_write & ((access_e1 & request_pm) | (access_e3 & request_pa) |
                                          (access_e4 & ~request_pm & ~request_pa));
    assign reply_done = access_e4;

endmodule
