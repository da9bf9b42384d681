// Root clock gate, transparent in test mode.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_mode,
    output wire clk_gated
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_mode),
        .GCLK (clk_gated)
    );

endmodule
