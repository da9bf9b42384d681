// Transmit framing: elastic buffer read, delimiters, CRC, fill words, R_RDY and link reset words.
module tx_frame (
    input  wire        clk,
    input  wire        rst_n,

    // PCS TRANSMIT
    output wire [31:0] tx_data,
    output wire [3:0]  tx_k,

    // ELASTIC BUFFER
    output wire        eb_read_enable,
    output wire [8:0]  eb_read_addr,
    input  wire [31:0] eb_read_data,
    input  wire [9:0]  eb_wr_gray,
    output wire [9:0]  eb_rd_gray,
    output wire [3:0]  tx_eof_gray,

    // R_RDY RELEASED BY THE RECEIVE SIDE
    input  wire [3:0]  rrdy_send_gray,

    // STOP AND LINK RESET
    input  wire        tx_stop,
    output wire        tx_stop_ack,
    output wire        tx_cut,
    input  wire        eb_rd_flush,
    input  wire        tx_send_lr,
    input  wire        tx_send_lrr,
    input  wire        tx_link_hold,

    // TIMESTAMP
    output wire        tx_ts_req,
    output wire [15:0] tx_ts_id,
    input  wire        tx_ts_ack,
    input  wire [63:0] tx_ts_time,

    // REGISTER ACCESS
    input  wire        cfg_tx_req,
    input  wire [3:0]  cfg_tx_addr,
    output wire        cfg_tx_ack,
    output wire [31:0] cfg_tx_rdata
);

    // WORD KINDS

    localparam [2:0] KIND_IDLE = 3'd0;
    localparam [2:0] KIND_RRDY = 3'd1;
    localparam [2:0] KIND_LR   = 3'd2;
    localparam [2:0] KIND_LRR  = 3'd3;
    localparam [2:0] KIND_SOF  = 3'd4;
    localparam [2:0] KIND_DATA = 3'd5;
    localparam [2:0] KIND_CRC  = 3'd6;
    localparam [2:0] KIND_EOF  = 3'd7;

    localparam [2:0] EOF_ABORT = 3'd2;

    localparam [1:0] STAMP_NONE = 2'd0;
    localparam [1:0] STAMP_HIGH = 2'd1;
    localparam [1:0] STAMP_LOW  = 2'd2;

    localparam [1:0] PEEK_NONE   = 2'd0;
    localparam [1:0] PEEK_STATUS = 2'd1;
    localparam [1:0] PEEK_OX_ID  = 2'd2;

    localparam [9:0] START_WORDS = 10'd128;

    // FUNCTIONS

    function [9:0] gray_to_binary10;
        input [9:0] gray;
        integer i;
        begin
            gray_to_binary10[9] = gray[9];
            for (i = 8; i >= 0; i = i - 1)
                gray_to_binary10[i] = gray_to_binary10[i + 1] ^ gray[i];
        end
    endfunction

    function [3:0] gray_to_binary4;
        input [3:0] gray;
        integer i;
        begin
            gray_to_binary4[3] = gray[3];
            for (i = 2; i >= 0; i = i - 1)
                gray_to_binary4[i] = gray_to_binary4[i + 1] ^ gray[i];
        end
    endfunction

    // Reflected CRC-32 of IEEE 802.3, byte [31:24] first and each byte from its bit 0.
    function [31:0] crc32_word;
        input [31:0] crc;
        input [31:0] data;
        integer byte_index;
        integer bit_index;
        reg [31:0] state;
        reg feedback;
        begin
            state = crc;
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                    feedback = state[0] ^ data[24 - 8 * byte_index + bit_index];
                    state = {1'b0, state[31:1]} ^ (feedback ? 32'hEDB88320 : 32'd0);
                end
            end
            crc32_word = state;
        end
    endfunction

    // SYNCHRONIZERS

    wire [9:0] eb_wr_gray_sync;
    wire [3:0] rrdy_gray_sync;
    wire       ts_ack_sync;
    wire       cfg_req_sync;

    genvar g;

    generate
        for (g = 0; g < 10; g = g + 1) begin : g_sync_eb_wr_gray
            sync_cell u_sync_eb_wr_gray (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (eb_wr_gray[g]),
                .q     (eb_wr_gray_sync[g])
            );
        end

        for (g = 0; g < 4; g = g + 1) begin : g_sync_rrdy_send_gray
            sync_cell u_sync_rrdy_send_gray (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (rrdy_send_gray[g]),
                .q     (rrdy_gray_sync[g])
            );
        end
    endgenerate

    sync_cell u_sync_tx_ts_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tx_ts_ack),
        .q     (ts_ack_sync)
    );

    sync_cell u_sync_cfg_tx_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_tx_req),
        .q     (cfg_req_sync)
    );

    reg [9:0] write_pointer_q;
    reg [3:0] rrdy_released_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= 10'd0;
            rrdy_released_q <= 4'd0;
        end else begin
            write_pointer_q <= gray_to_binary10(eb_wr_gray_sync);
            rrdy_released_q <= gray_to_binary4(rrdy_gray_sync);
        end
    end

    // START-UP

    // The R_RDY count is re-based until the synchronizers have settled after a reset,
    // because the count they show then was released before the reset.
    reg [2:0] startup_q;

    wire started = (startup_q == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            startup_q <= 3'd0;
        else if (!started)
            startup_q <= startup_q + 3'd1;
    end

    // READ PIPELINE

    // A read is taken by the macro one cycle after its address register is loaded, and its
    // data reaches read_data_q one cycle later, together with stage 3 of the word pipeline.
    reg        read_enable_q;
    reg [8:0]  read_addr_q;
    reg [31:0] read_data_q;

    reg [2:0]  kind1_q;
    reg [2:0]  code1_q;
    reg [1:0]  stamp1_q;
    reg [1:0]  peek1_q;
    reg [2:0]  kind2_q;
    reg [2:0]  code2_q;
    reg [1:0]  stamp2_q;
    reg [1:0]  peek2_q;
    reg [2:0]  kind3_q;
    reg [2:0]  code3_q;
    reg [1:0]  stamp3_q;
    reg [1:0]  peek3_q;

    // SEQUENCER STATE

    reg [9:0]  head_q;                      // status word of the next frame
    reg        status_valid_q;
    reg [9:0]  length_words_q;
    reg [2:0]  sof_code_q;
    reg [1:0]  eof_code_q;
    reg        sync_frame_q;
    reg        ox_id_valid_q;
    reg [15:0] ox_id_q;
    reg        ts_req_q;
    reg [63:0] ts_time_q;

    reg        in_frame_q;
    reg        frame_sync_q;
    reg [2:0]  frame_eof_q;
    reg [9:0]  next_head_q;
    reg [9:0]  data_pointer_q;
    reg [9:0]  words_left_q;
    reg [3:0]  data_index_q;
    reg        crc_sent_q;

    reg [2:0]  gap_words_q;
    reg [1:0]  idle_run_q;
    reg        gap_idle_q;
    reg [3:0]  rrdy_sent_q;

    reg [9:0]  read_pointer_q;
    reg [9:0]  read_gray_q;

    reg        stop_ack_q;
    reg        cut_q;

    reg [31:0] frames_q;
    reg [31:0] aborts_q;
    reg [31:0] rrdy_count_q;
    reg [31:0] sync_count_q;

    // CONDITIONS

    wire link_words = tx_send_lr | tx_send_lrr;
    wire link_quiet = link_words | tx_link_hold;
    // A link reset lets the frame on the wire finish, because its cause is a stop of another
    // domain and only that domain's frames may be lost.
    wire cut_cause = tx_stop | eb_rd_flush;
    wire block_frames = cut_cause | link_quiet | ~started;
    wire block_rrdy = tx_stop | link_quiet | ~started;

    // Words of the head frame in the buffer; more than 512 means the head was moved past a
    // cut frame whose words are still being written, so nothing is there yet.
    wire [9:0] present = write_pointer_q - head_q;
    wire present_sane = ~present[9] | (present[8:0] == 9'd0);
    wire [9:0] start_need = (length_words_q >= START_WORDS) ? (START_WORDS + 10'd1) : (length_words_q + 10'd1);
    wire start_ok = status_valid_q & present_sane & (present >= start_need);

    wire [9:0] data_present = write_pointer_q - data_pointer_q;
    wire data_ready = (data_present != 10'd0) & (~data_present[9] | (data_present[8:0] == 9'd0));

    wire peek_busy = (peek1_q != PEEK_NONE) | (peek2_q != PEEK_NONE) | (peek3_q != PEEK_NONE);
    wire pipeline_framed = (kind1_q >= KIND_SOF) | (kind2_q >= KIND_SOF) | (kind3_q >= KIND_SOF);

    wire gap_done = (gap_words_q >= 3'd6) & (idle_run_q == 2'd2);
    wire frame_waiting = start_ok & ~block_frames;
    wire frame_go = frame_waiting & gap_done & (~sync_frame_q | (ox_id_valid_q & ts_req_q & ts_ack_sync));
    wire ts_ask = frame_waiting & gap_done & sync_frame_q & ox_id_valid_q & ~ts_req_q & ~ts_ack_sync;
    wire rrdy_pending = (rrdy_released_q != rrdy_sent_q);
    wire rrdy_go = rrdy_pending & ~block_rrdy & (~gap_idle_q | ~frame_waiting) & ~ts_req_q;

    wire peek_status = ~in_frame_q & ~status_valid_q & ~peek_busy & ~eb_rd_flush & present_sane & (present != 10'd0);
    wire peek_ox_id = ~in_frame_q & start_ok & sync_frame_q & ~ox_id_valid_q & ~peek_busy & ~eb_rd_flush;

    // SEQUENCER DECISION

    reg [2:0] kind;
    reg [2:0] code;
    reg [1:0] stamp;
    reg [1:0] peek;
    reg       read_now;
    reg [8:0] read_at;
    reg       frame_end;
    reg       frame_abort;

    always @(*) begin
        kind = KIND_IDLE;
        code = 3'd0;
        stamp = STAMP_NONE;
        peek = PEEK_NONE;
        read_now = 1'b0;
        read_at = data_pointer_q[8:0];
        frame_end = 1'b0;
        frame_abort = 1'b0;

        if (in_frame_q) begin
            if (cut_cause) begin
                kind = KIND_EOF;
                code = EOF_ABORT;
                frame_end = 1'b1;
                frame_abort = 1'b1;
            end else if (words_left_q != 10'd0) begin
                if (data_ready) begin
                    kind = KIND_DATA;
                    read_now = 1'b1;
                    if (frame_sync_q & (data_index_q == 4'd6))
                        stamp = STAMP_HIGH;
                    if (frame_sync_q & (data_index_q == 4'd7))
                        stamp = STAMP_LOW;
                end else begin
                    kind = KIND_EOF;
                    code = EOF_ABORT;
                    frame_end = 1'b1;
                    frame_abort = 1'b1;
                end
            end else if (!crc_sent_q) begin
                kind = KIND_CRC;
            end else begin
                kind = KIND_EOF;
                code = frame_eof_q;
                frame_end = 1'b1;
                frame_abort = frame_eof_q[1];
            end
        end else begin
            if (frame_go) begin
                kind = KIND_SOF;
                code = sof_code_q;
            end else if (tx_send_lr & ~tx_stop) begin
                kind = KIND_LR;
            end else if (tx_send_lrr & ~tx_stop) begin
                kind = KIND_LRR;
            end else if (rrdy_go) begin
                kind = KIND_RRDY;
            end

            if (peek_status) begin
                peek = PEEK_STATUS;
                read_now = 1'b1;
                read_at = head_q[8:0];
            end else if (peek_ox_id) begin
                peek = PEEK_OX_ID;
                read_now = 1'b1;
                read_at = head_q[8:0] + 9'd5;
            end
        end
    end

    // WORD PIPELINE AND READ PORT

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable_q <= 1'b0;
            read_addr_q   <= 9'd0;
            kind1_q       <= KIND_IDLE;
            code1_q       <= 3'd0;
            stamp1_q      <= STAMP_NONE;
            peek1_q       <= PEEK_NONE;
            kind2_q       <= KIND_IDLE;
            code2_q       <= 3'd0;
            stamp2_q      <= STAMP_NONE;
            peek2_q       <= PEEK_NONE;
            kind3_q       <= KIND_IDLE;
            code3_q       <= 3'd0;
            stamp3_q      <= STAMP_NONE;
            peek3_q       <= PEEK_NONE;
        end else begin
            read_enable_q <= read_now;
            if (read_now)
                read_addr_q <= read_at;
            kind1_q  <= kind;
            code1_q  <= code;
            stamp1_q <= stamp;
            peek1_q  <= peek;
            kind2_q  <= kind1_q;
            code2_q  <= code1_q;
            stamp2_q <= stamp1_q;
            peek2_q  <= peek1_q;
            kind3_q  <= kind2_q;
            code3_q  <= code2_q;
            stamp3_q <= stamp2_q;
            peek3_q  <= peek2_q;
        end
    end

    // The macro output goes straight into this register in every cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data_q <= 32'd0;
        else
            read_data_q <= eb_read_data;
    end

    assign eb_read_enable = read_enable_q;
    assign eb_read_addr = read_addr_q;

    // HEAD FRAME

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q         <= 10'd0;
            status_valid_q <= 1'b0;
            length_words_q <= 10'd0;
            sof_code_q     <= 3'd0;
            eof_code_q     <= 2'd0;
            sync_frame_q   <= 1'b0;
            ox_id_valid_q  <= 1'b0;
            ox_id_q        <= 16'd0;
        end else if (eb_rd_flush & ~in_frame_q) begin
            head_q         <= 10'd0;
            status_valid_q <= 1'b0;
            ox_id_valid_q  <= 1'b0;
        end else if (frame_end) begin
            head_q <= eb_rd_flush ? 10'd0 : next_head_q;
        end else if (kind == KIND_SOF) begin
            status_valid_q <= 1'b0;
            ox_id_valid_q  <= 1'b0;
        end else if (peek3_q == PEEK_STATUS) begin
            status_valid_q <= 1'b1;
            length_words_q <= read_data_q[11:2];
            sof_code_q     <= read_data_q[14:12];
            eof_code_q     <= read_data_q[17:16];
            sync_frame_q   <= read_data_q[21];
        end else if (peek3_q == PEEK_OX_ID) begin
            ox_id_valid_q <= 1'b1;
            ox_id_q       <= read_data_q[31:16];
        end
    end

    // TIME REQUEST

    // Four-phase handshake with the time base. The request rises once the frame could start,
    // and the SOF follows in the cycle that sees the acknowledge, so the delay from the time
    // taken to the SOF on the wire is fixed apart from the synchronizers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ts_req_q  <= 1'b0;
            ts_time_q <= 64'd0;
        end else if (ts_req_q & ts_ack_sync) begin
            ts_req_q  <= 1'b0;
            ts_time_q <= tx_ts_time;
        end else if (ts_ask) begin
            ts_req_q <= 1'b1;
        end
    end

    assign tx_ts_req = ts_req_q;
    assign tx_ts_id = ox_id_q;

    // FRAME IN PROGRESS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame_q     <= 1'b0;
            frame_sync_q   <= 1'b0;
            frame_eof_q    <= 3'd0;
            next_head_q    <= 10'd0;
            data_pointer_q <= 10'd0;
            words_left_q   <= 10'd0;
            data_index_q   <= 4'd0;
            crc_sent_q     <= 1'b0;
        end else if (kind == KIND_SOF) begin
            in_frame_q     <= 1'b1;
            frame_sync_q   <= sync_frame_q;
            frame_eof_q    <= (eof_code_q == 2'd3) ? EOF_ABORT : {1'b0, eof_code_q};
            next_head_q    <= head_q + length_words_q + 10'd1;
            data_pointer_q <= head_q + 10'd1;
            words_left_q   <= length_words_q;
            data_index_q   <= 4'd0;
            crc_sent_q     <= 1'b0;
        end else if (frame_end) begin
            in_frame_q <= 1'b0;
            if (eb_rd_flush)
                data_pointer_q <= 10'd0;
        end else if (kind == KIND_DATA) begin
            data_pointer_q <= data_pointer_q + 10'd1;
            words_left_q   <= words_left_q - 10'd1;
            if (data_index_q != 4'd8)
                data_index_q <= data_index_q + 4'd1;
        end else if (kind == KIND_CRC) begin
            crc_sent_q <= 1'b1;
        end else if (eb_rd_flush) begin
            data_pointer_q <= 10'd0;
        end
    end

    // GAP AND R_RDY

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_words_q <= 3'd0;
            idle_run_q  <= 2'd0;
            gap_idle_q  <= 1'b0;
        end else begin
            case (kind)
                KIND_IDLE: begin
                    if (gap_words_q != 3'd6)
                        gap_words_q <= gap_words_q + 3'd1;
                    if (idle_run_q != 2'd2)
                        idle_run_q <= idle_run_q + 2'd1;
                    gap_idle_q <= 1'b1;
                end
                KIND_RRDY: begin
                    if (gap_words_q != 3'd6)
                        gap_words_q <= gap_words_q + 3'd1;
                    idle_run_q <= 2'd0;
                end
                KIND_DATA, KIND_CRC: begin
                end
                default: begin
                    gap_words_q <= 3'd0;
                    idle_run_q  <= 2'd0;
                    gap_idle_q  <= 1'b0;
                end
            endcase
        end
    end

    // R_RDYs released while the link is quiet were owed before the link reset, so they are
    // dropped by taking the sent count up to the released one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rrdy_sent_q <= 4'd0;
        else if (link_quiet | ~started)
            rrdy_sent_q <= rrdy_released_q;
        else if (kind == KIND_RRDY)
            rrdy_sent_q <= rrdy_sent_q + 4'd1;
    end

    // READ POINTER TO THE CORE

    // The pointer frees the words behind the next one still needed, one word per cycle, and
    // never passes the write pointer.
    wire [9:0] free_limit = in_frame_q ? data_pointer_q : head_q;
    wire [9:0] read_pointer_next = read_pointer_q + 10'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer_q <= 10'd0;
            read_gray_q    <= 10'd0;
        end else if (eb_rd_flush) begin
            read_pointer_q <= 10'd0;
            read_gray_q    <= 10'd0;
        end else if ((read_pointer_q != free_limit) & (read_pointer_q != write_pointer_q)) begin
            read_pointer_q <= read_pointer_next;
            read_gray_q    <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    assign eb_rd_gray = read_gray_q;

    // The pointer returns to 0 in one step only while the write side is flushed.
    // verilator lint_off SYNCASYNCNET
    assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || eb_rd_flush) $countones(read_gray_q ^ $past(read_gray_q)) <= 1);
    // verilator lint_on SYNCASYNCNET

    // FRAMES ENDED ON THE WIRE
    // A frame cut by the read flush of a core stop is left out, so the core counts it as lost.
    // The core is reset after that stop and takes the count afresh.

    reg [3:0] eof_count_q;
    reg [3:0] eof_gray_q;
    wire [3:0] eof_count_next = eof_count_q + 4'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eof_count_q <= 4'd0;
            eof_gray_q  <= 4'd0;
        end else if (frame_end & ~(frame_abort & eb_rd_flush)) begin
            eof_count_q <= eof_count_next;
            eof_gray_q  <= eof_count_next ^ (eof_count_next >> 1);
        end
    end

    assign tx_eof_gray = eof_gray_q;

    // verilator lint_off SYNCASYNCNET
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $countones(eof_gray_q ^ $past(eof_gray_q)) <= 1);
    // verilator lint_on SYNCASYNCNET

    // STOP

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_ack_q <= 1'b0;
            cut_q      <= 1'b0;
        end else if (!tx_stop) begin
            stop_ack_q <= 1'b0;
            cut_q      <= 1'b0;
        end else begin
            if (in_frame_q)
                cut_q <= 1'b1;
            if (!in_frame_q & !pipeline_framed)
                stop_ack_q <= 1'b1;
        end
    end

    assign tx_stop_ack = stop_ack_q;
    assign tx_cut = cut_q;

    // COUNTERS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_q     <= 32'd0;
            aborts_q     <= 32'd0;
            rrdy_count_q <= 32'd0;
            sync_count_q <= 32'd0;
        end else begin
            if (kind == KIND_SOF)
                frames_q <= frames_q + 32'd1;
            if ((kind == KIND_SOF) & sync_frame_q)
                sync_count_q <= sync_count_q + 32'd1;
            if (frame_abort)
                aborts_q <= aborts_q + 32'd1;
            if (kind == KIND_RRDY)
                rrdy_count_q <= rrdy_count_q + 32'd1;
        end
    end

    // WORD OUTPUT

    reg  [31:0] tx_data_q;
    reg  [3:0]  tx_k_q;
    reg  [31:0] crc_q;

    wire [31:0] data_word = (stamp3_q == STAMP_HIGH) ? ts_time_q[63:32] :
                            (stamp3_q == STAMP_LOW)  ? ts_time_q[31:0] : read_data_q;
    wire [31:0] crc_value = ~crc_q;

    reg  [7:0]  sof_byte;
    reg  [7:0]  eof_byte;

    always @(*) begin
        case (code3_q)
            3'd0:    sof_byte = 8'h56;
            3'd2:    sof_byte = 8'h55;
            3'd3:    sof_byte = 8'h35;
            3'd4:    sof_byte = 8'h58;
            default: sof_byte = 8'h36;
        endcase
        case (code3_q)
            3'd0:    eof_byte = 8'hD5;
            3'd1:    eof_byte = 8'h75;
            default: eof_byte = 8'hF5;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_data_q <= 32'hBC95B5B5;
            tx_k_q    <= 4'b1000;
            crc_q     <= 32'hFFFFFFFF;
        end else begin
            case (kind3_q)
                KIND_RRDY: begin
                    tx_data_q <= 32'hBC954A4A;
                    tx_k_q    <= 4'b1000;
                end
                KIND_LR: begin
                    tx_data_q <= 32'hBC49BF49;
                    tx_k_q    <= 4'b1000;
                end
                KIND_LRR: begin
                    tx_data_q <= 32'hBC35BF49;
                    tx_k_q    <= 4'b1000;
                end
                KIND_SOF: begin
                    tx_data_q <= {16'hBCB5, sof_byte, sof_byte};
                    tx_k_q    <= 4'b1000;
                    crc_q     <= 32'hFFFFFFFF;
                end
                KIND_DATA: begin
                    tx_data_q <= data_word;
                    tx_k_q    <= 4'b0000;
                    crc_q     <= crc32_word(crc_q, data_word);
                end
                KIND_CRC: begin
                    tx_data_q <= {crc_value[7:0], crc_value[15:8], crc_value[23:16], crc_value[31:24]};
                    tx_k_q    <= 4'b0000;
                end
                KIND_EOF: begin
                    tx_data_q <= {16'hBC95, eof_byte, eof_byte};
                    tx_k_q    <= 4'b1000;
                end
                default: begin
                    tx_data_q <= 32'hBC95B5B5;
                    tx_k_q    <= 4'b1000;
                end
            endcase
        end
    end

    assign tx_data = tx_data_q;
    assign tx_k = tx_k_q;

    // REGISTER ACCESS

    reg        cfg_ack_q;
    reg [31:0] cfg_rdata_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack_q   <= 1'b0;
            cfg_rdata_q <= 32'd0;
        end else if (cfg_req_sync ^ cfg_ack_q) begin
            cfg_ack_q <= cfg_req_sync;
            case (cfg_tx_addr)
                4'd0:    cfg_rdata_q <= frames_q;
                4'd1:    cfg_rdata_q <= aborts_q;
                4'd2:    cfg_rdata_q <= rrdy_count_q;
                4'd3:    cfg_rdata_q <= sync_count_q;
                default: cfg_rdata_q <= 32'd0;
            endcase
        end
    end

    assign cfg_tx_ack = cfg_ack_q;
    assign cfg_tx_rdata = cfg_rdata_q;

endmodule
