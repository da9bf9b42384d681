// Reset synchronizer, or one stage of a registered reset tree, held inactive in test mode.
module reset_sync #(
    parameter STAGES = 2            // 1 for a tree stage fed by a synchronized release
) (
    input  wire clk,
    input  wire arst_n,
    input  wire release_n,
    input  wire test_mode,
    output wire rst_n
);

    wire assert_n = arst_n | test_mode;
    reg  sync_q;

    generate
        if (STAGES == 1) begin : g_stage
            always @(posedge clk or negedge assert_n) begin
                if (!assert_n)
                    sync_q <= 1'b0;
                else
                    sync_q <= release_n;
            end
        end else begin : g_sync
            reg meta_q;

            always @(posedge clk or negedge assert_n) begin
                if (!assert_n) begin
                    meta_q <= 1'b0;
                    sync_q <= 1'b0;
                end else begin
                    meta_q <= release_n;
                    sync_q <= meta_q;
                end
            end
        end
    endgenerate

    // Scan shifts through these flops, so the reset they drive is forced off in test mode.
    assign rst_n = sync_q | test_mode;

endmodule
