// Eligibility of one output queue from its shaper credit, window gate and guard band.
module out_queue (
    input  wire        clk,
    input  wire        rst_n,

    // QUEUE STATE
    input  wire        nonempty,
    input  wire [11:0] head_length,
    input  wire        selected,

    // CONFIGURATION
    input  wire [16:0] idle_slope,
    input  wire [7:0]  guard_words,

    // SCHEDULE
    input  wire        gate_open,
    input  wire        no_close,
    input  wire [23:0] close_ticks,     // signed ticks left before the gate closes

    output wire        eligible
);

    localparam signed [26:0] CREDIT_MAX = 27'sd8388608;
    localparam signed [26:0] CREDIT_MIN = -27'sd8388608;

    reg signed [24:0] credit_q;
    reg               eligible_q;

    // SHAPER

    wire        shaper_on = idle_slope[16];
    wire        credit_negative = credit_q[24];
    wire        credit_positive = !credit_negative && (credit_q != 25'sd0);
    wire        credit_grows = nonempty || credit_negative;
    wire        credit_clears = !nonempty && credit_positive;

    wire signed [26:0] slope_term = credit_grows ? $signed({11'd0, idle_slope[15:0]}) : 27'sd0;
    wire signed [26:0] length_term = selected ? $signed({7'd0, head_length, 8'd0}) : 27'sd0;
    wire signed [26:0] credit_base = credit_clears ? 27'sd0 : $signed({{2{credit_q[24]}}, credit_q}) + slope_term;
    wire signed [26:0] credit_sum = credit_base - length_term;

    reg signed [24:0] credit_next;

    always @(*) begin
        if (!shaper_on)
            credit_next = 25'sd0;
        else if (credit_sum > CREDIT_MAX)
            credit_next = CREDIT_MAX[24:0];
        else if (credit_sum < CREDIT_MIN)
            credit_next = CREDIT_MIN[24:0];
        else
            credit_next = credit_sum[24:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credit_q <= 25'sd0;
        else
            credit_q <= credit_next;
    end

    // GUARD BAND

    // The wire time covers the selection edge to the EOF launch on tx_data, with W = LENGTH/4.
    // Behind a previous frame that is 0.94 W + 28.2 ticks at most, which GUARD_WORDS + 9 + W
    // covers. On an idle link the SOF also waits for min(W, 128) words to reach the elastic
    // buffer, 0.78 min(W, 128) + 0.94 W + 12.4 ticks. A sync frame's time request adds up to
    // 10 ticks to either, so the bound is W + 19 + max(GUARD_WORDS, min(W, 128) + 4).
    wire [9:0]  head_words = head_length[11:2];
    wire [7:0]  start_words = (head_words > 10'd128) ? 8'd128 : head_words[7:0];
    wire [8:0]  start_ticks = {1'b0, start_words} + 9'd4;
    wire [8:0]  lead_ticks = ({1'b0, guard_words} > start_ticks) ? {1'b0, guard_words} : start_ticks;
    wire [10:0] wire_ticks = {1'b0, head_words} + {2'd0, lead_ticks} + 11'd19;
    wire        ticks_negative = close_ticks[23];
    wire        frame_fits = !ticks_negative && (close_ticks[22:0] >= {12'd0, wire_ticks});

    // ELIGIBILITY

    wire eligible_next = nonempty
                      && (!shaper_on || !credit_negative)
                      && gate_open
                      && (no_close || frame_fits);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            eligible_q <= 1'b0;
        else
            eligible_q <= eligible_next;
    end

    assign eligible = eligible_q;

    // CHECKS

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        ($signed(credit_q) <= $signed(CREDIT_MAX[24:0])) && ($signed(credit_q) >= $signed(CREDIT_MIN[24:0])));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !shaper_on |=> (credit_q == 25'sd0));

endmodule
