// Per-VL token bucket and acceptance window policer on a fixed four-cycle slot grid.
module policer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        core_stop,

    // FRAME LOOKUP
    input  wire        req_valid,
    input  wire [8:0]  req_vl,
    input  wire [9:0]  req_words,
    input  wire [23:0] req_tick,
    output wire        req_slot,
    output wire        dec_valid,
    output wire        dec_pass,
    output wire [4:0]  dec_qid,
    output wire        ev_pol_pass,
    output wire        ev_pol_drop,

    // SCHEDULE
    input  wire [23:0] cycle_start_tick,
    input  wire [23:0] cycle_ticks,

    // CONFIGURATION
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [3:0]  cfg_space,
    input  wire [11:0] cfg_offset,
    input  wire [31:0] cfg_wdata,
    output wire        pol_cfg_done,
    output wire        pol_cfg_error,
    output wire [31:0] pol_cfg_rdata
);

    localparam [1:0] SLOT_PARAM = 2'd0;
    localparam [1:0] SLOT_STATE = 2'd1;
    localparam [1:0] SLOT_CONFIG = 2'd2;
    localparam [1:0] SLOT_WRITE = 2'd3;

    // SLOT GRID AND INIT SWEEP

    reg [1:0] slot_q;
    reg       init_q;
    reg [8:0] init_addr_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q <= 2'd0;
            init_q <= 1'b1;
            init_addr_q <= 9'd0;
        end else begin
            slot_q <= slot_q + 2'd1;
            if (init_q) begin
                init_addr_q <= init_addr_q + 9'd1;
                if (init_addr_q == 9'd511)
                    init_q <= 1'b0;
            end
        end
    end

    // TABLE MACROS

    reg         param_enable_q;
    reg         param_write_q;
    reg  [8:0]  param_addr_q;
    reg  [63:0] param_wdata_q;
    wire [63:0] param_rdata;
    reg  [63:0] param_data_q;
    reg         state_enable_q;
    reg         state_write_q;
    reg  [8:0]  state_addr_q;
    reg  [63:0] state_wdata_q;
    wire [63:0] state_rdata;
    reg  [63:0] state_data_q;

    sram_1p_512x64 POL_PARAM (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (param_enable_q),
        .write     (param_write_q),
        .addr      (param_addr_q),
        .wdata     (param_wdata_q),
        .rdata     (param_rdata)
    );

    sram_1p_512x64 POL_STATE (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (state_enable_q),
        .write     (state_write_q),
        .addr      (state_addr_q),
        .wdata     (state_wdata_q),
        .rdata     (state_rdata)
    );

    // Both capture registers load in every cycle, and the slot says whose data they hold.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            param_data_q <= 64'd0;
            state_data_q <= 64'd0;
        end else begin
            param_data_q <= param_rdata;
            state_data_q <= state_rdata;
        end
    end

    // REQUEST

    reg        pending_q;
    reg [8:0]  pending_vl_q;
    reg [9:0]  pending_words_q;
    reg [23:0] pending_tick_q;

    wire take_frame = pending_q && (slot_q == SLOT_WRITE) && !core_stop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 1'b0;
            pending_vl_q <= 9'd0;
            pending_words_q <= 10'd0;
            pending_tick_q <= 24'd0;
        end else if (req_valid) begin
            pending_q <= 1'b1;
            pending_vl_q <= req_vl;
            pending_words_q <= req_words;
            pending_tick_q <= req_tick;
        end else if (take_frame) begin
            pending_q <= 1'b0;
        end
    end

    // A head read issued in a slot 0 cycle delivers its request at the end of the next slot 0,
    // so the request waits three cycles at most and never finds the previous one.
    assign req_slot = (slot_q == SLOT_PARAM) && !init_q && !core_stop;

    // The check samples the reset as a plain signal, which lint reports as a mixed reset.
    // verilator lint_off SYNCASYNCNET
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) req_valid |-> !pending_q);
    // verilator lint_on SYNCASYNCNET

    // CONFIGURATION REQUEST

    reg        cfg_busy_q;
    reg        cfg_issued_q;
    reg        cfg_write_q;
    reg        cfg_state_q;                         // space 2
    reg [9:0]  cfg_offset_q;
    reg [31:0] cfg_wdata_q;
    reg [31:0] param_low_q;
    reg [31:0] state_low_q;
    reg        cfg_done_q;
    reg        cfg_error_q;
    reg [31:0] cfg_rdata_q;

    wire cfg_mine = cfg_valid && ((cfg_space == 4'd1) || (cfg_space == 4'd2));
    wire cfg_bad = (cfg_offset[11:10] != 2'd0);
    wire cfg_hold = cfg_write && !cfg_offset[0];
    wire cfg_access = cfg_busy_q && !cfg_issued_q && !init_q && !core_stop && (slot_q == SLOT_STATE);
    wire cfg_answer = cfg_issued_q && (slot_q == SLOT_PARAM);
    wire [63:0] cfg_entry_data = {cfg_wdata_q, cfg_state_q ? state_low_q : param_low_q};
    wire [63:0] cfg_read_entry = cfg_state_q ? state_data_q : param_data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_busy_q <= 1'b0;
            cfg_issued_q <= 1'b0;
            cfg_write_q <= 1'b0;
            cfg_state_q <= 1'b0;
            cfg_offset_q <= 10'd0;
            cfg_wdata_q <= 32'd0;
            param_low_q <= 32'd0;
            state_low_q <= 32'd0;
            cfg_done_q <= 1'b0;
            cfg_error_q <= 1'b0;
            cfg_rdata_q <= 32'd0;
        end else begin
            cfg_done_q <= 1'b0;
            cfg_error_q <= 1'b0;

            if (cfg_mine) begin
                if (cfg_bad) begin
                    cfg_done_q <= 1'b1;
                    cfg_error_q <= 1'b1;
                    cfg_rdata_q <= cfg_write ? cfg_wdata : 32'd0;
                end else if (cfg_hold) begin
                    cfg_done_q <= 1'b1;
                    cfg_rdata_q <= cfg_wdata;
                    if (cfg_space == 4'd2)
                        state_low_q <= cfg_wdata;
                    else
                        param_low_q <= cfg_wdata;
                end else begin
                    cfg_busy_q <= 1'b1;
                    cfg_write_q <= cfg_write;
                    cfg_state_q <= (cfg_space == 4'd2);
                    cfg_offset_q <= cfg_offset[9:0];
                    cfg_wdata_q <= cfg_wdata;
                end
            end

            if (cfg_access)
                cfg_issued_q <= 1'b1;

            if (cfg_answer) begin
                cfg_busy_q <= 1'b0;
                cfg_issued_q <= 1'b0;
                cfg_done_q <= 1'b1;
                if (cfg_write_q)
                    cfg_rdata_q <= cfg_wdata_q;
                else if (cfg_offset_q[0])
                    cfg_rdata_q <= cfg_read_entry[63:32];
                else
                    cfg_rdata_q <= cfg_read_entry[31:0];
            end
        end
    end

    assign pol_cfg_done = cfg_done_q;
    assign pol_cfg_error = cfg_error_q;
    assign pol_cfg_rdata = cfg_rdata_q;

    // LOOKUP PIPELINE

    // A frame reads its parameters in slot 0 and its state in slot 1, and writes the new state
    // in slot 3 of the next grid cycle, so the next frame on the same VL takes the state from
    // the write register instead of the macro.
    reg        lookup_valid_q;
    reg [8:0]  lookup_vl_q;
    reg [9:0]  lookup_words_q;
    reg [23:0] lookup_tick_q;
    reg [23:0] offset_q;                            // arrival less the cycle start
    reg [23:0] phase_q;
    reg        rule_enable_q;
    reg        rule_tt_q;
    reg        rule_window_q;
    reg        rule_length_q;
    reg [4:0]  rule_qid_q;
    reg [11:0] rule_rate_q;
    reg [11:0] rule_depth_q;
    reg        bucket_valid_q;
    reg [8:0]  bucket_vl_q;
    reg [9:0]  bucket_words_q;
    reg [23:0] bucket_tick_q;
    reg [19:0] elapsed_q;
    reg [23:0] tokens_q;
    reg [15:0] drops_q;
    reg [21:0] product_low_q;
    reg [21:0] product_high_q;
    reg [32:0] sum_q;
    reg        bypass_q;                            // state taken from the write in this slot
    reg        decision_valid_q;
    reg        decision_pass_q;
    reg [4:0]  decision_qid_q;

    // PARAMETER FIELDS
    wire        param_enable = param_data_q[0];
    wire        param_tt = param_data_q[1];
    wire [4:0]  param_qid = param_data_q[6:2];
    wire [9:0]  param_max_words = param_data_q[16:7];
    wire [11:0] param_rate = param_data_q[28:17];
    wire [11:0] param_depth = param_data_q[40:29];
    wire [11:0] param_win_open = param_data_q[52:41];
    wire [10:0] param_win_width = param_data_q[63:53];
    wire [17:0] window_low = {1'b0, param_win_open, 5'd0};
    wire [12:0] window_end = {1'b0, param_win_open} + {2'd0, param_win_width};
    wire [17:0] window_high = {window_end, 5'd0};
    wire        in_window = (phase_q >= {6'd0, window_low}) && (phase_q < {6'd0, window_high});

    // STATE WITH BYPASS
    wire [63:0] state_entry = bypass_q ? state_wdata_q : state_data_q;
    wire [23:0] elapsed = lookup_tick_q - state_entry[47:24];
    wire [19:0] elapsed_limited = (elapsed[23:20] != 4'd0) ? 20'hFFFFF : elapsed[19:0];

    // BUCKET UPDATE
    wire [32:0] cap = {11'd0, rule_depth_q, 10'd0};
    wire [32:0] cost = {13'd0, bucket_words_q, 10'd0};
    wire        over_cap = (sum_q >= cap);
    wire        sum_covers = (sum_q >= cost);
    wire        cap_covers = (cap >= cost);
    wire [23:0] sum_left = sum_q[23:0] - cost[23:0];
    wire [23:0] cap_left = cap[23:0] - cost[23:0];
    wire        tokens_cover = over_cap ? cap_covers : sum_covers;
    wire        pass = rule_enable_q && rule_length_q && (!rule_tt_q || rule_window_q) && tokens_cover;
    wire [23:0] tokens_next = over_cap ? (pass ? cap_left : cap[23:0]) :
                                         (pass ? sum_left : sum_q[23:0]);
    wire [15:0] drops_next = (pass || (drops_q == 16'hFFFF)) ? drops_q : drops_q + 16'd1;
    wire        write_state = bucket_valid_q && (slot_q == SLOT_CONFIG);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid_q <= 1'b0;
            lookup_vl_q <= 9'd0;
            lookup_words_q <= 10'd0;
            lookup_tick_q <= 24'd0;
            offset_q <= 24'd0;
            phase_q <= 24'd0;
            rule_enable_q <= 1'b0;
            rule_tt_q <= 1'b0;
            rule_window_q <= 1'b0;
            rule_length_q <= 1'b0;
            rule_qid_q <= 5'd0;
            rule_rate_q <= 12'd0;
            rule_depth_q <= 12'd0;
            bucket_valid_q <= 1'b0;
            bucket_vl_q <= 9'd0;
            bucket_words_q <= 10'd0;
            bucket_tick_q <= 24'd0;
            elapsed_q <= 20'd0;
            tokens_q <= 24'd0;
            drops_q <= 16'd0;
            product_low_q <= 22'd0;
            product_high_q <= 22'd0;
            sum_q <= 33'd0;
            bypass_q <= 1'b0;
            decision_valid_q <= 1'b0;
            decision_pass_q <= 1'b0;
            decision_qid_q <= 5'd0;
        end else begin
            decision_valid_q <= 1'b0;

            case (slot_q)
                SLOT_PARAM: begin
                    offset_q <= lookup_tick_q - cycle_start_tick;
                    product_low_q <= rule_rate_q * elapsed_q[9:0];
                    product_high_q <= rule_rate_q * elapsed_q[19:10];
                end
                SLOT_STATE: begin
                    // A frame from before the current cycle start lies in the cycle before.
                    phase_q <= offset_q[23] ? offset_q + cycle_ticks : offset_q;
                    sum_q <= {9'd0, tokens_q} + {11'd0, product_low_q} + {1'b0, product_high_q, 10'd0};
                end
                SLOT_CONFIG: begin
                    rule_enable_q <= param_enable;
                    rule_tt_q <= param_tt;
                    rule_window_q <= in_window;
                    rule_length_q <= (lookup_words_q <= param_max_words);
                    rule_qid_q <= param_qid;
                    rule_rate_q <= param_rate;
                    rule_depth_q <= param_depth;
                    bypass_q <= write_state && (bucket_vl_q == lookup_vl_q);
                    decision_valid_q <= bucket_valid_q;
                    decision_pass_q <= pass;
                    decision_qid_q <= rule_qid_q;
                end
                default: begin
                    lookup_valid_q <= take_frame;
                    lookup_vl_q <= pending_vl_q;
                    lookup_words_q <= pending_words_q;
                    lookup_tick_q <= pending_tick_q;
                    bucket_valid_q <= lookup_valid_q;
                    bucket_vl_q <= lookup_vl_q;
                    bucket_words_q <= lookup_words_q;
                    bucket_tick_q <= lookup_tick_q;
                    elapsed_q <= elapsed_limited;
                    tokens_q <= state_entry[23:0];
                    drops_q <= state_entry[63:48];
                end
            endcase
        end
    end

    assign dec_valid = decision_valid_q;
    assign dec_pass = decision_pass_q;
    assign dec_qid = decision_qid_q;
    assign ev_pol_pass = decision_valid_q && decision_pass_q;
    assign ev_pol_drop = decision_valid_q && !decision_pass_q;

    // MACRO PORTS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            param_enable_q <= 1'b0;
            param_write_q <= 1'b0;
            param_addr_q <= 9'd0;
            param_wdata_q <= 64'd0;
            state_enable_q <= 1'b0;
            state_write_q <= 1'b0;
            state_addr_q <= 9'd0;
            state_wdata_q <= 64'd0;
        end else begin
            param_enable_q <= 1'b0;
            param_write_q <= 1'b0;
            state_enable_q <= 1'b0;
            state_write_q <= 1'b0;

            if (!core_stop && init_q) begin
                param_enable_q <= 1'b1;
                param_write_q <= 1'b1;
                param_addr_q <= init_addr_q;
                param_wdata_q <= 64'd0;
                state_enable_q <= 1'b1;
                state_write_q <= 1'b1;
                state_addr_q <= init_addr_q;
                state_wdata_q <= 64'd0;
            end else if (!core_stop) begin
                // parameter read for slot 0
                if (take_frame) begin
                    param_enable_q <= 1'b1;
                    param_addr_q <= pending_vl_q;
                end

                // state read for slot 1
                if ((slot_q == SLOT_PARAM) && lookup_valid_q) begin
                    state_enable_q <= 1'b1;
                    state_addr_q <= lookup_vl_q;
                end

                // configuration access for slot 2
                if (cfg_access) begin
                    if (cfg_state_q) begin
                        state_enable_q <= 1'b1;
                        state_write_q <= cfg_write_q;
                        state_addr_q <= cfg_offset_q[9:1];
                        state_wdata_q <= cfg_entry_data;
                    end else begin
                        param_enable_q <= 1'b1;
                        param_write_q <= cfg_write_q;
                        param_addr_q <= cfg_offset_q[9:1];
                        param_wdata_q <= cfg_entry_data;
                    end
                end

                // state write for slot 3
                if (write_state) begin
                    state_enable_q <= 1'b1;
                    state_write_q <= 1'b1;
                    state_addr_q <= bucket_vl_q;
                    state_wdata_q <= {drops_next, bucket_tick_q, tokens_next};
                end
            end
        end
    end

endmodule
