// ----------------------------------------------------------------------------
// ruse_ish_reset_sync.v
// Reset synchronizer, asynchronous assert, synchronous release
// ----------------------------------------------------------------------------

module ruse_ish_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_async,
    output wire rst_n_sync
);

    reg stage_first;
    reg stage_second;
    reg stage_third;
    reg stage_fourth;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage_first  <= 1'b0;
            stage_second <= 1'b0;
        end else begin
            stage_first  <= 1'b1;
            stage_second <= stage_first;
        end
    end

    // stage_second falls at any point in the cycle, so it has no setup time
    // at a synchronous reset. These two stages sample it again, and only
    // their output may drive one.
    always @(posedge clk) begin
        stage_third  <= stage_second;
        stage_fourth <= stage_third;
    end

    // Test mode drives the reset pin straight through
    assign rst_n_async = scan_mode ? rst_n_in : stage_second;
    assign rst_n_sync  = scan_mode ? rst_n_in : stage_fourth;

endmodule
