// Local time, tick count, cycle start and timestamp records of the time domain.
module time_base (
    input  wire        clk,
    input  wire        rst_n,

    // SYNC MASTER
    input  wire        sync_corr_valid,
    input  wire [31:0] sync_corr,
    input  wire        sync_cycle_start,
    output wire        sync_rec_valid,
    output wire        sync_rec_tx,
    output wire [63:0] sync_rec_time,
    output wire [15:0] sync_rec_id,

    // TICK AND CYCLE START
    output wire [23:0] tick_gray,
    output wire        cyc_toggle,
    output wire [23:0] cyc_tick,

    // RECEIVE TIMESTAMPS
    input  wire        rx_in_reset,
    input  wire        rx_ts_req,
    input  wire [23:0] rx_ts_tick,
    input  wire [15:0] rx_ts_id,
    output wire        rx_ts_ack,

    // TRANSMIT TIMESTAMPS
    input  wire        tx_ts_req,
    input  wire [15:0] tx_ts_id,
    output wire        tx_ts_ack,
    output wire [63:0] tx_ts_time,

    // REGISTER ACCESS
    input  wire        cfg_time_req,
    input  wire [3:0]  cfg_time_addr,
    input  wire        cfg_time_write,
    input  wire [31:0] cfg_time_wdata,
    output wire        cfg_time_ack,
    output wire [31:0] cfg_time_rdata,

    // STATISTICS FROM THE RESET CONTROLLER
    input  wire [31:0] core_lost_total,
    input  wire [31:0] tx_lost_total,
    input  wire [23:0] stop_counts
);

    // INPUT REGISTERS

    // A correction therefore reaches the time one cycle after it was on the pins.
    reg        corr_valid_q;
    reg [31:0] corr_q;
    reg        cycle_start_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_valid_q  <= 1'b0;
            corr_q        <= 32'd0;
            cycle_start_q <= 1'b0;
        end else begin
            corr_valid_q  <= sync_corr_valid;
            corr_q        <= sync_corr;
            cycle_start_q <= sync_cycle_start;
        end
    end

    // LOCAL TIME AND TICK

    reg  [63:0] time_q;
    reg  [23:0] tick_q;
    reg  [23:0] tick_gray_q;

    wire [63:0] corr_extended = corr_valid_q ? {{32{corr_q[31]}}, corr_q} : 64'd0;
    wire [23:0] tick_next = tick_q + 24'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_q      <= 64'd0;
            tick_q      <= 24'd0;
            tick_gray_q <= 24'd0;
        end else begin
            time_q      <= time_q + corr_extended + 64'd10;
            tick_q      <= tick_next;
            tick_gray_q <= tick_next ^ (tick_next >> 1);
        end
    end

    assign tick_gray = tick_gray_q;

    // Only the assertion reads the reset as a plain signal, which the linter takes for a
    // reset used both ways.
    // verilator lint_off SYNCASYNCNET
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $countones(tick_gray_q ^ $past(tick_gray_q)) <= 1);
    // verilator lint_on SYNCASYNCNET

    // CYCLE START

    // The start is taken as the tick of the cycle in which the pulse was on the pin, one
    // before the tick seen behind the input register.
    reg        cyc_toggle_q;
    reg [23:0] cyc_tick_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cyc_toggle_q <= 1'b0;
            cyc_tick_q   <= 24'd0;
        end else if (cycle_start_q) begin
            cyc_toggle_q <= ~cyc_toggle_q;
            cyc_tick_q   <= tick_q - 24'd1;
        end
    end

    assign cyc_toggle = cyc_toggle_q;
    assign cyc_tick = cyc_tick_q;

    // RECEIVE REQUESTS

    wire rx_req_sync;

    sync_cell u_sync_rx_ts_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_ts_req),
        .q     (rx_req_sync)
    );

    reg         rx_ack_q;
    reg         rx_age_valid_q;
    reg  [23:0] rx_age_ticks_q;
    reg         rx_age_ns_valid_q;
    reg  [27:0] rx_age_ns_q;
    reg  [15:0] rx_id_q;

    // The request toggle falls when rx is reset, so while rx is stopped the acknowledge
    // follows the request without a record.
    wire rx_take = (rx_req_sync ^ rx_ack_q) & ~rx_in_reset;

    // The age is taken against the tick two cycles on, when the time it is subtracted from
    // is read, so that both ends of the subtraction belong to one cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_ack_q          <= 1'b0;
            rx_age_valid_q    <= 1'b0;
            rx_age_ticks_q    <= 24'd0;
            rx_age_ns_valid_q <= 1'b0;
            rx_age_ns_q       <= 28'd0;
            rx_id_q           <= 16'd0;
        end else begin
            rx_age_valid_q    <= rx_take;
            rx_age_ns_valid_q <= rx_age_valid_q;
            if (rx_in_reset)
                rx_ack_q <= rx_req_sync;
            if (rx_take) begin
                rx_ack_q       <= rx_req_sync;
                rx_age_ticks_q <= tick_q - rx_ts_tick + 24'd2;
                rx_id_q        <= rx_ts_id;
            end
            if (rx_age_valid_q)
                rx_age_ns_q <= {1'b0, rx_age_ticks_q, 3'b000} + {3'b000, rx_age_ticks_q, 1'b0};
        end
    end

    assign rx_ts_ack = rx_ack_q;

    // TRANSMIT REQUESTS

    // Four-phase handshake: the time is taken when the request rises and the acknowledge
    // follows the request back down. A toggle would read the fall of the request at a
    // transmit reset as a new request and make a false record.
    wire tx_req_sync;

    sync_cell u_sync_tx_ts_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tx_ts_req),
        .q     (tx_req_sync)
    );

    reg        tx_ack_q;
    reg [63:0] tx_time_q;
    reg [15:0] tx_id_q;
    reg [31:0] lead_q;

    wire tx_take = tx_req_sync & ~tx_ack_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_ack_q  <= 1'b0;
            tx_time_q <= 64'd0;
            tx_id_q   <= 16'd0;
        end else begin
            tx_ack_q <= tx_req_sync;
            if (tx_take) begin
                tx_time_q <= time_q + {32'd0, lead_q};
                tx_id_q   <= tx_ts_id;
            end
        end
    end

    assign tx_ts_ack = tx_ack_q;
    assign tx_ts_time = tx_time_q;

    // RECORDS

    // A transmit record goes out in the cycle after its time is taken, and a receive record
    // that meets it waits one cycle.
    reg        tx_pending_q;
    reg        rx_pending_q;
    reg [63:0] rx_time_q;
    reg [15:0] rx_rec_id_q;
    reg [31:0] records_lost_q;
    reg        rec_valid_q;
    reg        rec_tx_q;
    reg [63:0] rec_time_q;
    reg [15:0] rec_id_q;

    wire rx_out = rx_pending_q & ~tx_pending_q;
    wire rx_lost = rx_age_ns_valid_q & rx_pending_q & ~rx_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_pending_q   <= 1'b0;
            rx_pending_q   <= 1'b0;
            rx_time_q      <= 64'd0;
            rx_rec_id_q    <= 16'd0;
            records_lost_q <= 32'd0;
        end else begin
            tx_pending_q <= tx_take;

            if (rx_age_ns_valid_q & ~rx_lost) begin
                rx_pending_q <= 1'b1;
                rx_time_q    <= time_q - {36'd0, rx_age_ns_q};
                rx_rec_id_q  <= rx_id_q;
            end else if (rx_out) begin
                rx_pending_q <= 1'b0;
            end

            if (rx_lost)
                records_lost_q <= records_lost_q + 32'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid_q <= 1'b0;
            rec_tx_q    <= 1'b0;
            rec_time_q  <= 64'd0;
            rec_id_q    <= 16'd0;
        end else begin
            rec_valid_q <= tx_pending_q | rx_pending_q;
            if (tx_pending_q) begin
                rec_tx_q   <= 1'b1;
                rec_time_q <= tx_time_q;
                rec_id_q   <= tx_id_q;
            end else if (rx_pending_q) begin
                rec_tx_q   <= 1'b0;
                rec_time_q <= rx_time_q;
                rec_id_q   <= rx_rec_id_q;
            end
        end
    end

    assign sync_rec_valid = rec_valid_q;
    assign sync_rec_tx = rec_tx_q;
    assign sync_rec_time = rec_time_q;
    assign sync_rec_id = rec_id_q;

    // REGISTER ACCESS

    wire cfg_req_sync;

    sync_cell u_sync_cfg_time_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_time_req),
        .q     (cfg_req_sync)
    );

    reg        cfg_ack_q;
    reg [31:0] cfg_rdata_q;
    reg [31:0] time_high_q;                 // upper half taken with a read of offset 0

    wire cfg_take = cfg_req_sync ^ cfg_ack_q;

    reg [31:0] cfg_read_value;

    always @(*) begin
        case (cfg_time_addr)
            4'd0:    cfg_read_value = time_q[31:0];
            4'd1:    cfg_read_value = time_high_q;
            4'd2:    cfg_read_value = {8'd0, tick_q};
            4'd3:    cfg_read_value = records_lost_q;
            4'd4:    cfg_read_value = core_lost_total;
            4'd5:    cfg_read_value = tx_lost_total;
            4'd6:    cfg_read_value = {8'd0, stop_counts};
            4'd8:    cfg_read_value = lead_q;
            default: cfg_read_value = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack_q   <= 1'b0;
            cfg_rdata_q <= 32'd0;
            time_high_q <= 32'd0;
            lead_q      <= 32'd0;
        end else if (cfg_take) begin
            cfg_ack_q <= cfg_req_sync;
            if (cfg_time_write) begin
                if (cfg_time_addr == 4'd8) begin
                    lead_q      <= cfg_time_wdata;
                    cfg_rdata_q <= cfg_time_wdata;
                end else begin
                    cfg_rdata_q <= cfg_read_value;
                end
            end else begin
                cfg_rdata_q <= cfg_read_value;
                if (cfg_time_addr == 4'd0)
                    time_high_q <= time_q[63:32];
            end
        end
    end

    assign cfg_time_ack = cfg_ack_q;
    assign cfg_time_rdata = cfg_rdata_q;

endmodule
