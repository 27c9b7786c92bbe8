// ----------------------------------------------------------------------------
// ruse_ish.v
// Ruse-ISH internal system header builder, top level
// ----------------------------------------------------------------------------

module ruse_ish #(
    parameter HEADER_COLUMNS = 96
) (
    // Clocks, resets and test
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         fab_clk,
    // verilator lint_off SYNCASYNCNET
    // fab_rst_n is the AHB slave's own synchronous reset and also enters a
    // reset synchronizer on core_clk.
    input  wire         fab_rst_n,
    // verilator lint_on SYNCASYNCNET
    input  wire         scan_en,
    input  wire         scan_mode,
    // verilator lint_off UNUSEDSIGNAL
    // scan_in reaches flip-flops only after scan insertion
    input  wire [15:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [15:0]  scan_out,

    // Packet input
    input  wire         pkt_in_tvalid,
    output wire         pkt_in_tready,
    input  wire [511:0] pkt_in_tdata,
    input  wire [63:0]  pkt_in_tkeep,
    input  wire         pkt_in_tlast,

    // Forwarding result
    input  wire         res_valid,
    output wire         res_ready,
    input  wire [7:0]   res_action,
    input  wire [159:0] res_meta,

    // Packet output
    output wire         pkt_out_tvalid,
    input  wire         pkt_out_tready,
    output wire [511:0] pkt_out_tdata,
    output wire [63:0]  pkt_out_tkeep,
    output wire         pkt_out_tlast,
    output wire [7:0]   pkt_out_tuser,

    // Table port
    input  wire         ahb_hsel,
    input  wire [16:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hresp
);

    localparam H_MAX = HEADER_COLUMNS / 8;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_n_async;
    wire core_rst_n_sync;
    wire fab_rst_n_core;
    wire core_rst_n_fab;
    wire bridge_rst_n_core;

    ruse_ish_reset_sync u_core_reset (
        .clk         (core_clk),
        .rst_n_in    (core_rst_n),
        .scan_mode   (scan_mode),
        .rst_n_async (core_rst_n_async),
        .rst_n_sync  (core_rst_n_sync)
    );

    // The bridge halves have no port to close at once, so these two leave
    // their asynchronous outputs open.
    // verilator lint_off PINCONNECTEMPTY
    ruse_ish_reset_sync u_fab_reset_core (
        .clk         (core_clk),
        .rst_n_in    (fab_rst_n),
        .scan_mode   (scan_mode),
        .rst_n_async (),
        .rst_n_sync  (fab_rst_n_core)
    );

    ruse_ish_reset_sync u_core_reset_fab (
        .clk         (fab_clk),
        .rst_n_in    (core_rst_n),
        .scan_mode   (scan_mode),
        .rst_n_async (),
        .rst_n_sync  (core_rst_n_fab)
    );
    // verilator lint_on PINCONNECTEMPTY

    assign bridge_rst_n_core = core_rst_n_sync && fab_rst_n_core;

    // ------------------------------------------------------------------------
    // Port handshakes
    // ------------------------------------------------------------------------

    // The asynchronous output closes these ports in the cycle in which
    // core_rst_n falls, and the synchronous one keeps them closed until the
    // logic behind them is out of reset. Transfers inside the block are
    // counted from the ready registers alone, so the asynchronous edge
    // reaches no register. The block may take a beat or a result in the
    // cycles before its synchronous reset, and that reset discards it.
    wire port_open;
    wire beat_ready;
    wire result_ready;
    wire out_valid;
    wire beat_accept;
    wire result_accept;

    assign port_open = core_rst_n_async && core_rst_n_sync;

    assign pkt_in_tready  = beat_ready && port_open;
    assign res_ready      = result_ready && port_open;
    assign pkt_out_tvalid = out_valid && port_open;

    assign beat_accept   = pkt_in_tvalid && beat_ready;
    assign result_accept = res_valid && result_ready;

    // Scan chains are stitched in implementation
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Table port and lookup
    // ------------------------------------------------------------------------

    wire                        req_toggle_fab;
    wire [80:0]                 req_payload_fab;
    wire                        ack_toggle_core;
    wire [31:0]                 ack_payload_core;
    wire                        slot_claim;
    wire                        sel_valid;
    wire [HEADER_COLUMNS*8-1:0] sel;
    wire [159:0]                meta_sel;
    wire [4:0]                  hlen_sel;
    wire [7:0]                  htype_sel;

    ruse_ish_table_port #(
        .HEADER_COLUMNS (HEADER_COLUMNS)
    ) u_table_port (
        .fab_clk          (fab_clk),
        .fab_rst_n        (fab_rst_n),
        .core_rst_n_fab   (core_rst_n_fab),
        .scan_mode        (scan_mode),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hresp        (ahb_hresp),
        .req_toggle_fab   (req_toggle_fab),
        .req_payload_fab  (req_payload_fab),
        .ack_toggle_core  (ack_toggle_core),
        .ack_payload_core (ack_payload_core)
    );

    ruse_ish_lookup #(
        .HEADER_COLUMNS (HEADER_COLUMNS)
    ) u_lookup (
        .core_clk          (core_clk),
        .core_rst_n_sync   (core_rst_n_sync),
        .bridge_rst_n_core (bridge_rst_n_core),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .res_accept        (result_accept),
        .res_action        (res_action),
        .res_meta          (res_meta),
        .slot_claim        (slot_claim),
        .req_toggle_fab    (req_toggle_fab),
        .req_payload_fab   (req_payload_fab),
        .ack_toggle_core   (ack_toggle_core),
        .ack_payload_core  (ack_payload_core),
        .sel_valid         (sel_valid),
        .sel               (sel),
        .meta_sel          (meta_sel),
        .hlen_sel          (hlen_sel),
        .htype_sel         (htype_sel)
    );

    // ------------------------------------------------------------------------
    // Crossbar and header queue
    // ------------------------------------------------------------------------

    wire                      crossbar_valid;
    wire [HEADER_COLUMNS-1:0] crossbar_data;
    wire [4:0]                crossbar_length;
    wire [7:0]                crossbar_type;
    wire                      header_valid;
    wire [HEADER_COLUMNS-1:0] header_data;
    wire [7:0]                header_type;
    wire [4:0]                header_next_length;
    wire                      header_take;

    ruse_ish_crossbar #(
        .HEADER_COLUMNS (HEADER_COLUMNS)
    ) u_crossbar (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .scan_en         (scan_en),
        .sel_valid       (sel_valid),
        .sel             (sel),
        .meta_sel        (meta_sel),
        .hlen_sel        (hlen_sel),
        .htype_sel       (htype_sel),
        .header_valid    (crossbar_valid),
        .header_data     (crossbar_data),
        .header_length   (crossbar_length),
        .header_type     (crossbar_type)
    );

    ruse_ish_header_fifo #(
        .HEADER_COLUMNS (HEADER_COLUMNS)
    ) u_header_fifo (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .scan_en         (scan_en),
        .incoming_valid  (crossbar_valid),
        .incoming_data   (crossbar_data),
        .incoming_length (crossbar_length),
        .incoming_type   (crossbar_type),
        .upcoming_length (hlen_sel),
        .take            (header_take),
        .head_valid      (header_valid),
        .head_data       (header_data),
        .head_type       (header_type),
        .next_length     (header_next_length)
    );

    // ------------------------------------------------------------------------
    // Packet path
    // ------------------------------------------------------------------------

    wire         packet_room_next;
    wire         packet_pop;
    wire         packet_valid;
    wire [511:0] packet_data;
    wire [63:0]  packet_bytes;
    wire         packet_last;
    wire         beat_space;
    wire         beat_write;
    wire [511:0] beat_data;
    wire [63:0]  beat_keep;
    wire         beat_last;
    wire [7:0]   beat_user;
    wire         last_short;
    wire         extra_resolved;
    wire         extra_dropped;
    wire         out_held;

    ruse_ish_packet_fifo u_packet_fifo (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .scan_en         (scan_en),
        .beat_accept     (beat_accept),
        .beat_data       (pkt_in_tdata),
        .beat_keep       (pkt_in_tkeep),
        .beat_last       (pkt_in_tlast),
        .room_next       (packet_room_next),
        .pop             (packet_pop),
        .head_valid      (packet_valid),
        .head_data       (packet_data),
        .head_bytes      (packet_bytes),
        .head_last       (packet_last)
    );

    ruse_ish_extra_match #(
        .HEADER_COLUMNS (HEADER_COLUMNS)
    ) u_extra_match (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .length_valid    (sel_valid),
        .length          (hlen_sel),
        .last_accept     (beat_accept && pkt_in_tlast),
        .last_keep       (pkt_in_tkeep[60:0]),
        .last_short      (last_short),
        .extra_resolved  (extra_resolved),
        .extra_dropped   (extra_dropped)
    );

    ruse_ish_inserter #(
        .HEADER_COLUMNS (HEADER_COLUMNS)
    ) u_inserter (
        .core_clk           (core_clk),
        .core_rst_n_sync    (core_rst_n_sync),
        .scan_en            (scan_en),
        .packet_valid       (packet_valid),
        .packet_data        (packet_data),
        .packet_bytes       (packet_bytes),
        .packet_last        (packet_last),
        .packet_pop         (packet_pop),
        .header_valid       (header_valid),
        .header_data        (header_data),
        .header_type        (header_type),
        .header_next_length (header_next_length),
        .header_take        (header_take),
        .beat_space         (beat_space),
        .beat_write         (beat_write),
        .beat_data          (beat_data),
        .beat_keep          (beat_keep),
        .beat_last          (beat_last),
        .beat_user          (beat_user)
    );

    ruse_ish_output_stage u_output_stage (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .scan_en         (scan_en),
        .beat_write      (beat_write),
        .beat_data       (beat_data),
        .beat_keep       (beat_keep),
        .beat_last       (beat_last),
        .beat_user       (beat_user),
        .beat_space      (beat_space),
        .pkt_out_tready  (pkt_out_tready),
        .out_valid       (out_valid),
        .out_data        (pkt_out_tdata),
        .out_keep        (pkt_out_tkeep),
        .out_last        (pkt_out_tlast),
        .out_user        (pkt_out_tuser),
        .out_held        (out_held)
    );

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------

    ruse_ish_admission u_admission (
        .core_clk         (core_clk),
        .core_rst_n_sync  (core_rst_n_sync),
        .beat_accept      (beat_accept),
        .beat_last        (pkt_in_tlast),
        .beat_lane_free   (!pkt_in_tkeep[64-H_MAX]),
        .result_accept    (result_accept),
        .out_held         (out_held),
        .last_short       (last_short),
        .slot_claim       (slot_claim),
        .packet_room_next (packet_room_next),
        .header_take      (header_take),
        .extra_resolved   (extra_resolved),
        .extra_dropped    (extra_dropped),
        .beat_ready       (beat_ready),
        .result_ready     (result_ready)
    );

endmodule
