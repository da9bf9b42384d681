// Moves each selected frame from the frame buffer into the transmit elastic buffer.
module tx_feed (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_stop,
    input  wire        eb_flush,
    input  wire [7:0]  guard_words,

    // SELECTION
    input  wire        sel_valid,
    output wire        sel_ready,
    input  wire [7:0]  deq_page,
    input  wire [15:0] deq_status,
    input  wire        deq_busy,

    // FRAME BUFFER
    output wire        rd_req,
    output wire [7:0]  rd_page,
    output wire [2:0]  rd_beat,
    input  wire        rd_grant,
    input  wire        rd_data_valid,
    input  wire [63:0] rd_data,
    output wire        next_req,
    output wire [7:0]  next_addr,
    input  wire        next_grant,
    input  wire        next_valid,
    input  wire [7:0]  next_page,
    output wire        free_req,
    output wire [7:0]  free_page,
    output wire        free_last,
    input  wire        free_grant,

    // ELASTIC BUFFER
    output wire        eb_write_enable,
    output wire [8:0]  eb_write_addr,
    output wire [31:0] eb_write_data,
    output wire [9:0]  eb_wr_gray,
    input  wire [9:0]  eb_rd_gray,
    input  wire [3:0]  tx_eof_gray,
    output wire [3:0]  frames_pending,
    output wire [3:0]  eb_frames_held,

    // EVENTS
    output wire        ev_tx_feed_frame,
    output wire        ev_tx_abandoned
);

    // READ POINTER SYNC
    wire [9:0] rd_gray_sync;

    genvar g;
    generate
        for (g = 0; g < 10; g = g + 1) begin : u_sync_eb_rd_gray
            sync_cell u_sync_cell (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (eb_rd_gray[g]),
                .q     (rd_gray_sync[g])
            );
        end
    endgenerate

    wire [3:0] eof_gray_sync;
    wire [3:0] eof_count;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_sync_tx_eof_gray
            sync_cell u_sync_tx_eof_gray (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (tx_eof_gray[g]),
                .q     (eof_gray_sync[g])
            );

            assign eof_count[g] = ^eof_gray_sync[3:g];
        end
    endgenerate

    reg [9:0] rd_binary;
    integer   i;

    always @* begin
        rd_binary[9] = rd_gray_sync[9];
        for (i = 8; i >= 0; i = i - 1)
            rd_binary[i] = rd_binary[i+1] ^ rd_gray_sync[i];
    end

    reg [9:0] rd_ptr_q;
    reg [9:0] wr_ptr_q;
    reg        room_q;
    wire [9:0] used = wr_ptr_q - rd_ptr_q;

    // FRAME STATE
    reg        busy_q;
    reg        abandon_q;
    reg        status_pending_q;
    reg [31:0] status_word_q;
    reg [9:0]  words_left_q;
    reg [8:0]  beats_q;                 // beats of the frame
    reg [8:0]  issue_q;                 // next beat to read
    reg [5:0]  page_index_q;
    reg [5:0]  last_page_q;
    reg [7:0]  page_q;
    reg [7:0]  next_q;
    reg        next_known_q;
    reg        next_wait_q;
    reg        freed_all_q;             // last page handed back
    reg        free_req_q;
    reg [7:0]  free_page_q;
    reg        free_last_q;

    // BEAT BUFFER
    reg [63:0] beat_q [0:3];
    reg [1:0]  beat_read_q;
    reg [1:0]  beat_write_q;
    reg [2:0]  beat_count_q;
    reg [2:0]  inflight_q;
    reg        word_low_q;

    wire [9:0] deq_words = deq_status[9:0];
    wire [8:0] deq_beats = deq_words[9:1] + {8'd0, deq_words[0]};
    wire [5:0] deq_last_page = deq_words[9:4] - {5'd0, deq_words[3:0] == 4'd0};

    wire take        = sel_valid & ~busy_q & ~core_stop;
    wire feeding     = busy_q & ~abandon_q & ~eb_flush & ~core_stop;
    wire more_beats  = issue_q != beats_q;
    wire last_beat   = issue_q == beats_q - 9'd1;
    wire page_end    = issue_q[2:0] == 3'd7;
    wire on_last     = page_index_q == last_page_q;
    wire slots       = {1'b0, beat_count_q} + {1'b0, inflight_q} < 4'd4;

    // The last beat of a page also frees the page, so it waits for the free slot
    // and, unless it is the frame's last page, for the next page number.
    wire page_leave  = page_end | last_beat;
    wire leave_ready = ~free_req_q & (last_beat | next_known_q);

    assign rd_req    = feeding & more_beats & slots & (~page_leave | leave_ready);
    assign rd_page   = page_q;
    assign rd_beat   = issue_q[2:0];
    assign next_req  = busy_q & ~core_stop & ~freed_all_q & ~on_last & ~next_known_q & ~next_wait_q;
    assign next_addr = page_q;

    wire granted    = rd_req & rd_grant;
    wire free_done  = free_req_q & free_grant;

    // Abandon walks the rest of the page chain and hands every page back.
    wire walk       = busy_q & (abandon_q | eb_flush) & ~freed_all_q & ~free_req_q & ~core_stop;
    wire walk_step  = walk & (on_last | next_known_q);

    wire emit_status = feeding & room_q & status_pending_q;
    wire emit_word   = feeding & room_q & ~status_pending_q & (beat_count_q != 3'd0) & (words_left_q != 10'd0);
    wire emit        = emit_status | emit_word;
    wire [31:0] word = word_low_q ? beat_q[beat_read_q][31:0] : beat_q[beat_read_q][63:32];
    wire beat_done   = emit_word & (word_low_q | words_left_q == 10'd1);
    wire frame_written = emit_word & (words_left_q == 10'd1);
    wire complete    = ~status_pending_q & (words_left_q == 10'd0);
    wire finish      = busy_q & freed_all_q & ~free_req_q & (inflight_q == 3'd0)
                       & (complete | frame_written | abandon_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q           <= 1'b0;
            abandon_q        <= 1'b0;
            status_pending_q <= 1'b0;
            status_word_q    <= 32'd0;
            words_left_q     <= 10'd0;
            beats_q          <= 9'd0;
            issue_q          <= 9'd0;
            page_index_q     <= 6'd0;
            last_page_q      <= 6'd0;
            page_q           <= 8'd0;
            next_q           <= 8'd0;
            next_known_q     <= 1'b0;
            next_wait_q      <= 1'b0;
            freed_all_q      <= 1'b0;
            free_req_q       <= 1'b0;
            free_page_q      <= 8'd0;
            free_last_q      <= 1'b0;
        end else if (!core_stop) begin
            if (take) begin
                busy_q           <= 1'b1;
                abandon_q        <= 1'b0;
                status_pending_q <= 1'b1;
                status_word_q    <= {10'd0, deq_status[15], 3'd0, deq_status[14:13], 1'b0,
                                     deq_status[12:10], deq_words, 2'b00};
                words_left_q     <= deq_words;
                beats_q          <= deq_beats;
                issue_q          <= 9'd0;
                page_index_q     <= 6'd0;
                last_page_q      <= deq_last_page;
                page_q           <= deq_page;
                next_known_q     <= 1'b0;
                next_wait_q      <= 1'b0;
                freed_all_q      <= 1'b0;
            end

            if (busy_q && eb_flush && !complete)
                abandon_q <= 1'b1;

            if (emit_status)
                status_pending_q <= 1'b0;
            if (emit_word)
                words_left_q <= words_left_q - 10'd1;

            if (next_req && next_grant)
                next_wait_q <= 1'b1;
            if (next_valid) begin
                next_wait_q  <= 1'b0;
                next_known_q <= 1'b1;
                next_q       <= next_page;
            end

            if (free_done)
                free_req_q <= 1'b0;

            if (granted) begin
                issue_q <= issue_q + 9'd1;
                if (page_leave) begin
                    free_req_q  <= 1'b1;
                    free_page_q <= page_q;
                    free_last_q <= last_beat;
                    if (last_beat) begin
                        freed_all_q <= 1'b1;
                    end else begin
                        page_q       <= next_q;
                        page_index_q <= page_index_q + 6'd1;
                        next_known_q <= 1'b0;
                    end
                end
            end else if (walk_step) begin
                free_req_q  <= 1'b1;
                free_page_q <= page_q;
                free_last_q <= on_last;
                if (on_last) begin
                    freed_all_q <= 1'b1;
                end else begin
                    page_q       <= next_q;
                    page_index_q <= page_index_q + 6'd1;
                    next_known_q <= 1'b0;
                end
            end

            if (finish)
                busy_q <= 1'b0;
        end
    end

    // BEAT BUFFER UPDATE
    wire beat_store = rd_data_valid & busy_q & ~abandon_q & ~eb_flush;
    integer b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (b = 0; b < 4; b = b + 1)
                beat_q[b] <= 64'd0;
            beat_read_q  <= 2'd0;
            beat_write_q <= 2'd0;
            beat_count_q <= 3'd0;
            inflight_q   <= 3'd0;
            word_low_q   <= 1'b0;
        end else if (!core_stop) begin
            inflight_q <= inflight_q + {2'd0, granted} - {2'd0, rd_data_valid};
            if (take || abandon_q || eb_flush) begin
                beat_read_q  <= 2'd0;
                beat_write_q <= 2'd0;
                beat_count_q <= 3'd0;
                word_low_q   <= 1'b0;
            end else begin
                if (beat_store) begin
                    beat_q[beat_write_q] <= rd_data;
                    beat_write_q <= beat_write_q + 2'd1;
                end
                if (emit_word)
                    word_low_q <= ~beat_done;
                if (beat_done)
                    beat_read_q <= beat_read_q + 2'd1;
                beat_count_q <= beat_count_q + {2'd0, beat_store} - {2'd0, beat_done};
            end
        end
    end

    // ELASTIC BUFFER WRITE
    reg        eb_enable_q;
    reg [8:0]  eb_addr_q;
    reg [31:0] eb_data_q;
    reg [9:0]  wr_gray_q;
    wire [9:0] wr_ptr_next = eb_flush ? 10'd0 : wr_ptr_q + {9'd0, emit};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eb_enable_q <= 1'b0;
            eb_addr_q   <= 9'd0;
            eb_data_q   <= 32'd0;
            wr_ptr_q    <= 10'd0;
            wr_gray_q   <= 10'd0;
            rd_ptr_q    <= 10'd0;
            room_q      <= 1'b0;
        end else begin
            // Room is judged one cycle ahead with one word in hand, so it can be registered.
            room_q      <= used < 10'd511;
            rd_ptr_q    <= eb_flush ? 10'd0 : rd_binary;
            eb_enable_q <= emit & ~core_stop;
            if (emit) begin
                eb_addr_q <= wr_ptr_q[8:0];
                eb_data_q <= emit_status ? status_word_q : word;
            end
            if (!core_stop) begin
                wr_ptr_q  <= wr_ptr_next;
                wr_gray_q <= wr_ptr_next ^ {1'b0, wr_ptr_next[9:1]};
            end
        end
    end

    // FRAMES NOT YET ENDED ON THE WIRE
    // The ended count is delayed one more cycle, so that eb_flush is always seen before the
    // count falls to 0 at a transmit reset.
    reg  [3:0] eof_count_q;
    reg  [3:0] eof_seen_q;
    reg  [3:0] pending_q;
    wire [3:0] eof_new = eof_count_q - eof_seen_q;
    wire [4:0] pending_sum = {1'b0, pending_q} + {4'd0, take};
    wire       drain = eb_flush & (pending_q != 4'd0) & ~core_stop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eof_count_q <= 4'd0;
            eof_seen_q  <= 4'd0;
            pending_q   <= 4'd0;
        end else begin
            eof_count_q <= eof_count;
            eof_seen_q  <= eof_count_q;
            // Counts seen just after a core reset are older frames, so the count stops at 0.
            if (eb_flush)
                pending_q <= pending_sum[3:0] - {3'd0, drain};
            else if (pending_sum < {1'b0, eof_new})
                pending_q <= 4'd0;
            else
                pending_q <= pending_sum[3:0] - eof_new;
        end
    end

    // A frame taken from the frame buffer stays in its count until the last page is returned.
    wire in_frame_buffer = busy_q & (~freed_all_q | free_req_q);

    assign frames_pending = pending_q;
    assign eb_frames_held = (pending_q == 4'd0) ? 4'd0 : pending_q - {3'd0, in_frame_buffer};

    // SELECTION READY AND EVENTS
    reg sel_ready_q;
    reg ev_frame_q;
    reg ev_abandoned_q;
    // One word is added for a write that may be under way in this cycle.
    wire [10:0] guard_margin = {1'b0, used} + 11'd9;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel_ready_q    <= 1'b0;
            ev_frame_q     <= 1'b0;
            ev_abandoned_q <= 1'b0;
        end else begin
            sel_ready_q    <= (~busy_q | finish) & ~sel_valid & ~eb_flush & ~deq_busy & ~core_stop
                              & (guard_margin < {3'd0, guard_words});
            ev_frame_q     <= frame_written & ~core_stop;
            // A transmit reset loses every frame taken and not ended on the wire, one event per
            // cycle. A frame cut on the wire while it was still moved counts here as well.
            ev_abandoned_q <= drain | (busy_q & eb_flush & ~abandon_q & ~complete & ~core_stop & (pending_q == 4'd0));
        end
    end

    assign sel_ready        = sel_ready_q;
    assign free_req         = free_req_q & ~core_stop;
    assign free_page        = free_page_q;
    assign free_last        = free_last_q;
    assign eb_write_enable  = eb_enable_q;
    assign eb_write_addr    = eb_addr_q;
    assign eb_write_data    = eb_data_q;
    assign eb_wr_gray       = wr_gray_q;
    assign ev_tx_feed_frame = ev_frame_q;
    assign ev_tx_abandoned  = ev_abandoned_q;

    // CHECKS
    // The pointer returns to 0 only under eb_flush, while the transmit side is held in reset.
    assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || eb_flush)
                     $countones(wr_gray_q ^ $past(wr_gray_q)) <= 1);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sel_valid && busy_q));

endmodule
