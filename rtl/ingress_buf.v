// Ingress frame ring between the receive clock and the core clock.
module ingress_buf (
    input  wire         rx_clk,
    input  wire         rx_rst_n,
    input  wire         rx_keep_rst_n,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         test_mode,

    // RECEIVED FRAMES (RX)
    input  wire         frame_sof,
    input  wire         frame_word_valid,
    input  wire [31:0]  frame_word,
    input  wire         frame_end,
    input  wire         frame_good,
    input  wire [63:0]  frame_status,
    output wire         ing_stored,
    output wire         ing_overflow,
    output wire         ing_lost,

    // RECEIVE CONTROL (RX)
    input  wire         rx_stop,
    output wire         rx_stop_ack,
    input  wire         rx_link_hold,
    output wire         rx_room_ok,
    output wire [3:0]   rrdy_send_gray,

    // POLICER (CORE)
    input  wire         core_stop,
    output wire         pol_req_valid,
    output wire [8:0]   pol_req_vl,
    output wire [9:0]   pol_req_words,
    output wire [23:0]  pol_req_tick,
    input  wire         pol_req_slot,
    input  wire         pol_dec_valid,
    input  wire         pol_dec_pass,
    input  wire [4:0]   pol_dec_qid,

    // LINES TO FABRIC OUTPUT (CORE)
    output wire         line_valid,
    output wire [127:0] line_data,
    output wire         line_first,
    output wire         line_last,
    output wire [1:0]   line_tail,                  // words in the last line, 0 for four
    output wire [4:0]   line_qid,
    input  wire         line_pop,
    output wire [8:0]   ing_frames_held
);

    localparam [9:0] RING_LINES = 10'd512;
    localparam [9:0] ROOM_LINES = 10'd402;          // three frames of 134 lines
    localparam [9:0] FRAME_LINES = 10'd134;
    localparam [2:0] LINE_SLOTS = 3'd4;

    function [9:0] gray_to_binary;
        input [9:0] gray;
        integer i;
        begin
            for (i = 0; i < 10; i = i + 1)
                gray_to_binary[i] = ^(gray >> i);
        end
    endfunction

    // RING MACROS

    reg  [3:0]   write_enable_q;
    reg  [8:0]   write_addr_q;
    reg  [31:0]  write_data_even_q;                 // macros 0 and 2
    reg  [31:0]  write_data_odd_q;                  // macros 1 and 3
    reg          read_enable_q;
    reg  [8:0]   read_addr_q;
    wire [127:0] read_data;

    sram_2p_512x32 ING0 (
        .test_mode    (test_mode),
        .write_clk    (rx_clk),
        .write_enable (write_enable_q[0]),
        .write_addr   (write_addr_q),
        .write_data   (write_data_even_q),
        .read_clk     (core_clk),
        .read_enable  (read_enable_q),
        .read_addr    (read_addr_q),
        .read_data    (read_data[127:96])
    );

    sram_2p_512x32 ING1 (
        .test_mode    (test_mode),
        .write_clk    (rx_clk),
        .write_enable (write_enable_q[1]),
        .write_addr   (write_addr_q),
        .write_data   (write_data_odd_q),
        .read_clk     (core_clk),
        .read_enable  (read_enable_q),
        .read_addr    (read_addr_q),
        .read_data    (read_data[95:64])
    );

    sram_2p_512x32 ING2 (
        .test_mode    (test_mode),
        .write_clk    (rx_clk),
        .write_enable (write_enable_q[2]),
        .write_addr   (write_addr_q),
        .write_data   (write_data_even_q),
        .read_clk     (core_clk),
        .read_enable  (read_enable_q),
        .read_addr    (read_addr_q),
        .read_data    (read_data[63:32])
    );

    sram_2p_512x32 ING3 (
        .test_mode    (test_mode),
        .write_clk    (rx_clk),
        .write_enable (write_enable_q[3]),
        .write_addr   (write_addr_q),
        .write_data   (write_data_odd_q),
        .read_clk     (core_clk),
        .read_enable  (read_enable_q),
        .read_addr    (read_addr_q),
        .read_data    (read_data[31:0])
    );

    // RX SIDE

    // FREED LINES FROM CORE

    reg  [9:0] freed_gray_q;
    wire [9:0] freed_sync;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_freed
            sync_cell u_sync_freed (
                .clk   (rx_clk),
                .rst_n (rx_keep_rst_n),
                .d     (freed_gray_q[bit_index]),
                .q     (freed_sync[bit_index])
            );
        end
    endgenerate

    // RUN STATE

    reg running_q;
    reg stop_ack_q;

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            running_q <= 1'b0;
            stop_ack_q <= 1'b0;
        end else begin
            running_q <= 1'b1;
            stop_ack_q <= rx_stop;
        end
    end

    wire active = running_q && !rx_stop;

    assign rx_stop_ack = stop_ack_q;

    // FRAME WRITER

    reg        writing_q;
    reg [9:0]  offset_q;                            // next word of the frame, from 2
    reg        overflow_q;
    reg        commit_pending_q;
    reg [7:0]  commit_lines_q;
    reg        stored_q;
    reg        overflow_event_q;
    reg        end_delay_q;
    reg        end_event_q;
    reg [9:0]  commit_line_q;
    reg [9:0]  free_lines_q;

    wire [9:0] frame_words = frame_status[11:2];
    wire [7:0] frame_lines = frame_words[9:2] + ((frame_words[1:0] == 2'd3) ? 8'd2 : 8'd1);
    wire       commit_start = active && frame_end && writing_q && frame_good && !overflow_q;
    wire [8:0] word_line = commit_line_q[8:0] + {1'b0, offset_q[9:2]};
    wire       word_room = ({2'd0, offset_q[9:2]} < free_lines_q);
    wire       word_write = active && writing_q && frame_word_valid && !overflow_q && !frame_end;

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            writing_q <= 1'b0;
            offset_q <= 10'd2;
            overflow_q <= 1'b0;
            commit_pending_q <= 1'b0;
            commit_lines_q <= 8'd0;
            stored_q <= 1'b0;
            overflow_event_q <= 1'b0;
            end_delay_q <= 1'b0;
            end_event_q <= 1'b0;
            write_enable_q <= 4'd0;
            write_addr_q <= 9'd0;
            write_data_even_q <= 32'd0;
            write_data_odd_q <= 32'd0;
        end else begin
            write_enable_q <= 4'd0;
            commit_pending_q <= commit_start;
            stored_q <= commit_pending_q;
            overflow_event_q <= active && frame_end && writing_q && frame_good && overflow_q;

            // One R_RDY is owed per received frame, counted once the commit shows in the free space.
            end_delay_q <= active && frame_end && writing_q;
            end_event_q <= end_delay_q;

            if (commit_start) begin
                write_enable_q <= 4'b0011;
                write_addr_q <= commit_line_q[8:0];
                write_data_even_q <= frame_status[63:32];
                write_data_odd_q <= frame_status[31:0];
                commit_lines_q <= frame_lines;
            end

            if (word_write) begin
                if (word_room) begin
                    write_enable_q <= 4'b0001 << offset_q[1:0];
                    write_addr_q <= word_line;
                    write_data_even_q <= frame_word;
                    write_data_odd_q <= frame_word;
                    offset_q <= offset_q + 10'd1;
                end else begin
                    overflow_q <= 1'b1;
                end
            end

            if (frame_end || !active)
                writing_q <= 1'b0;
            if (frame_sof && active) begin
                writing_q <= 1'b1;
                offset_q <= 10'd2;
                overflow_q <= 1'b0;
            end
        end
    end

    assign ing_stored = stored_q;
    assign ing_overflow = overflow_event_q;

    // COMMITTED STATE

    reg        open_q;                              // frame started and not yet committed or dropped
    reg        lost_q;
    reg [9:0]  commit_count_q;
    reg [9:0]  commit_gray_q;
    reg [9:0]  freed_q;
    reg        room_ok_q;

    wire [9:0] commit_count_next = commit_count_q + 10'd1;

    always @(posedge rx_clk or negedge rx_keep_rst_n) begin
        if (!rx_keep_rst_n) begin
            open_q <= 1'b0;
            lost_q <= 1'b0;
            commit_line_q <= 10'd0;
            commit_count_q <= 10'd0;
            commit_gray_q <= 10'd0;
            freed_q <= 10'd0;
            free_lines_q <= RING_LINES;
            room_ok_q <= 1'b1;
        end else begin
            lost_q <= 1'b0;
            freed_q <= gray_to_binary(freed_sync);
            free_lines_q <= RING_LINES - (commit_line_q - freed_q);
            room_ok_q <= (free_lines_q >= ROOM_LINES);

            if (commit_pending_q) begin
                commit_line_q <= commit_line_q + {2'd0, commit_lines_q};
                commit_count_q <= commit_count_next;
                commit_gray_q <= commit_count_next ^ (commit_count_next >> 1);
            end

            // A frame cut by a stop or by a reset of the working half is counted once here.
            if (!active && open_q && !commit_pending_q) begin
                open_q <= 1'b0;
                lost_q <= 1'b1;
            end else if (frame_sof) begin
                open_q <= 1'b1;
            end else if (commit_pending_q || (active && frame_end && !frame_good)) begin
                open_q <= 1'b0;
            end else if (active && frame_end && overflow_q) begin
                open_q <= 1'b0;
            end
        end
    end

    // The check samples the reset as a plain signal, which lint reports as a mixed reset.
    // verilator lint_off SYNCASYNCNET
    assert property (@(posedge rx_clk) disable iff (rx_keep_rst_n !== 1'b1)
                     $countones(commit_gray_q ^ $past(commit_gray_q)) <= 1);
    // verilator lint_on SYNCASYNCNET

    assign ing_lost = lost_q;
    assign rx_room_ok = room_ok_q;

    // R_RDY RELEASE

    reg [2:0] owed_q;
    reg [3:0] rrdy_count_q;
    reg [3:0] rrdy_gray_q;
    reg [9:0] owed_need;

    always @(*) begin
        case (owed_q)
            3'd1:    owed_need = 3 * FRAME_LINES;
            3'd2:    owed_need = 2 * FRAME_LINES;
            3'd3:    owed_need = FRAME_LINES;
            default: owed_need = 10'd0;
        endcase
    end

    wire       release_rrdy = (owed_q != 3'd0) && !rx_link_hold && (free_lines_q >= owed_need);
    wire [3:0] rrdy_count_next = rrdy_count_q + 4'd1;

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            owed_q <= 3'd0;
            rrdy_count_q <= 4'd0;
            rrdy_gray_q <= 4'd0;
        end else begin
            if (rx_link_hold)
                owed_q <= 3'd0;
            else if (end_event_q && !release_rrdy && (owed_q != 3'd7))
                owed_q <= owed_q + 3'd1;
            else if (release_rrdy && !end_event_q)
                owed_q <= owed_q - 3'd1;

            if (release_rrdy) begin
                rrdy_count_q <= rrdy_count_next;
                rrdy_gray_q <= rrdy_count_next ^ (rrdy_count_next >> 1);
            end
        end
    end

    // The check samples the reset as a plain signal, which lint reports as a mixed reset.
    // verilator lint_off SYNCASYNCNET
    assert property (@(posedge rx_clk) disable iff (rx_rst_n !== 1'b1)
                     $countones(rrdy_gray_q ^ $past(rrdy_gray_q)) <= 1);
    // verilator lint_on SYNCASYNCNET

    assign rrdy_send_gray = rrdy_gray_q;

    // CORE SIDE

    // COMMITTED FRAMES FROM RX

    wire [9:0] commit_sync;

    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_commit
            sync_cell u_sync_commit (
                .clk   (core_clk),
                .rst_n (core_rst_n),
                .d     (commit_gray_q[bit_index]),
                .q     (commit_sync[bit_index])
            );
        end
    endgenerate

    reg [9:0] committed_q;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            committed_q <= 10'd0;
        else
            committed_q <= gray_to_binary(commit_sync);
    end

    // READ PIPELINE

    reg         issue_valid_q;
    reg         issue_head_q;
    reg         issue_first_q;
    reg         issue_last_q;
    reg [1:0]   issue_tail_q;
    reg [4:0]   issue_qid_q;
    reg         memory_valid_q;
    reg         memory_head_q;
    reg         memory_first_q;
    reg         memory_last_q;
    reg [1:0]   memory_tail_q;
    reg [4:0]   memory_qid_q;
    reg         capture_valid_q;
    reg         capture_head_q;
    reg         capture_first_q;
    reg         capture_last_q;
    reg [1:0]   capture_tail_q;
    reg [4:0]   capture_qid_q;
    reg [127:0] capture_data_q;

    // The capture register loads the macro outputs in every cycle, because the macros hold
    // their read data until the next read and the tags say when it is new.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            capture_data_q <= 128'd0;
        else
            capture_data_q <= read_data;
    end

    // HEAD READ AND LOOKUP QUEUE

    reg        head_busy_q;
    reg [9:0]  head_line_q;
    reg [9:0]  head_count_q;
    reg [7:0]  queue_lines_q [0:3];
    reg [1:0]  queue_tail_q [0:3];
    reg        queue_decided_q [0:3];
    reg        queue_pass_q [0:3];
    reg [4:0]  queue_qid_q [0:3];
    reg [1:0]  queue_write_q;
    reg [1:0]  queue_read_q;
    reg [1:0]  queue_decide_q;
    reg [2:0]  queue_count_q;
    reg        req_valid_q;
    reg [8:0]  req_vl_q;
    reg [9:0]  req_words_q;
    reg [23:0] req_tick_q;

    // BODY READ AND LINE FIFO

    reg         body_active_q;
    reg [9:0]   body_line_q;
    reg [7:0]   body_left_q;
    reg         body_first_q;
    reg [1:0]   body_tail_q;
    reg [4:0]   body_qid_q;
    reg [9:0]   done_count_q;
    reg [2:0]   reserved_q;                         // lines queued or in flight
    reg [127:0] fifo_data_q [0:3];
    reg         fifo_first_q [0:3];
    reg         fifo_last_q [0:3];
    reg [1:0]   fifo_tail_q [0:3];
    reg [4:0]   fifo_qid_q [0:3];
    reg [1:0]   fifo_write_q;
    reg [1:0]   fifo_read_q;
    reg [2:0]   fifo_count_q;
    reg [9:0]   freed_line_q;
    reg [8:0]   held_q;

    wire [9:0]  capture_words = capture_data_q[75:66];       // status LENGTH / 4
    wire [8:0]  capture_vl = capture_data_q[120:112];
    wire [23:0] capture_tick = capture_data_q[111:88];
    wire [7:0]  capture_lines = capture_words[9:2] + ((capture_words[1:0] == 2'd3) ? 8'd2 : 8'd1);
    wire        head_done = capture_valid_q && capture_head_q;
    wire        line_done = capture_valid_q && !capture_head_q;
    wire        queue_head_ready = (queue_count_q != 3'd0) && queue_decided_q[queue_read_q];
    // Head reads go first in their slot, so the lookups keep ahead of the frame bodies.
    wire        head_issue = !core_stop && pol_req_slot && !head_busy_q &&
                             (committed_q != head_count_q) && (queue_count_q != 3'd4);
    wire        body_issue = !core_stop && !head_issue && body_active_q && (reserved_q < LINE_SLOTS);
    wire        body_start = !core_stop && !body_active_q && queue_head_ready;
    wire        pop = line_pop && (fifo_count_q != 3'd0);
    wire [9:0]  freed_line_next = freed_line_q + 10'd1;
    integer     entry;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_enable_q <= 1'b0;
            read_addr_q <= 9'd0;
            issue_valid_q <= 1'b0;
            issue_head_q <= 1'b0;
            issue_first_q <= 1'b0;
            issue_last_q <= 1'b0;
            issue_tail_q <= 2'd0;
            issue_qid_q <= 5'd0;
            memory_valid_q <= 1'b0;
            memory_head_q <= 1'b0;
            memory_first_q <= 1'b0;
            memory_last_q <= 1'b0;
            memory_tail_q <= 2'd0;
            memory_qid_q <= 5'd0;
            capture_valid_q <= 1'b0;
            capture_head_q <= 1'b0;
            capture_first_q <= 1'b0;
            capture_last_q <= 1'b0;
            capture_tail_q <= 2'd0;
            capture_qid_q <= 5'd0;
            head_busy_q <= 1'b0;
            head_line_q <= 10'd0;
            head_count_q <= 10'd0;
            for (entry = 0; entry < 4; entry = entry + 1) begin
                queue_lines_q[entry] <= 8'd0;
                queue_tail_q[entry] <= 2'd0;
                queue_decided_q[entry] <= 1'b0;
                queue_pass_q[entry] <= 1'b0;
                queue_qid_q[entry] <= 5'd0;
            end
            queue_write_q <= 2'd0;
            queue_read_q <= 2'd0;
            queue_decide_q <= 2'd0;
            queue_count_q <= 3'd0;
            req_valid_q <= 1'b0;
            req_vl_q <= 9'd0;
            req_words_q <= 10'd0;
            req_tick_q <= 24'd0;
            body_active_q <= 1'b0;
            body_line_q <= 10'd0;
            body_left_q <= 8'd0;
            body_first_q <= 1'b0;
            body_tail_q <= 2'd0;
            body_qid_q <= 5'd0;
            done_count_q <= 10'd0;
            reserved_q <= 3'd0;
            for (entry = 0; entry < 4; entry = entry + 1) begin
                fifo_data_q[entry] <= 128'd0;
                fifo_first_q[entry] <= 1'b0;
                fifo_last_q[entry] <= 1'b0;
                fifo_tail_q[entry] <= 2'd0;
                fifo_qid_q[entry] <= 5'd0;
            end
            fifo_write_q <= 2'd0;
            fifo_read_q <= 2'd0;
            fifo_count_q <= 3'd0;
            freed_line_q <= 10'd0;
            freed_gray_q <= 10'd0;
            held_q <= 9'd0;
        end else begin

            // ISSUE STAGE
            read_enable_q <= body_issue || head_issue;
            issue_valid_q <= body_issue || head_issue;
            issue_head_q <= head_issue;
            if (head_issue) begin
                read_addr_q <= head_line_q[8:0];
            end else if (body_issue) begin
                read_addr_q <= body_line_q[8:0];
                issue_first_q <= body_first_q;
                issue_last_q <= (body_left_q == 8'd1);
                issue_tail_q <= body_tail_q;
                issue_qid_q <= body_qid_q;
            end

            memory_valid_q <= issue_valid_q;
            memory_head_q <= issue_head_q;
            memory_first_q <= issue_first_q;
            memory_last_q <= issue_last_q;
            memory_tail_q <= issue_tail_q;
            memory_qid_q <= issue_qid_q;
            capture_valid_q <= memory_valid_q;
            capture_head_q <= memory_head_q;
            capture_first_q <= memory_first_q;
            capture_last_q <= memory_last_q;
            capture_tail_q <= memory_tail_q;
            capture_qid_q <= memory_qid_q;

            // HEAD LOOKUP
            if (head_issue)
                head_busy_q <= 1'b1;
            req_valid_q <= head_done;
            if (head_done) begin
                head_busy_q <= 1'b0;
                head_line_q <= head_line_q + {2'd0, capture_lines};
                head_count_q <= head_count_q + 10'd1;
                req_vl_q <= capture_vl;
                req_words_q <= capture_words;
                req_tick_q <= capture_tick;
                queue_lines_q[queue_write_q] <= capture_lines;
                queue_tail_q[queue_write_q] <= capture_words[1:0] + 2'd2;
                queue_decided_q[queue_write_q] <= 1'b0;
                queue_write_q <= queue_write_q + 2'd1;
            end

            if (pol_dec_valid) begin
                queue_decided_q[queue_decide_q] <= 1'b1;
                queue_pass_q[queue_decide_q] <= pol_dec_pass;
                queue_qid_q[queue_decide_q] <= pol_dec_qid;
                queue_decide_q <= queue_decide_q + 2'd1;
            end

            if (head_done && !body_start)
                queue_count_q <= queue_count_q + 3'd1;
            else if (body_start && !head_done)
                queue_count_q <= queue_count_q - 3'd1;

            // BODY SEQUENCE
            if (body_start) begin
                queue_read_q <= queue_read_q + 2'd1;
                if (queue_pass_q[queue_read_q]) begin
                    body_active_q <= 1'b1;
                    body_left_q <= queue_lines_q[queue_read_q];
                    body_first_q <= 1'b1;
                    body_tail_q <= queue_tail_q[queue_read_q];
                    body_qid_q <= queue_qid_q[queue_read_q];
                end else begin
                    body_line_q <= body_line_q + {2'd0, queue_lines_q[queue_read_q]};
                end
            end

            if (body_issue) begin
                body_line_q <= body_line_q + 10'd1;
                body_left_q <= body_left_q - 8'd1;
                body_first_q <= 1'b0;
                if (body_left_q == 8'd1)
                    body_active_q <= 1'b0;
            end

            // LINE FIFO
            if (body_issue && !pop)
                reserved_q <= reserved_q + 3'd1;
            else if (pop && !body_issue)
                reserved_q <= reserved_q - 3'd1;

            if (line_done) begin
                fifo_data_q[fifo_write_q] <= capture_data_q;
                fifo_first_q[fifo_write_q] <= capture_first_q;
                fifo_last_q[fifo_write_q] <= capture_last_q;
                fifo_tail_q[fifo_write_q] <= capture_tail_q;
                fifo_qid_q[fifo_write_q] <= capture_qid_q;
                fifo_write_q <= fifo_write_q + 2'd1;
            end
            if (pop)
                fifo_read_q <= fifo_read_q + 2'd1;
            if (line_done && !pop)
                fifo_count_q <= fifo_count_q + 3'd1;
            else if (pop && !line_done)
                fifo_count_q <= fifo_count_q - 3'd1;

            // FRAMES LEFT THE CORE
            // A passed frame is held until fabric_out pops its last line, so a core stop also
            // counts the frames in the read pipeline and the line FIFO.
            done_count_q <= done_count_q + {9'd0, body_start && !queue_pass_q[queue_read_q]}
                                         + {9'd0, pop && line_last};

            // FREED LINES
            if (freed_line_q != body_line_q) begin
                freed_line_q <= freed_line_next;
                freed_gray_q <= freed_line_next ^ (freed_line_next >> 1);
            end

            held_q <= committed_q[8:0] - done_count_q[8:0];
        end
    end

    // The check samples the reset as a plain signal, which lint reports as a mixed reset.
    // verilator lint_off SYNCASYNCNET
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
                     $countones(freed_gray_q ^ $past(freed_gray_q)) <= 1);
    // verilator lint_on SYNCASYNCNET

    assign pol_req_valid = req_valid_q;
    assign pol_req_vl = req_vl_q;
    assign pol_req_words = req_words_q;
    assign pol_req_tick = req_tick_q;

    assign line_valid = (fifo_count_q != 3'd0);
    assign line_data = fifo_data_q[fifo_read_q];
    assign line_first = fifo_first_q[fifo_read_q];
    assign line_last = fifo_last_q[fifo_read_q];
    assign line_tail = fifo_tail_q[fifo_read_q];
    assign line_qid = fifo_qid_q[fifo_read_q];
    assign ing_frames_held = held_q;

    // A stop ends every write to the ring in the next cycle, before the rx reset can arrive.
    assert property (@(posedge rx_clk) disable iff (rx_rst_n !== 1'b1) rx_stop |=> (write_enable_q == 4'd0));

endmodule
