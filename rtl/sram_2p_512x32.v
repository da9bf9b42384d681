// Two-port 512x32 SRAM wrapper: port A writes, port B reads, both off in test mode.
module sram_2p_512x32 (
    input  wire        test_mode,

    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [8:0]  write_addr,
    input  wire [31:0] write_data,

    input  wire        read_clk,
    input  wire        read_enable,
    input  wire [8:0]  read_addr,
    output wire [31:0] read_data
);

    wire write_memory_enable = write_enable & ~test_mode;
    wire read_memory_enable = read_enable & ~test_mode;
    wire [31:0] write_port_dout;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
        .A_CLK       (write_clk),
        .A_MEN       (write_memory_enable),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (write_port_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (read_clk),
        .B_MEN       (read_memory_enable),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (read_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
