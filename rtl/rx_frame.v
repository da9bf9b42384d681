// Receive framing, CRC check, link primitive detection and receive counters.
module rx_frame (
    input  wire        clk,
    input  wire        rx_rst_n,
    input  wire        rx_keep_rst_n,

    // PCS RECEIVE
    input  wire [31:0] rx_data,
    input  wire [3:0]  rx_k,
    input  wire        rx_cv,

    // TIME BASE
    input  wire [23:0] tick_gray,
    output wire        rx_ts_req,
    output wire [23:0] rx_ts_tick,
    output wire [15:0] rx_ts_id,
    input  wire        rx_ts_ack,

    // LINK STATE
    output wire [3:0]  rrdy_rx_gray,
    output wire        rx_seen_lr,
    output wire        rx_seen_lrr,
    output wire        rx_seen_idle,
    output wire        rx_alive,

    // INGRESS BUFFER
    output wire        frame_sof,
    output wire        frame_word_valid,
    output wire [31:0] frame_word,
    output wire        frame_end,
    output wire        frame_good,
    output wire [63:0] frame_status,
    input  wire        ing_stored,
    input  wire        ing_overflow,
    input  wire        ing_lost,

    // REGISTER READ
    input  wire        cfg_rx_req,
    input  wire [3:0]  cfg_rx_addr,
    output wire        cfg_rx_ack,
    output wire [31:0] cfg_rx_rdata
);

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam [9:0]  MIN_WORDS = 10'd7;            // header and CRC
    localparam [9:0]  MAX_WORDS = 10'd535;          // 2136 bytes and CRC
    localparam [9:0]  MAX_STORED = 10'd534;

    // Reflected CRC-32 over one word, byte 0 (bits [31:24]) first and each byte LSB first.
    function [31:0] crc_update;
        input [31:0] crc;
        input [31:0] word;
        integer i;
        reg [31:0] value;
        begin
            value = crc;
            for (i = 0; i < 32; i = i + 1) begin
                if (value[0] ^ word[24 - 8 * (i / 8) + (i % 8)])
                    value = (value >> 1) ^ 32'hEDB88320;
                else
                    value = value >> 1;
            end
            crc_update = value;
        end
    endfunction

    function [23:0] gray_to_binary;
        input [23:0] gray;
        integer i;
        begin
            for (i = 0; i < 24; i = i + 1)
                gray_to_binary[i] = ^(gray >> i);
        end
    endfunction

    // INPUT REGISTERS

    reg [31:0] data_in_q;
    reg [3:0]  k_in_q;
    reg        cv_in_q;

    // The input register has no reset, so a SOF taken just before rx_clk stops is still here when
    // the clock returns and can be counted as lost.
    always @(posedge clk) begin
        data_in_q <= rx_data;
        k_in_q <= rx_k;
        cv_in_q <= rx_cv;
    end

    // WORD DECODE

    wire [7:0] byte0 = data_in_q[31:24];
    wire [7:0] byte1 = data_in_q[23:16];
    wire [7:0] byte2 = data_in_q[15:8];
    wire [7:0] byte3 = data_in_q[7:0];

    wire ordered = (k_in_q == 4'b1000) && (byte0 == 8'hBC) && !cv_in_q;
    wire pair = (byte2 == byte3);
    wire sof_word = ordered && (byte1 == 8'hB5) && pair &&
                    ((byte2 == 8'h56) || (byte2 == 8'h36) || (byte2 == 8'h55) ||
                     (byte2 == 8'h35) || (byte2 == 8'h58));
    wire eof_word = ordered && ((byte1 == 8'h95) || (byte1 == 8'hB5)) && pair &&
                    ((byte2 == 8'hD5) || (byte2 == 8'h75) || (byte2 == 8'hF5));
    wire idle_word = ordered && (byte1 == 8'h95) && (byte2 == 8'hB5) && pair;
    wire rrdy_word = ordered && (byte1 == 8'h95) && (byte2 == 8'h4A) && pair;
    wire lr_word = ordered && (byte1 == 8'h49) && (byte2 == 8'hBF) && (byte3 == 8'h49);
    wire lrr_word = ordered && (byte1 == 8'h35) && (byte2 == 8'hBF) && (byte3 == 8'h49);

    reg [2:0] sof_code;
    reg [1:0] eof_code;

    always @(*) begin
        case (byte2)
            8'h36:   sof_code = 3'd1;
            8'h55:   sof_code = 3'd2;
            8'h35:   sof_code = 3'd3;
            8'h58:   sof_code = 3'd4;
            default: sof_code = 3'd0;
        endcase
        case (byte2)
            8'h75:   eof_code = 2'd1;
            8'hF5:   eof_code = 2'd2;
            default: eof_code = 2'd0;
        endcase
    end

    reg [31:0] word_q;
    reg        is_data_q;
    reg        is_sof_q;
    reg        is_eof_q;
    reg        is_bad_q;                            // K word or code violation
    reg        is_idle_q;
    reg        is_rrdy_q;
    reg        is_lr_q;
    reg        is_lrr_q;
    reg [2:0]  sof_code_q;
    reg [1:0]  eof_code_q;

    always @(posedge clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            word_q <= 32'd0;
            is_data_q <= 1'b0;
            is_sof_q <= 1'b0;
            is_eof_q <= 1'b0;
            is_bad_q <= 1'b0;
            is_idle_q <= 1'b0;
            is_rrdy_q <= 1'b0;
            is_lr_q <= 1'b0;
            is_lrr_q <= 1'b0;
            sof_code_q <= 3'd0;
            eof_code_q <= 2'd0;
        end else begin
            word_q <= data_in_q;
            is_data_q <= (k_in_q == 4'd0) && !cv_in_q;
            is_sof_q <= sof_word;
            is_eof_q <= eof_word;
            is_bad_q <= (k_in_q != 4'd0) || cv_in_q;
            is_idle_q <= idle_word;
            is_rrdy_q <= rrdy_word;
            is_lr_q <= lr_word;
            is_lrr_q <= lrr_word;
            sof_code_q <= sof_code;
            eof_code_q <= eof_code;
        end
    end

    // TICK SYNCHRONIZER

    wire [23:0] tick_sync;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin : g_tick
            sync_cell u_sync_tick (
                .clk   (clk),
                .rst_n (rx_rst_n),
                .d     (tick_gray[bit_index]),
                .q     (tick_sync[bit_index])
            );
        end
    endgenerate

    reg [23:0] tick_q;

    always @(posedge clk or negedge rx_rst_n) begin
        if (!rx_rst_n)
            tick_q <= 24'd0;
        else
            tick_q <= gray_to_binary(tick_sync);
    end

    // FRAME DELINEATION

    reg        in_frame_q;
    reg [9:0]  count_q;                             // data words since SOF, CRC included
    reg        code_error_q;
    reg [31:0] crc_q;
    reg        pending_q;
    reg [31:0] pending_word_q;
    reg [2:0]  frame_sof_code_q;
    reg [23:0] arrival_q;
    reg [8:0]  vl_q;
    reg        sync_type_q;
    reg [15:0] ox_id_q;

    reg        sof_out_q;
    reg        word_valid_q;
    reg [31:0] word_out_q;
    reg        end_out_q;
    reg        good_out_q;
    reg [63:0] status_out_q;
    reg        crc_error_q;
    reg        code_event_q;
    reg        format_error_q;
    reg        good_sync_q;

    wire       crc_ok = (crc_q == CRC_RESIDUE);
    wire       length_ok = (count_q >= MIN_WORDS) && (count_q <= MAX_WORDS);
    wire       close_code = code_error_q;
    wire       close_format = !code_error_q && (!length_ok || (eof_code_q == 2'd2));
    wire       close_crc = !code_error_q && !close_format && !crc_ok;
    wire [9:0] stored_words = count_q - 10'd1;

    always @(posedge clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            in_frame_q <= 1'b0;
            count_q <= 10'd0;
            code_error_q <= 1'b0;
            crc_q <= 32'hFFFFFFFF;
            pending_q <= 1'b0;
            pending_word_q <= 32'd0;
            frame_sof_code_q <= 3'd0;
            arrival_q <= 24'd0;
            vl_q <= 9'd0;
            sync_type_q <= 1'b0;
            ox_id_q <= 16'd0;
            sof_out_q <= 1'b0;
            word_valid_q <= 1'b0;
            word_out_q <= 32'd0;
            end_out_q <= 1'b0;
            good_out_q <= 1'b0;
            status_out_q <= 64'd0;
            crc_error_q <= 1'b0;
            code_event_q <= 1'b0;
            format_error_q <= 1'b0;
            good_sync_q <= 1'b0;
        end else begin
            sof_out_q <= 1'b0;
            word_valid_q <= 1'b0;
            end_out_q <= 1'b0;
            good_out_q <= 1'b0;
            crc_error_q <= 1'b0;
            code_event_q <= 1'b0;
            format_error_q <= 1'b0;

            if (is_sof_q) begin
                // A SOF inside an open frame drops that frame before the new one opens.
                if (in_frame_q) begin
                    end_out_q <= 1'b1;
                    code_event_q <= code_error_q;
                    format_error_q <= !code_error_q;
                end
                in_frame_q <= 1'b1;
                count_q <= 10'd0;
                code_error_q <= 1'b0;
                crc_q <= 32'hFFFFFFFF;
                pending_q <= 1'b0;
                frame_sof_code_q <= sof_code_q;
                arrival_q <= tick_q;
                sync_type_q <= 1'b0;
                good_sync_q <= 1'b0;
                sof_out_q <= 1'b1;
            end else if (in_frame_q && is_data_q) begin
                crc_q <= crc_update(crc_q, word_q);
                if (count_q != 10'h3FF)
                    count_q <= count_q + 10'd1;
                pending_q <= 1'b1;
                pending_word_q <= word_q;
                if (pending_q && (count_q <= MAX_STORED)) begin
                    word_valid_q <= 1'b1;
                    word_out_q <= pending_word_q;
                end
                if (count_q == 10'd0)
                    vl_q <= word_q[8:0];
                if (count_q == 10'd2)
                    sync_type_q <= (word_q[31:24] == 8'hE8);
                if (count_q == 10'd4)
                    ox_id_q <= word_q[31:16];
            end else if (in_frame_q && is_eof_q) begin
                in_frame_q <= 1'b0;
                end_out_q <= 1'b1;
                good_out_q <= !close_code && !close_format && !close_crc;
                good_sync_q <= !close_code && !close_format && !close_crc && sync_type_q;
                code_event_q <= close_code;
                format_error_q <= close_format;
                crc_error_q <= close_crc;
                status_out_q <= {7'd0, vl_q, arrival_q, 2'd0, sync_type_q, 3'd0,
                                 eof_code_q, 1'b0, frame_sof_code_q, stored_words, 2'd0};
            end else if (in_frame_q && is_bad_q) begin
                code_error_q <= 1'b1;
            end
        end
    end

    assign frame_sof = sof_out_q;
    assign frame_word_valid = word_valid_q;
    assign frame_word = word_out_q;
    assign frame_end = end_out_q;
    assign frame_good = good_out_q;
    assign frame_status = status_out_q;

    // SYNC FRAME TIMESTAMP

    wire ts_ack_sync;

    sync_cell u_sync_ts_ack (
        .clk   (clk),
        .rst_n (rx_rst_n),
        .d     (rx_ts_ack),
        .q     (ts_ack_sync)
    );

    reg        ts_req_q;
    reg [23:0] ts_tick_q;
    reg [15:0] ts_id_q;

    // The request goes out only once the ingress buffer has committed the frame, and a
    // sync frame that finds the previous request still open is not recorded.
    always @(posedge clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            ts_req_q <= 1'b0;
            ts_tick_q <= 24'd0;
            ts_id_q <= 16'd0;
        end else if (ing_stored && good_sync_q && (ts_req_q == ts_ack_sync)) begin
            ts_req_q <= !ts_req_q;
            ts_tick_q <= arrival_q;
            ts_id_q <= ox_id_q;
        end
    end

    assign rx_ts_req = ts_req_q;
    assign rx_ts_tick = ts_tick_q;
    assign rx_ts_id = ts_id_q;

    // LINK PRIMITIVES

    reg [3:0] rrdy_count_q;
    reg [3:0] rrdy_gray_q;
    reg [1:0] lr_run_q;
    reg [1:0] lrr_run_q;
    reg [1:0] idle_run_q;
    reg       seen_lr_q;
    reg       seen_lrr_q;
    reg       seen_idle_q;

    wire [3:0] rrdy_count_next = rrdy_count_q + 4'd1;
    wire       set_position = is_bad_q;             // ordered set or violation
    wire [1:0] lr_run_next = !set_position ? lr_run_q :
                             !is_lr_q ? 2'd0 :
                             (lr_run_q == 2'd3) ? 2'd3 : lr_run_q + 2'd1;
    wire [1:0] lrr_run_next = !set_position ? lrr_run_q :
                              !is_lrr_q ? 2'd0 :
                              (lrr_run_q == 2'd3) ? 2'd3 : lrr_run_q + 2'd1;
    wire [1:0] idle_run_next = !set_position ? idle_run_q :
                               !is_idle_q ? 2'd0 :
                               (idle_run_q == 2'd3) ? 2'd3 : idle_run_q + 2'd1;

    always @(posedge clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            rrdy_count_q <= 4'd0;
            rrdy_gray_q <= 4'd0;
            lr_run_q <= 2'd0;
            lrr_run_q <= 2'd0;
            idle_run_q <= 2'd0;
            seen_lr_q <= 1'b0;
            seen_lrr_q <= 1'b0;
            seen_idle_q <= 1'b0;
        end else begin
            if (is_rrdy_q) begin
                rrdy_count_q <= rrdy_count_next;
                rrdy_gray_q <= rrdy_count_next ^ (rrdy_count_next >> 1);
            end
            lr_run_q <= lr_run_next;
            lrr_run_q <= lrr_run_next;
            idle_run_q <= idle_run_next;
            seen_lr_q <= (lr_run_next == 2'd3);
            seen_lrr_q <= (lrr_run_next == 2'd3);
            seen_idle_q <= (idle_run_next == 2'd3);
        end
    end

    // The check samples the reset as a plain signal, which lint reports as a mixed reset.
    // verilator lint_off SYNCASYNCNET
    assert property (@(posedge clk) disable iff (rx_rst_n !== 1'b1)
                     $countones(rrdy_gray_q ^ $past(rrdy_gray_q)) <= 1);
    // verilator lint_on SYNCASYNCNET

    assign rrdy_rx_gray = rrdy_gray_q;
    assign rx_seen_lr = seen_lr_q;
    assign rx_seen_lrr = seen_lrr_q;
    assign rx_seen_idle = seen_idle_q;

    // SOF CUT BEFORE THE INGRESS BUFFER
    // The flag follows a SOF through the two decode stages on the keep-alive reset, and a SOF
    // that a reset of the working half finds there is counted once the clock runs.
    reg running_q;
    reg sof_flight_q;
    reg input_loaded_q;                             // input register clocked since the keep-alive reset

    always @(posedge clk or negedge rx_rst_n) begin
        if (!rx_rst_n)
            running_q <= 1'b0;
        else
            running_q <= 1'b1;
    end

    wire sof_cut = ~running_q & (sof_flight_q | (sof_word & input_loaded_q));

    always @(posedge clk or negedge rx_keep_rst_n) begin
        if (!rx_keep_rst_n) begin
            sof_flight_q <= 1'b0;
            input_loaded_q <= 1'b0;
        end else begin
            sof_flight_q <= running_q & (sof_word | is_sof_q);
            input_loaded_q <= 1'b1;
        end
    end

    // ACTIVITY COUNTER

    reg [3:0] alive_q;

    always @(posedge clk or negedge rx_keep_rst_n) begin
        if (!rx_keep_rst_n)
            alive_q <= 4'd0;
        else
            alive_q <= alive_q + 4'd1;
    end

    assign rx_alive = alive_q[3];

    // RECEIVE COUNTERS

    reg [31:0] frames_q;
    reg [31:0] crc_errors_q;
    reg [31:0] code_errors_q;
    reg [31:0] format_errors_q;
    reg [31:0] overflows_q;
    reg [31:0] rrdy_q;
    reg [31:0] lr_q;
    reg [31:0] lost_q;
    reg        seen_lr_last_q;

    always @(posedge clk or negedge rx_keep_rst_n) begin
        if (!rx_keep_rst_n) begin
            frames_q <= 32'd0;
            crc_errors_q <= 32'd0;
            code_errors_q <= 32'd0;
            format_errors_q <= 32'd0;
            overflows_q <= 32'd0;
            rrdy_q <= 32'd0;
            lr_q <= 32'd0;
            lost_q <= 32'd0;
            seen_lr_last_q <= 1'b0;
        end else begin
            seen_lr_last_q <= seen_lr_q;
            if (ing_stored)
                frames_q <= frames_q + 32'd1;
            if (crc_error_q)
                crc_errors_q <= crc_errors_q + 32'd1;
            if (code_event_q)
                code_errors_q <= code_errors_q + 32'd1;
            if (format_error_q)
                format_errors_q <= format_errors_q + 32'd1;
            if (ing_overflow)
                overflows_q <= overflows_q + 32'd1;
            if (is_rrdy_q)
                rrdy_q <= rrdy_q + 32'd1;
            if (seen_lr_q && !seen_lr_last_q)
                lr_q <= lr_q + 32'd1;
            lost_q <= lost_q + {31'd0, ing_lost} + {31'd0, sof_cut};
        end
    end

    // REGISTER READ SLAVE

    wire cfg_req_sync;

    sync_cell u_sync_cfg_req (
        .clk   (clk),
        .rst_n (rx_rst_n),
        .d     (cfg_rx_req),
        .q     (cfg_req_sync)
    );

    reg        cfg_ack_q;
    reg [31:0] cfg_rdata_q;
    reg [31:0] cfg_select;

    always @(*) begin
        case (cfg_rx_addr)
            4'd0:    cfg_select = frames_q;
            4'd1:    cfg_select = crc_errors_q;
            4'd2:    cfg_select = code_errors_q;
            4'd3:    cfg_select = format_errors_q;
            4'd4:    cfg_select = overflows_q;
            4'd5:    cfg_select = rrdy_q;
            4'd6:    cfg_select = lr_q;
            4'd7:    cfg_select = lost_q;
            default: cfg_select = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            cfg_ack_q <= 1'b0;
            cfg_rdata_q <= 32'd0;
        end else if (cfg_req_sync != cfg_ack_q) begin
            cfg_ack_q <= cfg_req_sync;
            cfg_rdata_q <= cfg_select;
        end
    end

    assign cfg_rx_ack = cfg_ack_q;
    assign cfg_rx_rdata = cfg_rdata_q;

endmodule
