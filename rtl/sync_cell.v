// Two-flop synchronizer for one level signal.
module sync_cell (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg meta_q;
    reg sync_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= d;
            sync_q <= meta_q;
        end
    end

    assign q = sync_q;

endmodule
