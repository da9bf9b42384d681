// Reset controller: stop, reset and restart sequencing of every domain and the link reset protocol.
module rst_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // PINS
    input  wire        port_en,
    input  wire        rx_los,

    // ROOT GATES AND DOMAIN RESETS
    output wire        core_clk_en,
    output wire        tx_clk_en,
    output wire        core_rst_req_n,
    output wire        rx_rst_req_n,
    output wire        tx_rst_req_n,
    output wire        rx_keep_rst_req_n,

    // STOP HANDSHAKES
    output wire        core_stop_req,
    output wire        rx_stop_req,
    output wire        tx_stop_req,
    output wire        eb_flush_req,
    output wire        eb_rd_flush_req,
    input  wire        core_stop_ack,
    input  wire [15:0] core_lost_count,
    input  wire        rx_stop_ack,
    input  wire        tx_stop_ack,
    input  wire        tx_cut,

    // LINK RESET
    output wire        tx_send_lr_req,
    output wire        tx_send_lrr_req,
    output wire        tx_link_hold_req,
    output wire        rx_link_hold_req,
    output wire        link_up_req,
    input  wire        rx_alive,
    input  wire        rx_seen_lr,
    input  wire        rx_seen_lrr,
    input  wire        rx_seen_idle,
    input  wire        rx_room_ok,
    input  wire        cfg_link_reset,

    // STATUS AND COUNTS
    output wire        rx_in_reset_req,
    output wire        tx_in_reset_req,
    output wire [31:0] core_lost_total,
    output wire [31:0] tx_lost_total,
    output wire [23:0] stop_counts
);

    // DOMAIN STATES
    localparam [2:0] DOMAIN_RUN     = 3'd0;
    localparam [2:0] DOMAIN_STOP    = 3'd1;
    localparam [2:0] DOMAIN_HOLD    = 3'd2;
    localparam [2:0] DOMAIN_OFF     = 3'd3;
    localparam [2:0] DOMAIN_WAKE    = 3'd4;
    localparam [2:0] DOMAIN_RELEASE = 3'd5;

    // LINK STATES
    localparam [2:0] LINK_DOWN      = 3'd0;
    localparam [2:0] LINK_INIT_LR   = 3'd1;
    localparam [2:0] LINK_INIT_IDLE = 3'd2;
    localparam [2:0] LINK_RESP_ARM  = 3'd3;
    localparam [2:0] LINK_RESP_LRR  = 3'd4;
    localparam [2:0] LINK_RESP_IDLE = 3'd5;
    localparam [2:0] LINK_UP        = 3'd6;

    localparam [6:0] HOLD_LAST = 7'd63;     // 64 cycles in reset with the clock running
    localparam [6:0] WAKE_LAST = 7'd15;     // 16 cycles between gate open and release
    localparam [6:0] QUIET_LAST = 7'd63;    // 64 cycles without an rx_alive change
    localparam [2:0] STEP_LAST = 3'd7;      // 8 cycles per link level step

    // SYNCHRONIZERS
    wire port_enable;
    wire loss_of_sync;
    wire core_ack_sync;
    wire rx_ack_sync;
    wire tx_ack_sync;
    wire tx_cut_sync;
    wire alive_sync;
    wire seen_lr;
    wire seen_lrr;
    wire seen_idle;
    wire room_ok;
    wire link_reset_sync;

    sync_cell u_sync_port_en (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (port_en),
        .q     (port_enable)
    );

    sync_cell u_sync_rx_los (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_los),
        .q     (loss_of_sync)
    );

    sync_cell u_sync_core_stop_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_stop_ack),
        .q     (core_ack_sync)
    );

    sync_cell u_sync_rx_stop_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_stop_ack),
        .q     (rx_ack_sync)
    );

    sync_cell u_sync_tx_stop_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tx_stop_ack),
        .q     (tx_ack_sync)
    );

    sync_cell u_sync_tx_cut (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tx_cut),
        .q     (tx_cut_sync)
    );

    sync_cell u_sync_rx_alive (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_alive),
        .q     (alive_sync)
    );

    sync_cell u_sync_rx_seen_lr (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_seen_lr),
        .q     (seen_lr)
    );

    sync_cell u_sync_rx_seen_lrr (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_seen_lrr),
        .q     (seen_lrr)
    );

    sync_cell u_sync_rx_seen_idle (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_seen_idle),
        .q     (seen_idle)
    );

    sync_cell u_sync_rx_room_ok (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_room_ok),
        .q     (room_ok)
    );

    sync_cell u_sync_cfg_link_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_link_reset),
        .q     (link_reset_sync)
    );

    // EDGE AND ACK DETECTION
    reg core_ack_delay_q;
    reg rx_ack_delay_q;
    reg tx_ack_delay_q;
    reg alive_delay_q;
    reg link_reset_delay_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ack_delay_q <= 1'b0;
            rx_ack_delay_q <= 1'b0;
            tx_ack_delay_q <= 1'b0;
            alive_delay_q <= 1'b0;
            link_reset_delay_q <= 1'b0;
        end else begin
            core_ack_delay_q <= core_ack_sync;
            rx_ack_delay_q <= rx_ack_sync;
            tx_ack_delay_q <= tx_ack_sync;
            alive_delay_q <= alive_sync;
            link_reset_delay_q <= link_reset_sync;
        end
    end

    // An ack is taken one cycle after it is seen, so that tx_cut, which may rise in the same
    // tx cycle as the ack, has passed its own synchronizer too.
    wire core_ack_taken = core_ack_sync & core_ack_delay_q;
    wire rx_ack_taken = rx_ack_sync & rx_ack_delay_q;
    wire tx_ack_taken = tx_ack_sync & tx_ack_delay_q;
    wire alive_change = alive_sync ^ alive_delay_q;

    // DOMAIN STATE REGISTERS
    reg [2:0] core_state_q;
    reg [2:0] rx_state_q;
    reg [2:0] tx_state_q;
    reg [6:0] core_count_q;
    reg [6:0] rx_count_q;
    reg [6:0] tx_count_q;
    reg       alive_seen_q;
    reg [2:0] link_state_q;
    reg [2:0] link_count_q;
    reg       rx_keep_rst_n_q;

    // LINK RESET REQUESTS
    // The toggle of CTRL[0] is followed only while the core runs, so the fall of the toggle at a
    // core reset is not taken as a request.
    wire link_reset_event = (link_reset_sync ^ link_reset_delay_q) & (core_state_q == DOMAIN_RUN);
    wire tx_request = link_reset_event | (seen_lr & (link_state_q == LINK_UP));

    // CORE SEQUENCE
    reg [2:0] core_state_next;

    always @* begin
        core_state_next = core_state_q;
        case (core_state_q)
            DOMAIN_RUN: begin
                if (!port_enable)
                    core_state_next = DOMAIN_STOP;
            end
            DOMAIN_STOP: begin
                if (core_ack_taken)
                    core_state_next = DOMAIN_HOLD;
            end
            DOMAIN_HOLD: begin
                if (core_count_q == HOLD_LAST)
                    core_state_next = DOMAIN_OFF;
            end
            DOMAIN_OFF: begin
                if (port_enable)
                    core_state_next = DOMAIN_WAKE;
            end
            DOMAIN_WAKE: begin
                if (core_count_q == WAKE_LAST)
                    core_state_next = DOMAIN_RELEASE;
            end
            DOMAIN_RELEASE: begin
                if (core_count_q == WAKE_LAST)
                    core_state_next = DOMAIN_RUN;
            end
            default: core_state_next = DOMAIN_OFF;
        endcase
    end

    // RX SEQUENCE
    reg [2:0] rx_state_next;

    always @* begin
        rx_state_next = rx_state_q;
        case (rx_state_q)
            DOMAIN_RUN: begin
                if (loss_of_sync)
                    rx_state_next = DOMAIN_STOP;
            end
            DOMAIN_STOP: begin
                if (rx_ack_taken || (rx_count_q == QUIET_LAST && !alive_change))
                    rx_state_next = DOMAIN_HOLD;
            end
            DOMAIN_HOLD: begin
                if (rx_count_q == HOLD_LAST)
                    rx_state_next = DOMAIN_OFF;
            end
            DOMAIN_OFF: begin
                if (!loss_of_sync && alive_seen_q)
                    rx_state_next = DOMAIN_WAKE;
            end
            DOMAIN_WAKE: begin
                if (rx_count_q == WAKE_LAST)
                    rx_state_next = DOMAIN_RELEASE;
            end
            DOMAIN_RELEASE: begin
                if (rx_count_q == WAKE_LAST)
                    rx_state_next = DOMAIN_RUN;
            end
            default: rx_state_next = DOMAIN_OFF;
        endcase
    end

    // TX SEQUENCE
    reg [2:0] tx_state_next;

    always @* begin
        tx_state_next = tx_state_q;
        case (tx_state_q)
            DOMAIN_RUN: begin
                if (tx_request)
                    tx_state_next = DOMAIN_STOP;
            end
            DOMAIN_STOP: begin
                if (tx_ack_taken)
                    tx_state_next = DOMAIN_HOLD;
            end
            DOMAIN_HOLD: begin
                if (tx_count_q == HOLD_LAST)
                    tx_state_next = DOMAIN_OFF;
            end
            DOMAIN_OFF: begin
                if (tx_count_q == WAKE_LAST)
                    tx_state_next = DOMAIN_WAKE;
            end
            DOMAIN_WAKE: begin
                if (tx_count_q == WAKE_LAST)
                    tx_state_next = DOMAIN_RELEASE;
            end
            DOMAIN_RELEASE: begin
                if (tx_count_q == WAKE_LAST)
                    tx_state_next = DOMAIN_RUN;
            end
            default: tx_state_next = DOMAIN_OFF;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_state_q <= DOMAIN_OFF;
            rx_state_q <= DOMAIN_OFF;
            tx_state_q <= DOMAIN_OFF;
        end else begin
            core_state_q <= core_state_next;
            rx_state_q <= rx_state_next;
            tx_state_q <= tx_state_next;
        end
    end

    // SEQUENCE COUNTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_count_q <= 7'd0;
            rx_count_q <= 7'd0;
            tx_count_q <= 7'd0;
        end else begin
            if (core_state_next != core_state_q)
                core_count_q <= 7'd0;
            else if (core_count_q != 7'h7f)
                core_count_q <= core_count_q + 7'd1;

            // In a stop the rx count measures the time since the last rx_alive change.
            if (rx_state_next != rx_state_q || (rx_state_q == DOMAIN_STOP && alive_change))
                rx_count_q <= 7'd0;
            else if (rx_count_q != 7'h7f)
                rx_count_q <= rx_count_q + 7'd1;

            if (tx_state_next != tx_state_q)
                tx_count_q <= 7'd0;
            else if (tx_count_q != 7'h7f)
                tx_count_q <= tx_count_q + 7'd1;
        end
    end

    // RX CLOCK DETECTION
    // The rx_alive counter is held by rx_keep_rst_n, so only changes seen after that release and
    // after rx_los fell count as a running rx clock.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            alive_seen_q <= 1'b0;
        else if (rx_state_q != DOMAIN_OFF || loss_of_sync || !rx_keep_rst_n_q)
            alive_seen_q <= 1'b0;
        else if (alive_change)
            alive_seen_q <= 1'b1;
    end

    // DOMAIN OUTPUTS
    reg core_clk_en_q;
    reg tx_clk_en_q;
    reg core_rst_n_q;
    reg rx_rst_n_q;
    reg tx_rst_n_q;
    reg core_stop_q;
    reg rx_stop_q;
    reg tx_stop_q;
    reg eb_flush_q;
    reg eb_rd_flush_q;
    reg rx_in_reset_q;
    reg tx_in_reset_q;

    wire core_in_hold = (core_state_next == DOMAIN_HOLD) | (core_state_next == DOMAIN_OFF) | (core_state_next == DOMAIN_WAKE);
    wire rx_in_hold = (rx_state_next == DOMAIN_HOLD) | (rx_state_next == DOMAIN_OFF) | (rx_state_next == DOMAIN_WAKE);
    wire tx_in_hold = (tx_state_next == DOMAIN_HOLD) | (tx_state_next == DOMAIN_OFF) | (tx_state_next == DOMAIN_WAKE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            // Both gates are open while the power-on reset is held, so the gated domains are
            // clocked through their reset and their outputs settle to the reset values.
            core_clk_en_q <= 1'b1;
            tx_clk_en_q <= 1'b1;
            core_rst_n_q <= 1'b0;
            rx_rst_n_q <= 1'b0;
            tx_rst_n_q <= 1'b0;
            rx_keep_rst_n_q <= 1'b0;
            core_stop_q <= 1'b0;
            rx_stop_q <= 1'b0;
            tx_stop_q <= 1'b0;
            eb_flush_q <= 1'b1;
            eb_rd_flush_q <= 1'b1;
            rx_in_reset_q <= 1'b1;
            tx_in_reset_q <= 1'b1;
        end else begin
            core_clk_en_q <= core_state_next != DOMAIN_OFF;
            tx_clk_en_q <= tx_state_next != DOMAIN_OFF;

            core_rst_n_q <= !core_in_hold;
            rx_rst_n_q <= !rx_in_hold;
            tx_rst_n_q <= !tx_in_hold;

            // Partner halves follow their domain and are released one wake period after it.
            rx_keep_rst_n_q <= !(core_in_hold || core_state_next == DOMAIN_RELEASE);
            // The read side is flushed from the stop on, so the frame on the wire ends at once and
            // is lost together with the frames that the core held.
            eb_rd_flush_q <= core_state_next == DOMAIN_STOP || core_in_hold || core_state_next == DOMAIN_RELEASE;
            eb_flush_q <= tx_in_hold || tx_state_next == DOMAIN_RELEASE;

            core_stop_q <= (core_state_next == DOMAIN_STOP) || (core_state_next == DOMAIN_HOLD);
            rx_stop_q <= (rx_state_next == DOMAIN_STOP) || (rx_state_next == DOMAIN_HOLD);
            tx_stop_q <= (tx_state_next == DOMAIN_STOP) || (tx_state_next == DOMAIN_HOLD);

            rx_in_reset_q <= (rx_state_next == DOMAIN_STOP) || rx_in_hold;
            tx_in_reset_q <= (tx_state_next == DOMAIN_STOP) || tx_in_hold;
        end
    end

    // LOSS AND STOP COUNTS
    reg [31:0] core_lost_total_q;
    reg [31:0] tx_lost_total_q;
    reg [7:0]  rx_stops_q;
    reg [7:0]  tx_stops_q;
    reg [7:0]  core_stops_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_lost_total_q <= 32'd0;
            tx_lost_total_q <= 32'd0;
            rx_stops_q <= 8'd0;
            tx_stops_q <= 8'd0;
            core_stops_q <= 8'd0;
        end else begin
            // The count is held data of the core stop ack and is taken before the core reset
            // asserts in the same edge.
            if (core_state_q == DOMAIN_STOP && core_ack_taken)
                core_lost_total_q <= core_lost_total_q + {16'd0, core_lost_count};

            if (tx_state_q == DOMAIN_STOP && tx_ack_taken && tx_cut_sync)
                tx_lost_total_q <= tx_lost_total_q + 32'd1;

            if (rx_state_q == DOMAIN_RUN && rx_state_next == DOMAIN_STOP)
                rx_stops_q <= rx_stops_q + 8'd1;

            if (tx_state_q == DOMAIN_RUN && tx_state_next == DOMAIN_STOP)
                tx_stops_q <= tx_stops_q + 8'd1;

            if (core_state_q == DOMAIN_RUN && core_state_next == DOMAIN_STOP)
                core_stops_q <= core_stops_q + 8'd1;
        end
    end

    // LINK RESET PROTOCOL
    // Every step of the three tx levels changes one level and lasts at least 8 cycles, so the
    // tx side, which synchronizes each level alone, never sees a mix of two steps. LR to LRR
    // passes through a step with both set, where LR still wins. Two deviations from the plain
    // rules avoid a deadlock when both sides start at once or the link is looped back: a
    // starter that sees LR answers, and an answerer that sees LRR moves on to Idle.
    wire domains_running = (core_state_q == DOMAIN_RUN) & (rx_state_q == DOMAIN_RUN) & (tx_state_q == DOMAIN_RUN) & !tx_request;
    wire step_done = link_count_q == STEP_LAST;
    reg [2:0] link_state_next;

    always @* begin
        link_state_next = link_state_q;
        if (step_done) begin
            case (link_state_q)
                LINK_DOWN: begin
                    if (domains_running) begin
                        if (!seen_lr)
                            link_state_next = LINK_INIT_LR;
                        else if (room_ok)
                            link_state_next = LINK_RESP_LRR;
                    end
                end
                LINK_INIT_LR: begin
                    if (!domains_running)
                        link_state_next = LINK_DOWN;
                    else if (seen_lrr && room_ok)
                        link_state_next = LINK_INIT_IDLE;
                    else if (seen_lr && room_ok)
                        link_state_next = LINK_RESP_ARM;
                end
                LINK_RESP_ARM: begin
                    link_state_next = LINK_RESP_LRR;
                end
                LINK_RESP_LRR: begin
                    if (!domains_running)
                        link_state_next = LINK_DOWN;
                    else if (seen_idle && room_ok)
                        link_state_next = LINK_RESP_IDLE;
                    else if (seen_lrr && room_ok)
                        link_state_next = LINK_INIT_IDLE;
                end
                LINK_RESP_IDLE: begin
                    if (!domains_running)
                        link_state_next = LINK_DOWN;
                    else if (seen_lr && room_ok)
                        link_state_next = LINK_RESP_LRR;
                    else
                        link_state_next = LINK_UP;
                end
                LINK_INIT_IDLE: begin
                    if (!domains_running)
                        link_state_next = LINK_DOWN;
                    else if (seen_idle)
                        link_state_next = LINK_UP;
                    else if (seen_lr && room_ok)
                        link_state_next = LINK_RESP_LRR;
                end
                LINK_UP: begin
                    if (!domains_running)
                        link_state_next = LINK_DOWN;
                end
                default: link_state_next = LINK_DOWN;
            endcase
        end
    end

    reg tx_send_lr_q;
    reg tx_send_lrr_q;
    reg tx_link_hold_q;
    reg rx_link_hold_q;
    reg link_up_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_state_q <= LINK_DOWN;
            link_count_q <= 3'd0;
            tx_send_lr_q <= 1'b0;
            tx_send_lrr_q <= 1'b0;
            tx_link_hold_q <= 1'b1;
            rx_link_hold_q <= 1'b1;
            link_up_q <= 1'b0;
        end else begin
            link_state_q <= link_state_next;

            if (link_state_next != link_state_q)
                link_count_q <= 3'd0;
            else if (!step_done)
                link_count_q <= link_count_q + 3'd1;

            tx_send_lr_q <= (link_state_next == LINK_INIT_LR) || (link_state_next == LINK_RESP_ARM);
            tx_send_lrr_q <= (link_state_next == LINK_RESP_ARM) || (link_state_next == LINK_RESP_LRR);
            tx_link_hold_q <= link_state_next != LINK_UP;

            // Owed R_RDYs are dropped until the far side has left normal operation, which it
            // has once it sends LRR to our LR or Idle after our LRR.
            rx_link_hold_q <= (link_state_next == LINK_DOWN) || (link_state_next == LINK_INIT_LR) ||
                              (link_state_next == LINK_RESP_ARM) || (link_state_next == LINK_RESP_LRR);

            link_up_q <= (link_state_next == LINK_UP) && domains_running;
        end
    end

    // OUTPUTS
    // Scan shifts through the reset request registers, so the resets they drive are forced off
    // in test mode.
    assign core_rst_req_n = core_rst_n_q | test_mode;
    // A core reset clears the ingress buffer, so the rx working state restarts with it.
    assign rx_rst_req_n = (rx_rst_n_q & rx_keep_rst_n_q) | test_mode;
    assign tx_rst_req_n = tx_rst_n_q | test_mode;
    assign rx_keep_rst_req_n = rx_keep_rst_n_q | test_mode;

    assign core_clk_en = core_clk_en_q;
    assign tx_clk_en = tx_clk_en_q;
    assign core_stop_req = core_stop_q;
    assign rx_stop_req = rx_stop_q;
    assign tx_stop_req = tx_stop_q;
    assign eb_flush_req = eb_flush_q;
    assign eb_rd_flush_req = eb_rd_flush_q;
    assign tx_send_lr_req = tx_send_lr_q;
    assign tx_send_lrr_req = tx_send_lrr_q;
    assign tx_link_hold_req = tx_link_hold_q;
    assign rx_link_hold_req = rx_link_hold_q;
    assign link_up_req = link_up_q;
    assign rx_in_reset_req = rx_in_reset_q;
    assign tx_in_reset_req = tx_in_reset_q;
    assign core_lost_total = core_lost_total_q;
    assign tx_lost_total = tx_lost_total_q;
    assign stop_counts = {core_stops_q, tx_stops_q, rx_stops_q};

    // ASSERTIONS
    wire [2:0] tx_levels = {tx_send_lr_q, tx_send_lrr_q, tx_link_hold_q};

    // The checks sample rst_n as a plain signal, which lint would report as a mixed reset.
    // verilator lint_off SYNCASYNCNET

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $countones(tx_levels ^ $past(tx_levels)) <= 1);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (tx_levels != $past(tx_levels)) |-> ($past(link_count_q) == STEP_LAST));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !core_clk_en_q |-> !core_rst_n_q);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !tx_clk_en_q |-> !tx_rst_n_q);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) link_up_q |-> (core_rst_n_q & rx_rst_n_q & tx_rst_n_q & rx_keep_rst_n_q));
    // verilator lint_on SYNCASYNCNET

endmodule
