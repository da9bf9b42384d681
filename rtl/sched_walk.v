// Schedule walker over the active and shadow gate tables, with the core view of the time base.
module sched_walk #(
    parameter NUM_QUEUES = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_mode,
    input  wire                     core_stop,

    // TIME BASE
    input  wire [23:0]              tick_gray,
    input  wire                     cyc_toggle,
    input  wire [23:0]              cyc_tick,

    // CONFIGURATION
    input  wire [23:0]              cycle_ticks,
    input  wire [9:0]               sched_count,
    input  wire                     sched_swap,
    input  wire                     cfg_valid,
    input  wire                     cfg_write,
    input  wire [3:0]               cfg_space,
    input  wire [11:0]              cfg_offset,
    input  wire [31:0]              cfg_wdata,
    output wire                     sched_cfg_done,
    output wire                     sched_cfg_error,
    output wire [31:0]              sched_cfg_rdata,
    output wire                     swap_pending,
    output wire                     active_table,
    output wire [23:0]              cycle_start_tick,

    // GATES
    output wire [NUM_QUEUES-1:0]    gate_open,
    output wire [NUM_QUEUES-1:0]    no_close,
    output wire [24*NUM_QUEUES-1:0] close_ticks     // signed ticks left, combinational from registers
);

    // Every comparison with the schedule uses the synchronized tick plus LEAD. A tick value
    // reaches tick_q 2 to 3 core cycles after the time_clk edge that sets it (up to one cycle
    // to the first sampling edge, then the two synchronizer flops), and now_q, the walker
    // registers and the eligibility flag add 3 more. A gate change at tick X is thus decided
    // on tick X - LEAD and reaches the flag 5 to 6 core cycles (39.2 to 47.1 ns) after that
    // tick began. With LEAD = 3 (30 ns) the flag changes 9.2 to 17.1 ns after tick X begins,
    // inside the 0 to 31.4 ns of four core cycles, and a metastable sample that resolves late
    // adds one core cycle (24.9 ns).
    localparam [23:0] LEAD = 24'd3;

    // The guard band must count the ticks left at the selection edge. That edge comes 6 core
    // cycles after the first synchronizer flop samples the tick (then tick_q, close_q, the
    // left_*_q registers, the flag and sel_valid), so up to 57.1 ns after the tick began. The
    // close compare is therefore made against tick_q plus CLOSE_LEAD = 6, which leaves at least
    // 2.9 ns more than the wire time at the selection. A metastable sample only moves a tick
    // that began inside the sampling window, so it does not lengthen this bound.
    localparam [23:0] CLOSE_LEAD = 24'd6;

    // Slot record
    localparam START_LSB   = 0;
    localparam GATES_LSB   = 24;
    localparam INDEX_LSB   = GATES_LSB + NUM_QUEUES;
    localparam LAST_BIT    = INDEX_LSB + 9;
    localparam FIRST_BIT   = LAST_BIT + 1;
    localparam FOREVER_BIT = FIRST_BIT + 1;
    localparam TABLE_BIT   = FOREVER_BIT + 1;
    localparam COUNT_LSB   = TABLE_BIT + 1;
    localparam CYCLE_LSB   = COUNT_LSB + 10;
    localparam SLOT_BITS   = CYCLE_LSB + 2;

    // Fetch record
    localparam F_BASE_LSB   = 0;
    localparam F_INDEX_LSB  = 24;
    localparam F_CROSS_BIT  = F_INDEX_LSB + 9;
    localparam F_TABLE_BIT  = F_CROSS_BIT + 1;
    localparam F_COUNT_LSB  = F_TABLE_BIT + 1;
    localparam F_CYCLE_LSB  = F_COUNT_LSB + 10;
    localparam F_PSEUDO_BIT = F_CYCLE_LSB + 2;
    localparam FETCH_BITS   = F_PSEUDO_BIT + 1;

    // STOP

    reg stopped_q;

    wire stop = core_stop || stopped_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stopped_q <= 1'b0;
        else if (core_stop)
            stopped_q <= 1'b1;
    end

    // TICK

    wire [23:0] tick_gray_sync;
    wire [23:0] tick_binary;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin : g_sync_tick_gray
            sync_cell u_sync_tick_gray (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (tick_gray[bit_index]),
                .q     (tick_gray_sync[bit_index])
            );

            assign tick_binary[bit_index] = ^tick_gray_sync[23:bit_index];
        end
    endgenerate

    reg [23:0] tick_q;
    reg [23:0] now_q;
    reg [23:0] close_q;                 // tick of the latest selection that can use the flags
    reg [2:0]  startup_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_q <= 24'd0;
            now_q <= 24'd0;
            close_q <= 24'd0;
            startup_q <= 3'd0;
        end else begin
            tick_q <= tick_binary;
            now_q <= tick_q + LEAD;
            close_q <= tick_q + CLOSE_LEAD;
            if (startup_q != 3'd5)
                startup_q <= startup_q + 3'd1;
        end
    end

    // now_q first holds a synchronized tick in the cycle with startup_q at 4.
    wire primed = (startup_q == 3'd5);
    wire startup_restart = (startup_q == 3'd4);

    // CYCLE START EVENTS

    wire cyc_toggle_sync;

    sync_cell u_sync_cyc_toggle (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cyc_toggle),
        .q     (cyc_toggle_sync)
    );

    reg        cyc_toggle_seen_q;
    reg        event_q;
    reg [23:0] event_tick_q;

    // A toggle left over from before the reset is taken as seen, not as a new cycle start.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cyc_toggle_seen_q <= 1'b0;
            event_q <= 1'b0;
            event_tick_q <= 24'd0;
        end else begin
            cyc_toggle_seen_q <= cyc_toggle_sync;
            event_q <= primed && (cyc_toggle_sync != cyc_toggle_seen_q);
            if (cyc_toggle_sync != cyc_toggle_seen_q)
                event_tick_q <= cyc_tick;
        end
    end

    // STATE

    reg                 active_q;
    reg [9:0]           active_count_q;
    reg                 pending_q;
    reg [9:0]           pending_count_q;
    reg [23:0]          cycle_start_q;

    reg [SLOT_BITS-1:0] slot_q [0:3];
    reg [3:0]           slot_valid_q;

    reg [8:0]           cursor_index_q;
    reg [23:0]          cursor_base_q;
    reg                 cursor_lazy_q;
    reg                 cursor_fresh_q;
    reg                 cursor_table_q;
    reg [9:0]           cursor_count_q;
    reg [1:0]           cursor_cycle_q;

    reg [FETCH_BITS-1:0] fetch_q [1:3];
    reg [3:1]            fetch_valid_q;

    reg [63:0]          rdata_a_q;
    reg [63:0]          rdata_b_q;

    // RESTART

    wire        restart_event = event_q && (event_tick_q != cycle_start_q);
    wire        restart = startup_restart || restart_event;
    wire [23:0] restart_base = startup_restart ? now_q : event_tick_q;

    // SWAP REQUEST

    wire [9:0] count_limited = (sched_count > 10'd512) ? 10'd512 : sched_count;
    wire       swap_accept = sched_swap && !pending_q;
    wire       pending_now = pending_q || swap_accept;

    // Slot fields
    wire [SLOT_BITS-1:0] slot0 = slot_q[0];
    wire [SLOT_BITS-1:0] slot1 = slot_q[1];
    wire [SLOT_BITS-1:0] slot2 = slot_q[2];
    wire [SLOT_BITS-1:0] slot3 = slot_q[3];

    wire [23:0] slot1_start = slot1[START_LSB +: 24];
    wire [23:0] slot2_start = slot2[START_LSB +: 24];

    // SHIFT

    wire        slot1_reached = (now_q - slot1_start) < 24'h800000;
    wire        shift = slot_valid_q[1] && slot1_reached && !restart;
    wire        shift_first = shift && slot1[FIRST_BIT];
    wire        swap_apply = shift_first && (slot1[TABLE_BIT] != active_q);

    wire [23:0]          current_base = shift_first ? slot1_start : cycle_start_q;
    wire                 current_valid = shift || slot_valid_q[0];

    // A swap request drops the entries of later cycles that were fetched from the old table,
    // keeps the entries of the current cycle and fetches on from the last of them in the same
    // cycle, so that a request four core cycles ahead of the cycle start still lands in time.
    wire [1:0] cycle0 = slot0[CYCLE_LSB +: 2];
    wire [1:0] cycle1 = slot1[CYCLE_LSB +: 2];
    wire [1:0] cycle2 = slot2[CYCLE_LSB +: 2];
    wire [1:0] cycle3 = slot3[CYCLE_LSB +: 2];

    wire keep_stay1 = slot_valid_q[1] && (cycle1 == cycle0);
    wire keep_stay2 = keep_stay1 && slot_valid_q[2] && (cycle2 == cycle0);
    wire keep_stay3 = keep_stay2 && slot_valid_q[3] && (cycle3 == cycle0);
    wire keep_shift2 = slot_valid_q[2] && (cycle2 == cycle1);
    wire keep_shift3 = keep_shift2 && slot_valid_q[3] && (cycle3 == cycle1);

    wire [SLOT_BITS-1:0] tail_stay = keep_stay3 ? slot3 : keep_stay2 ? slot2 : keep_stay1 ? slot1 : slot0;
    wire [SLOT_BITS-1:0] tail_shift = keep_shift3 ? slot3 : keep_shift2 ? slot2 : slot1;
    wire [SLOT_BITS-1:0] tail = shift ? tail_shift : tail_stay;
    wire [3:0]           kept = shift ? {1'b0, keep_shift3, keep_shift2, 1'b1}
                                      : {keep_stay3, keep_stay2, keep_stay1, slot_valid_q[0]};

    wire count_change = pending_q && !swap_apply && (count_limited != pending_count_q);
    wire crossed = (cursor_cycle_q != (shift ? cycle1 : cycle0));
    wire rewind = (swap_accept || count_change) && crossed && current_valid && !restart;

    // FETCH CURSOR

    wire [23:0] cursor_base_now = cursor_lazy_q ? cursor_base_q + cycle_ticks : cursor_base_q;
    wire        cursor_last = (cursor_count_q == 10'd0) || ({1'b0, cursor_index_q} + 10'd1 >= cursor_count_q);

    wire [8:0]  from_index = rewind ? tail[INDEX_LSB +: 9] : cursor_index_q;
    wire        from_last = rewind ? tail[LAST_BIT] : cursor_last;
    wire [23:0] from_base = rewind ? current_base : cursor_base_now;
    wire        from_fresh = rewind ? 1'b0 : cursor_fresh_q;
    wire        from_table = rewind ? tail[TABLE_BIT] : cursor_table_q;
    wire [9:0]  from_count = rewind ? tail[COUNT_LSB +: 10] : cursor_count_q;
    wire [1:0]  from_cycle = rewind ? tail[CYCLE_LSB +: 2] : cursor_cycle_q;

    wire        next_cross = from_last && !from_fresh;
    wire [8:0]  next_index = (from_fresh || from_last) ? 9'd0 : from_index + 9'd1;
    wire        next_table = next_cross ? (pending_now ? !active_q : active_q) : from_table;
    wire [9:0]  next_count = next_cross ? (pending_now ? count_limited : active_count_q) : from_count;
    wire [1:0]  next_cycle = next_cross ? from_cycle + 2'd1 : from_cycle;
    wire        next_pseudo = (next_count == 10'd0);

    wire [FETCH_BITS-1:0] next_fetch;

    assign next_fetch[F_BASE_LSB +: 24]  = from_base;
    assign next_fetch[F_INDEX_LSB +: 9]  = next_index;
    assign next_fetch[F_CROSS_BIT]       = next_cross;
    assign next_fetch[F_TABLE_BIT]       = next_table;
    assign next_fetch[F_COUNT_LSB +: 10] = next_count;
    assign next_fetch[F_CYCLE_LSB +: 2]  = next_cycle;
    assign next_fetch[F_PSEUDO_BIT]      = next_pseudo;

    // Slots, fetches in flight and the fetch about to be issued never exceed four entries.
    wire [2:0] slots_held = {2'd0, slot_valid_q[0]} + {2'd0, slot_valid_q[1]}
                          + {2'd0, slot_valid_q[2]} + {2'd0, slot_valid_q[3]};
    wire [2:0] fetches_held = {2'd0, fetch_valid_q[1]} + {2'd0, fetch_valid_q[2]}
                            + {2'd0, fetch_valid_q[3]};
    wire       room = ({1'b0, slots_held} + {1'b0, fetches_held}) < 4'd4;

    wire issue = !stop && !restart && primed && (rewind || room);
    wire issue_read = issue && !next_pseudo;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cursor_index_q <= 9'd0;
            cursor_base_q <= 24'd0;
            cursor_lazy_q <= 1'b0;
            cursor_fresh_q <= 1'b1;
            cursor_table_q <= 1'b0;
            cursor_count_q <= 10'd0;
            cursor_cycle_q <= 2'd0;
        end else if (restart) begin
            cursor_index_q <= 9'd0;
            cursor_base_q <= restart_base;
            cursor_lazy_q <= 1'b0;
            cursor_fresh_q <= 1'b1;
            cursor_table_q <= pending_q ? !active_q : active_q;
            cursor_count_q <= pending_q ? count_limited : active_count_q;
            cursor_cycle_q <= cursor_cycle_q + 2'd1;
        end else if (issue) begin
            cursor_index_q <= next_index;
            cursor_base_q <= from_base;
            cursor_lazy_q <= next_cross;
            cursor_fresh_q <= 1'b0;
            cursor_table_q <= next_table;
            cursor_count_q <= next_count;
            cursor_cycle_q <= next_cycle;
        end
    end

    // FETCH PIPELINE

    integer stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid_q <= 3'd0;
            for (stage = 1; stage <= 3; stage = stage + 1)
                fetch_q[stage] <= {FETCH_BITS{1'b0}};
        end else begin
            fetch_valid_q[1] <= issue;
            fetch_valid_q[2] <= fetch_valid_q[1] && !restart && !rewind;
            fetch_valid_q[3] <= fetch_valid_q[2] && !restart && !rewind;
            if (issue)
                fetch_q[1] <= next_fetch;
            fetch_q[2] <= fetch_q[1];
            fetch_q[3] <= fetch_q[2];
        end
    end

    // LANDING

    wire [FETCH_BITS-1:0] landing = fetch_q[3];
    wire                  land = fetch_valid_q[3] && !restart && !rewind;
    wire [23+NUM_QUEUES:0] landing_entry = landing[F_TABLE_BIT] ? rdata_b_q[23+NUM_QUEUES:0]
                                                                : rdata_a_q[23+NUM_QUEUES:0];
    wire                  landing_first = (landing[F_INDEX_LSB +: 9] == 9'd0);
    wire                  landing_pseudo = landing[F_PSEUDO_BIT];
    wire [23:0]           landing_step = landing_first ? (landing[F_CROSS_BIT] ? cycle_ticks : 24'd0)
                                                       : landing_entry[23:0];

    wire [SLOT_BITS-1:0] landing_slot;

    assign landing_slot[START_LSB +: 24]         = landing[F_BASE_LSB +: 24] + landing_step;
    assign landing_slot[GATES_LSB +: NUM_QUEUES] = landing_pseudo ? {NUM_QUEUES{1'b1}}
                                                                  : landing_entry[24 +: NUM_QUEUES];
    assign landing_slot[INDEX_LSB +: 9]          = landing[F_INDEX_LSB +: 9];
    assign landing_slot[LAST_BIT]                = landing_pseudo
                                                 || ({1'b0, landing[F_INDEX_LSB +: 9]} + 10'd1 >= landing[F_COUNT_LSB +: 10]);
    assign landing_slot[FIRST_BIT]               = landing_first;
    assign landing_slot[FOREVER_BIT]             = landing_pseudo;
    assign landing_slot[TABLE_BIT]               = landing[F_TABLE_BIT];
    assign landing_slot[COUNT_LSB +: 10]         = landing[F_COUNT_LSB +: 10];
    assign landing_slot[CYCLE_LSB +: 2]          = landing[F_CYCLE_LSB +: 2];

    // SLOTS

    // The ticks left to the starts of the next two entries are registered with the slots they
    // belong to, so that the guard band compare in each queue starts from a register. They are
    // taken against close_q, not now_q, because now_q is already stale by the selection edge.
    wire [23:0] left_stay1 = slot1_start - close_q;
    wire [23:0] left_stay2 = slot2_start - close_q;
    wire [23:0] left_stay3 = slot3[START_LSB +: 24] - close_q;
    wire [23:0] left_landing = landing[F_BASE_LSB +: 24] + landing_step - close_q;

    reg [SLOT_BITS-1:0] slot_next [0:3];
    reg [3:0]           slot_valid_next;
    reg [23:0]          left_first_next;
    reg [23:0]          left_second_next;
    reg                 landed;
    integer             slot_index;

    always @(*) begin
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1)
            slot_next[slot_index] = slot_q[slot_index];
        slot_valid_next = slot_valid_q;
        left_first_next = left_stay1;
        left_second_next = left_stay2;

        if (shift) begin
            slot_next[0] = slot_q[1];
            slot_next[1] = slot_q[2];
            slot_next[2] = slot_q[3];
            slot_valid_next = {1'b0, slot_valid_q[3:1]};
            left_first_next = left_stay2;
            left_second_next = left_stay3;
        end

        if (restart)
            slot_valid_next = 4'd0;
        else if (rewind)
            slot_valid_next = kept;

        landed = 1'b0;
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            if (land && !landed && !slot_valid_next[slot_index]) begin
                slot_next[slot_index] = landing_slot;
                slot_valid_next[slot_index] = 1'b1;
                landed = 1'b1;
                if (slot_index == 1)
                    left_first_next = left_landing;
                if (slot_index == 2)
                    left_second_next = left_landing;
            end
        end
    end

    reg [23:0] left_first_q;
    reg [23:0] left_second_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_first_q <= 24'd0;
            left_second_q <= 24'd0;
        end else begin
            left_first_q <= left_first_next;
            left_second_q <= left_second_next;
        end
    end

    // Before the first entry lands every gate reads open and nothing closes.
    localparam [SLOT_BITS-1:0] SLOT_OPEN = {{(SLOT_BITS-FOREVER_BIT-1){1'b0}}, 1'b1,
                                            {(FOREVER_BIT-GATES_LSB-NUM_QUEUES){1'b0}},
                                            {NUM_QUEUES{1'b1}}, 24'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid_q <= 4'd0;
            slot_q[0] <= SLOT_OPEN;
            for (slot_index = 1; slot_index < 4; slot_index = slot_index + 1)
                slot_q[slot_index] <= {SLOT_BITS{1'b0}};
        end else begin
            slot_valid_q <= slot_valid_next;
            for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1)
                slot_q[slot_index] <= slot_next[slot_index];
        end
    end

    // CYCLE AND TABLES

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_start_q <= 24'd0;
            active_q <= 1'b0;
            active_count_q <= 10'd0;
            pending_q <= 1'b0;
            pending_count_q <= 10'd0;
        end else begin
            if (restart) begin
                cycle_start_q <= restart_base;
                active_q <= pending_q ? !active_q : active_q;
                active_count_q <= pending_q ? count_limited : active_count_q;
            end else if (shift_first) begin
                cycle_start_q <= slot1_start;
                active_q <= slot1[TABLE_BIT];
                active_count_q <= slot1[COUNT_LSB +: 10];
            end

            if (restart || swap_apply)
                pending_q <= swap_accept;
            else if (swap_accept)
                pending_q <= 1'b1;

            if (pending_now)
                pending_count_q <= count_limited;
        end
    end

    // GATE VIEW


    genvar queue_index;
    generate
        for (queue_index = 0; queue_index < NUM_QUEUES; queue_index = queue_index + 1) begin : g_gate
            wire open_now = slot0[GATES_LSB + queue_index];
            wire open_next = slot1[GATES_LSB + queue_index];
            wire next_known = slot_valid_q[1];
            wire second_known = slot_valid_q[2];

            assign gate_open[queue_index] = slot0[FOREVER_BIT] || open_now;

            assign no_close[queue_index] = slot0[FOREVER_BIT]
                                        || (next_known && slot1[FOREVER_BIT])
                                        || (next_known && open_next && second_known && slot2[FOREVER_BIT]);

            // While the second entry is still being fetched the gate is taken to close at the
            // start of the next one, and with no next entry at all it is taken to close now, so
            // that no frame is let out on a guess.
            assign close_ticks[24*queue_index +: 24] = (next_known && open_next && second_known) ? left_second_q
                                                     : next_known ? left_first_q
                                                     : 24'd0;
        end
    endgenerate

    // CONFIGURATION REQUEST

    reg        cfg_busy_q;
    reg        cfg_op_write_q;
    reg        cfg_half_q;
    reg        cfg_table_q;
    reg [8:0]  cfg_entry_q;
    reg [2:0]  cfg_wait_q;
    reg [31:0] cfg_low_q;
    reg        done_q;
    reg        error_q;
    reg [31:0] rdata_q;

    wire cfg_here = cfg_valid && (cfg_space == 4'd3);
    wire cfg_range_ok = (cfg_offset[11:10] == 2'b00);
    wire cfg_refused = cfg_write && pending_q;
    wire cfg_low_write = cfg_write && !cfg_offset[0];

    // Configuration takes a table port only in a cycle in which the walker cannot fetch, which
    // is known from registers alone, so the walker's own decision stays off this path.
    wire cfg_grant = cfg_busy_q && !stop && !room && !swap_accept && !count_change;

    wire [63:0] cfg_entry_data = cfg_table_q ? rdata_b_q : rdata_a_q;

    reg [63:0] write_data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_busy_q <= 1'b0;
            cfg_op_write_q <= 1'b0;
            cfg_half_q <= 1'b0;
            cfg_table_q <= 1'b0;
            cfg_entry_q <= 9'd0;
            cfg_wait_q <= 3'd0;
            cfg_low_q <= 32'd0;
            write_data_q <= 64'd0;
            done_q <= 1'b0;
            error_q <= 1'b0;
            rdata_q <= 32'd0;
        end else begin
            done_q <= 1'b0;
            cfg_wait_q <= {cfg_wait_q[1:0], 1'b0};

            if (cfg_here && !cfg_busy_q && !stop) begin
                if (!cfg_range_ok || cfg_refused) begin
                    done_q <= 1'b1;
                    error_q <= 1'b1;
                    rdata_q <= 32'd0;
                end else if (cfg_low_write) begin
                    cfg_low_q <= cfg_wdata;
                    done_q <= 1'b1;
                    error_q <= 1'b0;
                    rdata_q <= 32'd0;
                end else begin
                    cfg_busy_q <= 1'b1;
                    cfg_op_write_q <= cfg_write;
                    cfg_half_q <= cfg_offset[0];
                    cfg_table_q <= !active_q;
                    cfg_entry_q <= cfg_offset[9:1];
                    if (cfg_write)
                        write_data_q <= {cfg_wdata, cfg_low_q};
                end
            end

            if (cfg_grant) begin
                if (cfg_op_write_q) begin
                    cfg_busy_q <= 1'b0;
                    done_q <= 1'b1;
                    error_q <= 1'b0;
                    rdata_q <= 32'd0;
                end else begin
                    cfg_busy_q <= 1'b0;
                    cfg_wait_q <= 3'b001;
                end
            end

            if (cfg_wait_q[2] && !stop) begin
                done_q <= 1'b1;
                error_q <= 1'b0;
                rdata_q <= cfg_half_q ? cfg_entry_data[63:32] : cfg_entry_data[31:0];
            end

            if (stop)
                done_q <= 1'b0;
        end
    end

    // TABLE PORTS

    reg        enable_a_q;
    reg        enable_b_q;
    reg        write_a_q;
    reg        write_b_q;
    reg [8:0]  addr_a_q;
    reg [8:0]  addr_b_q;

    wire       walker_a = issue_read && !next_table;
    wire       walker_b = issue_read && next_table;

    // One of the two at most, from the grant rule above.
    wire       cfg_a = cfg_grant && !cfg_table_q;
    wire       cfg_b = cfg_grant && cfg_table_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_a_q <= 1'b0;
            enable_b_q <= 1'b0;
            write_a_q <= 1'b0;
            write_b_q <= 1'b0;
            addr_a_q <= 9'd0;
            addr_b_q <= 9'd0;
        end else begin
            enable_a_q <= !stop && (walker_a || cfg_a);
            enable_b_q <= !stop && (walker_b || cfg_b);
            write_a_q <= cfg_a && cfg_op_write_q;
            write_b_q <= cfg_b && cfg_op_write_q;
            if (walker_a)
                addr_a_q <= next_index;
            else if (cfg_a)
                addr_a_q <= cfg_entry_q;
            if (walker_b)
                addr_b_q <= next_index;
            else if (cfg_b)
                addr_b_q <= cfg_entry_q;
        end
    end

    wire [63:0] table_a_rdata;
    wire [63:0] table_b_rdata;

    sram_1p_512x64 SCHED_A (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (enable_a_q),
        .write     (write_a_q),
        .addr      (addr_a_q),
        .wdata     (write_data_q),
        .rdata     (table_a_rdata)
    );

    sram_1p_512x64 SCHED_B (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (enable_b_q),
        .write     (write_b_q),
        .addr      (addr_b_q),
        .wdata     (write_data_q),
        .rdata     (table_b_rdata)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata_a_q <= 64'd0;
            rdata_b_q <= 64'd0;
        end else begin
            rdata_a_q <= table_a_rdata;
            rdata_b_q <= table_b_rdata;
        end
    end

    // OUTPUTS

    assign sched_cfg_done = done_q;
    assign sched_cfg_error = error_q;
    assign sched_cfg_rdata = rdata_q;
    assign swap_pending = pending_q;
    assign active_table = active_q;
    assign cycle_start_tick = cycle_start_q;

    // CHECKS

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(issue_read && cfg_grant));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (enable_a_q && write_a_q) |-> active_q);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (enable_b_q && write_b_q) |-> !active_q);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (slot_valid_q == 4'b0000) || (slot_valid_q == 4'b0001) || (slot_valid_q == 4'b0011)
        || (slot_valid_q == 4'b0111) || (slot_valid_q == 4'b1111));

endmodule
