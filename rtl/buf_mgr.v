// Shared frame buffer with its page free list, descriptor RAM and output queue lists.
module buf_mgr #(
    parameter NUM_QUEUES = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_mode,
    input  wire                     core_stop,

    // WRITE SIDE
    input  wire                     wr_valid,
    output wire                     wr_ready,
    input  wire                     wr_sof,
    input  wire                     wr_eof,
    input  wire                     wr_abort,
    input  wire                     wr_half,
    input  wire [8:0]               wr_index,
    input  wire [4:0]               wr_qid,
    input  wire [63:0]              wr_data,
    output wire                     bm_page_free,

    // QUEUES
    output wire [NUM_QUEUES-1:0]    q_nonempty,
    output wire [12*NUM_QUEUES-1:0] q_head_length,
    input  wire                     sel_valid,
    input  wire [4:0]               sel_qid,
    output wire [7:0]               deq_page,
    output wire [15:0]              deq_status,
    output wire                     deq_busy,

    // TRANSMIT SIDE
    input  wire                     rd_req,
    input  wire [7:0]               rd_page,
    input  wire [2:0]               rd_beat,
    output wire                     rd_grant,
    output wire                     rd_data_valid,
    output wire [63:0]              rd_data,
    input  wire                     next_req,
    input  wire [7:0]               next_addr,
    output wire                     next_grant,
    output wire                     next_valid,
    output wire [7:0]               next_page,
    input  wire                     free_req,
    input  wire [7:0]               free_page,
    input  wire                     free_last,
    output wire                     free_grant,

    // STATUS
    output wire [8:0]               bm_frames_held
);

    // Descriptor word of a page: [7:0] next page of its frame (or next free page).
    // The first page of a queued frame also holds the link to the next frame of
    // its queue in [31:24] and that frame's status in [23:8].
    // Frame status: [9:0] LENGTH in words, [12:10] SOF code, [14:13] EOF code, [15] sync.

    localparam [1:0] KIND_FETCH = 2'd0;
    localparam [1:0] KIND_NEXT  = 2'd1;
    localparam [1:0] KIND_POP   = 2'd2;

    // INIT SWEEP
    reg       init_q;
    reg [7:0] init_page_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_q      <= 1'b1;
            init_page_q <= 8'd0;
        end else if (init_q && !core_stop) begin
            init_page_q <= init_page_q + 8'd1;
            if (init_page_q == 8'd255)
                init_q <= 1'b0;
        end
    end

    // SPARE PAGES
    reg [7:0] spare_q [0:3];
    reg [1:0] spare_read_q;
    reg [1:0] spare_write_q;
    reg [2:0] spare_count_q;
    wire [7:0] spare_head  = spare_q[spare_read_q];
    wire       spare_empty = spare_count_q == 3'd0;

    // FREE LIST
    reg [7:0] free_head_q;
    reg [7:0] free_tail_q;
    reg [8:0] free_count_q;
    reg       pop_wait_q;               // next free page being read

    // DESCRIPTOR READ PIPELINE
    reg        desc_read1_q;
    reg        desc_read2_q;
    reg        desc_return_q;
    reg [1:0]  desc_kind1_q;
    reg [1:0]  desc_kind2_q;
    reg [1:0]  desc_kind3_q;
    reg [31:0] desc_rdata_q;
    wire [31:0] desc_rdata;

    wire pop_return  = desc_return_q & (desc_kind3_q == KIND_POP);
    wire [7:0] head_now = pop_return ? desc_rdata_q[7:0] : free_head_q;

    // WRITE SIDE STATE
    reg        open_q;
    reg [2:0]  sof_code_q;
    reg [1:0]  eof_code_q;
    reg        sync_q;
    reg [4:0]  qid_q;
    reg [7:0]  first_page_q;
    reg [7:0]  second_page_q;
    reg [7:0]  page_q;
    reg [5:0]  pages_q;

    reg        enq_q;                   // frame complete, queued in this cycle
    reg [4:0]  enq_qid_q;
    reg [7:0]  enq_page_q;
    reg [7:0]  enq_second_q;
    reg [15:0] enq_status_q;

    wire data_beat   = ~wr_sof & ~wr_abort;
    wire needs_page  = data_beat & (wr_index[2:0] == 3'd0);
    wire chain_write = needs_page & (wr_index[8:3] != 6'd0);
    wire has_pages   = pages_q != 6'd0;
    wire splice      = wr_abort & has_pages;
    wire needs_write = chain_write | (splice & (free_count_q != 9'd0));

    assign wr_ready = ~init_q & ~core_stop & ~(needs_page & spare_empty) & ~(needs_write & enq_q);

    wire accept       = wr_valid & wr_ready;
    wire accept_data  = accept & data_beat;
    wire accept_page  = accept & needs_page;
    wire accept_chain = accept & chain_write;
    wire accept_splice = accept & splice;
    wire [7:0] page_now = needs_page ? spare_head : page_q;
    wire [9:0] length_words = {wr_index, 1'b1} + {9'd0, ~wr_half};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_q        <= 1'b0;
            sof_code_q    <= 3'd0;
            eof_code_q    <= 2'd0;
            sync_q        <= 1'b0;
            qid_q         <= 5'd0;
            first_page_q  <= 8'd0;
            second_page_q <= 8'd0;
            page_q        <= 8'd0;
            pages_q       <= 6'd0;
            enq_q         <= 1'b0;
            enq_qid_q     <= 5'd0;
            enq_page_q    <= 8'd0;
            enq_second_q  <= 8'd0;
            enq_status_q  <= 16'd0;
        end else begin
            enq_q <= 1'b0;
            if (accept && wr_sof) begin
                open_q     <= 1'b1;
                sof_code_q <= wr_data[14:12];
                eof_code_q <= wr_data[17:16];
                sync_q     <= wr_data[21];
                qid_q      <= wr_qid;
                pages_q    <= 6'd0;
            end
            if (accept && wr_abort) begin
                open_q  <= 1'b0;
                pages_q <= 6'd0;
            end
            if (accept_page) begin
                page_q  <= spare_head;
                pages_q <= pages_q + 6'd1;
                if (wr_index[8:3] == 6'd0)
                    first_page_q <= spare_head;
                if (wr_index[8:3] == 6'd1)
                    second_page_q <= spare_head;
            end
            if (accept_data && wr_eof) begin
                open_q       <= 1'b0;
                enq_q        <= 1'b1;
                enq_qid_q    <= qid_q;
                enq_page_q   <= wr_index[8:3] == 6'd0 ? page_now : first_page_q;
                enq_second_q <= accept_page && wr_index[8:3] == 6'd1 ? spare_head : second_page_q;
                enq_status_q <= {sync_q, eof_code_q, sof_code_q, length_words};
            end
            if (core_stop)
                enq_q <= 1'b0;
        end
    end

    // QUEUE LISTS
    reg [7:0]  head_page_q   [0:NUM_QUEUES-1];
    reg [15:0] head_status_q [0:NUM_QUEUES-1];
    reg [7:0]  tail_page_q   [0:NUM_QUEUES-1];
    reg [7:0]  tail_second_q [0:NUM_QUEUES-1];
    reg [8:0]  frames_q      [0:NUM_QUEUES-1];
    reg [NUM_QUEUES-1:0] nonempty_q;

    reg        fetch_req_q;             // head of a queue to be reread after a dequeue
    reg [4:0]  fetch_qid_q;
    reg [7:0]  fetch_page_q;
    reg        fetch_busy_q;
    reg [1:0]  fetch_settle_q;

    wire dequeue = sel_valid & ~core_stop;
    // Queue lookups are written as loops so that any NUM_QUEUES fits the 5-bit qid.
    reg [8:0]  sel_frames;
    reg [7:0]  sel_page;
    reg [15:0] sel_status;
    reg [8:0]  enq_frames;
    reg [7:0]  enq_tail;
    reg [7:0]  enq_tail_second;
    integer    n;

    always @* begin
        sel_frames      = 9'd0;
        sel_page        = 8'd0;
        sel_status      = 16'd0;
        enq_frames      = 9'd0;
        enq_tail        = 8'd0;
        enq_tail_second = 8'd0;
        for (n = 0; n < NUM_QUEUES; n = n + 1) begin
            if (sel_qid == n[4:0]) begin
                sel_frames = frames_q[n];
                sel_page   = head_page_q[n];
                sel_status = head_status_q[n];
            end
            if (enq_qid_q == n[4:0]) begin
                enq_frames      = frames_q[n];
                enq_tail        = tail_page_q[n];
                enq_tail_second = tail_second_q[n];
            end
        end
    end
    wire same_queue = dequeue & (sel_qid == enq_qid_q);

    // A frame that meets the dequeue of the last frame of its queue becomes the head directly.
    wire enq_to_empty = enq_frames == 9'd0 || (same_queue && enq_frames == 9'd1);
    wire link_write   = enq_q & ~enq_to_empty;
    wire start_fetch  = dequeue & (sel_frames > 9'd1);
    wire fetch_return = desc_return_q & (desc_kind3_q == KIND_FETCH);

    integer q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (q = 0; q < NUM_QUEUES; q = q + 1) begin
                head_page_q[q]   <= 8'd0;
                head_status_q[q] <= 16'd0;
                tail_page_q[q]   <= 8'd0;
                tail_second_q[q] <= 8'd0;
                frames_q[q]      <= 9'd0;
            end
            nonempty_q <= {NUM_QUEUES{1'b0}};
        end else begin
            for (q = 0; q < NUM_QUEUES; q = q + 1) begin
                if (fetch_return && fetch_qid_q == q[4:0]) begin
                    head_page_q[q]   <= desc_rdata_q[31:24];
                    head_status_q[q] <= desc_rdata_q[23:8];
                end

                if (enq_q && enq_qid_q == q[4:0]) begin
                    tail_page_q[q]   <= enq_page_q;
                    tail_second_q[q] <= enq_second_q;
                    if (enq_to_empty) begin
                        head_page_q[q]   <= enq_page_q;
                        head_status_q[q] <= enq_status_q;
                    end
                end

                if (dequeue && sel_qid == q[4:0]) begin
                    if (enq_q && enq_qid_q == q[4:0]) begin
                        frames_q[q] <= frames_q[q];
                    end else begin
                        frames_q[q]   <= frames_q[q] - 9'd1;
                        nonempty_q[q] <= frames_q[q] != 9'd1;
                    end
                end else if (enq_q && enq_qid_q == q[4:0]) begin
                    frames_q[q]   <= frames_q[q] + 9'd1;
                    nonempty_q[q] <= 1'b1;
                end
            end
        end
    end

    // DESCRIPTOR PORT ARBITRATION
    // Write side and enqueue writes go first, then freed pages, then the reads,
    // so every read sees all writes issued before it.
    wire side_write = accept_chain | (accept_splice & (free_count_q != 9'd0)) | link_write;
    wire push       = free_req & ~core_stop & ~init_q & ~accept_splice & (free_count_q == 9'd0 | ~side_write);
    wire push_write = push & (free_count_q != 9'd0);
    wire read_slot  = ~init_q & ~core_stop & ~side_write & ~push_write;
    wire fetch_read = fetch_req_q & read_slot;
    wire next_read  = next_req & read_slot & ~fetch_req_q;
    wire pop_ready  = ~init_q & ~core_stop & (~pop_wait_q | pop_return) & (spare_count_q != 3'd4)
                      & ~accept_splice & ~push;
    wire pop_read   = pop_ready & (free_count_q > 9'd1) & read_slot & ~fetch_req_q & ~next_req;
    wire pop_direct = pop_ready & (free_count_q == 9'd1);
    wire spare_push = pop_read | pop_direct;

    wire [2:0] spare_count_next = spare_count_q + {2'd0, spare_push} - {2'd0, accept_page};
    reg  [8:0] free_count_next;

    always @* begin
        if (accept_splice)
            free_count_next = free_count_q + {3'd0, pages_q};
        else if (push)
            free_count_next = free_count_q + 9'd1;
        else if (pop_read)
            free_count_next = free_count_q - 9'd1;
        else if (pop_direct)
            free_count_next = 9'd0;
        else
            free_count_next = free_count_q;
    end

    reg        desc_enable_q;
    reg        desc_write_q;
    reg [7:0]  desc_addr_q;
    reg [31:0] desc_wdata_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_enable_q <= 1'b0;
            desc_write_q  <= 1'b0;
            desc_addr_q   <= 8'd0;
            desc_wdata_q  <= 32'd0;
            desc_read1_q  <= 1'b0;
            desc_kind1_q  <= KIND_FETCH;
        end else begin
            desc_enable_q <= 1'b0;
            desc_write_q  <= 1'b0;
            desc_read1_q  <= 1'b0;
            if (core_stop) begin
                desc_enable_q <= 1'b0;
            end else if (init_q) begin
                desc_enable_q <= 1'b1;
                desc_write_q  <= 1'b1;
                desc_addr_q   <= init_page_q;
                desc_wdata_q  <= {24'd0, init_page_q + 8'd1};
            end else if (accept_chain) begin
                desc_enable_q <= 1'b1;
                desc_write_q  <= 1'b1;
                desc_addr_q   <= page_q;
                desc_wdata_q  <= {24'd0, spare_head};
            end else if (accept_splice && free_count_q != 9'd0) begin
                desc_enable_q <= 1'b1;
                desc_write_q  <= 1'b1;
                desc_addr_q   <= free_tail_q;
                desc_wdata_q  <= {24'd0, first_page_q};
            end else if (link_write) begin
                desc_enable_q <= 1'b1;
                desc_write_q  <= 1'b1;
                desc_addr_q   <= enq_tail;
                desc_wdata_q  <= {enq_page_q, enq_status_q, enq_tail_second};
            end else if (push_write) begin
                desc_enable_q <= 1'b1;
                desc_write_q  <= 1'b1;
                desc_addr_q   <= free_tail_q;
                desc_wdata_q  <= {24'd0, free_page};
            end else if (fetch_read) begin
                desc_enable_q <= 1'b1;
                desc_addr_q   <= fetch_page_q;
                desc_read1_q  <= 1'b1;
                desc_kind1_q  <= KIND_FETCH;
            end else if (next_read) begin
                desc_enable_q <= 1'b1;
                desc_addr_q   <= next_addr;
                desc_read1_q  <= 1'b1;
                desc_kind1_q  <= KIND_NEXT;
            end else if (pop_read) begin
                desc_enable_q <= 1'b1;
                desc_addr_q   <= head_now;
                desc_read1_q  <= 1'b1;
                desc_kind1_q  <= KIND_POP;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_read2_q  <= 1'b0;
            desc_kind2_q  <= KIND_FETCH;
            desc_return_q <= 1'b0;
            desc_kind3_q  <= KIND_FETCH;
            desc_rdata_q  <= 32'd0;
        end else begin
            desc_read2_q  <= desc_read1_q & ~core_stop;
            desc_kind2_q  <= desc_kind1_q;
            desc_return_q <= desc_read2_q & ~core_stop;
            desc_kind3_q  <= desc_kind2_q;
            desc_rdata_q  <= desc_rdata;
        end
    end

    // FREE LIST AND SPARE UPDATE
    integer s;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_head_q   <= 8'd0;
            free_tail_q   <= 8'd255;
            free_count_q  <= 9'd256;
            pop_wait_q    <= 1'b0;
            spare_read_q  <= 2'd0;
            spare_write_q <= 2'd0;
            spare_count_q <= 3'd0;
            for (s = 0; s < 4; s = s + 1)
                spare_q[s] <= 8'd0;
        end else begin
            free_head_q <= head_now;
            if (pop_return)
                pop_wait_q <= 1'b0;

            if (accept_splice) begin
                if (free_count_q == 9'd0)
                    free_head_q <= first_page_q;
                free_tail_q  <= page_q;
            end else if (push) begin
                if (free_count_q == 9'd0)
                    free_head_q <= free_page;
                free_tail_q  <= free_page;
            end else if (pop_read) begin
                pop_wait_q <= 1'b1;
            end
            free_count_q <= free_count_next;

            if (spare_push) begin
                spare_q[spare_write_q] <= head_now;
                spare_write_q <= spare_write_q + 2'd1;
            end
            if (accept_page)
                spare_read_q <= spare_read_q + 2'd1;
            spare_count_q <= spare_count_next;
        end
    end

    // HEAD REFETCH
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_req_q    <= 1'b0;
            fetch_qid_q    <= 5'd0;
            fetch_page_q   <= 8'd0;
            fetch_busy_q   <= 1'b0;
            fetch_settle_q <= 2'd0;
        end else begin
            if (start_fetch) begin
                fetch_req_q    <= 1'b1;
                fetch_qid_q    <= sel_qid;
                fetch_page_q   <= sel_page;
                fetch_busy_q   <= 1'b1;
                fetch_settle_q <= 2'd0;
            end else if (fetch_read) begin
                fetch_req_q <= 1'b0;
            end

            // Selection waits two more cycles so that the eligibility flags see the new head.
            if (fetch_return) begin
                fetch_settle_q <= 2'd3;
            end else if (fetch_settle_q != 2'd0) begin
                fetch_settle_q <= fetch_settle_q - 2'd1;
                if (fetch_settle_q == 2'd1)
                    fetch_busy_q <= 1'b0;
            end
        end
    end

    // FRAME BUFFER BANKS
    reg [3:0]  bank_enable_q;
    reg [3:0]  bank_write_q;
    reg [8:0]  bank_addr_q [0:3];
    reg [63:0] bank_wdata_q;
    reg [63:0] bank_rdata_q [0:3];
    reg        read1_q;
    reg        read2_q;
    reg        read_return_q;
    reg [1:0]  read_bank1_q;
    reg [1:0]  read_bank2_q;
    reg [1:0]  read_bank3_q;
    wire [63:0] bank_rdata [0:3];

    assign rd_grant = rd_req & ~core_stop & ~init_q & ~(accept_data & (wr_index[1:0] == rd_beat[1:0]));

    integer b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable_q <= 4'd0;
            bank_write_q  <= 4'd0;
            bank_wdata_q  <= 64'd0;
            for (b = 0; b < 4; b = b + 1)
                bank_addr_q[b] <= 9'd0;
            read1_q       <= 1'b0;
            read_bank1_q  <= 2'd0;
        end else begin
            bank_enable_q <= 4'd0;
            bank_write_q  <= 4'd0;
            read1_q       <= 1'b0;
            if (!core_stop) begin
                for (b = 0; b < 4; b = b + 1) begin
                    if (accept_data && wr_index[1:0] == b[1:0]) begin
                        bank_enable_q[b] <= 1'b1;
                        bank_write_q[b]  <= 1'b1;
                        bank_addr_q[b]   <= {page_now, wr_index[2]};
                    end else if (rd_grant && rd_beat[1:0] == b[1:0]) begin
                        bank_enable_q[b] <= 1'b1;
                        bank_addr_q[b]   <= {rd_page, rd_beat[2]};
                    end
                end
                if (accept_data)
                    bank_wdata_q <= wr_data;
                read1_q      <= rd_grant;
                read_bank1_q <= rd_beat[1:0];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read2_q       <= 1'b0;
            read_bank2_q  <= 2'd0;
            read_return_q <= 1'b0;
            read_bank3_q  <= 2'd0;
            for (b = 0; b < 4; b = b + 1)
                bank_rdata_q[b] <= 64'd0;
        end else begin
            read2_q       <= read1_q & ~core_stop;
            read_bank2_q  <= read_bank1_q;
            read_return_q <= read2_q & ~core_stop;
            read_bank3_q  <= read_bank2_q;
            // Captured in every cycle: the macro access takes most of the period, so no
            // enable or select may sit in front of these registers.
            for (b = 0; b < 4; b = b + 1)
                bank_rdata_q[b] <= bank_rdata[b];
        end
    end

    // MEMORIES
    sram_1p_512x64 FB0 (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (bank_enable_q[0]),
        .write     (bank_write_q[0]),
        .addr      (bank_addr_q[0]),
        .wdata     (bank_wdata_q),
        .rdata     (bank_rdata[0])
    );

    sram_1p_512x64 FB1 (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (bank_enable_q[1]),
        .write     (bank_write_q[1]),
        .addr      (bank_addr_q[1]),
        .wdata     (bank_wdata_q),
        .rdata     (bank_rdata[1])
    );

    sram_1p_512x64 FB2 (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (bank_enable_q[2]),
        .write     (bank_write_q[2]),
        .addr      (bank_addr_q[2]),
        .wdata     (bank_wdata_q),
        .rdata     (bank_rdata[2])
    );

    sram_1p_512x64 FB3 (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (bank_enable_q[3]),
        .write     (bank_write_q[3]),
        .addr      (bank_addr_q[3]),
        .wdata     (bank_wdata_q),
        .rdata     (bank_rdata[3])
    );

    sram_1p_256x32 DESC (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (desc_enable_q),
        .write     (desc_write_q),
        .addr      (desc_addr_q),
        .wdata     (desc_wdata_q),
        .rdata     (desc_rdata)
    );

    // FRAMES HELD
    reg [8:0] frames_held_q;
    reg       page_free_q;

    wire held_up      = accept & wr_sof;
    wire held_dropped = accept & wr_abort & open_q;
    wire held_sent    = push & free_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_held_q <= 9'd0;
            page_free_q   <= 1'b0;
        end else begin
            frames_held_q <= frames_held_q + {8'd0, held_up} - {8'd0, held_dropped} - {8'd0, held_sent};
            page_free_q   <= ~init_q & ((spare_count_next != 3'd0) | (free_count_next != 9'd0));
        end
    end

    // OUTPUTS
    genvar g;
    generate
        for (g = 0; g < NUM_QUEUES; g = g + 1) begin : g_queue
            assign q_head_length[12*g +: 12] = {head_status_q[g][9:0], 2'b00};
        end
    endgenerate

    assign q_nonempty     = nonempty_q;
    assign deq_page       = sel_page;
    assign deq_status     = sel_status;
    assign deq_busy       = fetch_busy_q;
    assign rd_data_valid  = read_return_q;
    assign rd_data        = bank_rdata_q[read_bank3_q];
    assign next_grant     = next_read;
    assign next_valid     = desc_return_q & (desc_kind3_q == KIND_NEXT);
    assign next_page      = desc_rdata_q[7:0];
    assign free_grant     = push;
    assign bm_page_free   = page_free_q;
    assign bm_frames_held = frames_held_q;

    // CHECKS
    // Pages of complete frames, queued or being read. Only the page check below reads it.
    reg [8:0] stored_pages_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stored_pages_q <= 9'd0;
        else if (accept_data && wr_eof)
            stored_pages_q <= stored_pages_q + {3'd0, pages_q} + {8'd0, accept_page} - {8'd0, push};
        else
            stored_pages_q <= stored_pages_q - {8'd0, push};
    end

    wire [5:0] open_pages = open_q ? pages_q : 6'd0;

    // Every page is on the free list, a spare, the open frame or a complete frame.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     {1'b0, free_count_q} + {7'd0, spare_count_q} + {4'd0, open_pages} + {1'b0, stored_pages_q}
                     == 10'd256);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sel_valid && fetch_busy_q));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sel_valid && sel_frames == 9'd0));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(accept && wr_sof && open_q));

endmodule
