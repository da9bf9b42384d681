// Crossbar input stage with the beat buffer, frame steering and the discard rules.
module fabric_in #(
    parameter NUM_QUEUES = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_stop,

    // CROSSBAR
    input  wire        fab_ready,
    input  wire [63:0] fab_in_data,
    input  wire [7:0]  fab_in_be,
    input  wire        fab_in_sof,
    input  wire        fab_in_eof,
    input  wire [4:0]  fab_in_qid,
    input  wire        fab_in_valid,
    output wire        fab_in_credit,

    // CONFIGURATION UNIT
    input  wire [23:0] full_timeout,
    output wire        cfg_in_valid,
    input  wire        cfg_in_ready,
    output wire [63:0] cfg_in_data,
    output wire        cfg_in_sof,
    output wire        cfg_in_eof,

    // FRAME BUFFER
    input  wire        bm_page_free,
    output wire        wr_valid,
    input  wire        wr_ready,
    output wire        wr_sof,
    output wire        wr_eof,
    output wire        wr_abort,
    output wire        wr_half,
    output wire [8:0]  wr_index,
    output wire [4:0]  wr_qid,
    output wire [63:0] wr_data,

    // EVENTS
    output wire        ev_fab_in_frame,
    output wire        ev_fab_in_cut,
    output wire        ev_fab_in_discard,
    output wire [4:0]  fab_frames_held
);

    localparam DEPTH = 32;
    localparam [8:0] MAX_BEATS = 9'd267;
    localparam [5:0] QUEUE_LIMIT = NUM_QUEUES[5:0];

    localparam [1:0] MODE_NONE   = 2'd0;
    localparam [1:0] MODE_DATA   = 2'd1;
    localparam [1:0] MODE_CONFIG = 2'd2;
    localparam [1:0] MODE_DROP   = 2'd3;

    // INPUT REGISTERS
    reg        in_valid_q;
    reg [63:0] in_data_q;
    reg        in_sof_q;
    reg        in_eof_q;
    reg        in_half_q;               // lower word of the last beat empty
    reg [4:0]  in_qid_q;
    reg        in_bad_q;                // qid out of range

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
            in_data_q  <= 64'd0;
            in_sof_q   <= 1'b0;
            in_eof_q   <= 1'b0;
            in_half_q  <= 1'b0;
            in_qid_q   <= 5'd0;
            in_bad_q   <= 1'b0;
        end else begin
            // A beat is taken in every cycle with fab_ready high, the first cycle of a stop included,
            // because the crossbar counts it as sent.
            in_valid_q <= fab_in_valid & fab_ready;
            if (fab_in_valid) begin
                in_data_q <= fab_in_data;
                in_sof_q  <= fab_in_sof;
                in_eof_q  <= fab_in_eof;
                in_half_q <= fab_in_be == 8'hF0;
                in_qid_q  <= fab_in_qid;
                in_bad_q  <= {1'b0, fab_in_qid} >= QUEUE_LIMIT;
            end
        end
    end

    // BEAT BUFFER
    reg [72:0] entry_q [0:DEPTH-1];
    reg [5:0]  write_ptr_q;             // with a wrap bit
    reg [5:0]  read_ptr_q;
    reg        pop;
    integer    i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < DEPTH; i = i + 1)
                entry_q[i] <= 73'd0;
        end else if (in_valid_q) begin
            entry_q[write_ptr_q[4:0]] <= {in_bad_q, in_qid_q, in_half_q, in_eof_q, in_sof_q, in_data_q};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr_q <= 6'd0;
            read_ptr_q  <= 6'd0;
        end else begin
            if (in_valid_q)
                write_ptr_q <= write_ptr_q + 6'd1;
            if (pop)
                read_ptr_q <= read_ptr_q + 6'd1;
        end
    end

    // STEERING DECISION
    // The frame kind is written against the SOF entry once beat 2 (TYPE) or an
    // early end is in the buffer, so the read side only looks at its own entry.
    reg [1:0]       stage_q;            // 1: beat 1 next, 2: beat 2 next
    reg [4:0]       sof_entry_q;
    reg [DEPTH-1:0] known_q;
    reg [DEPTH-1:0] config_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_q     <= 2'd0;
            sof_entry_q <= 5'd0;
            known_q     <= {DEPTH{1'b0}};
            config_q    <= {DEPTH{1'b0}};
        end else if (in_valid_q) begin
            if (in_sof_q) begin
                if (stage_q != 2'd0) begin
                    known_q[sof_entry_q]  <= 1'b1;
                    config_q[sof_entry_q] <= 1'b0;
                end
                known_q[write_ptr_q[4:0]]  <= in_eof_q;
                config_q[write_ptr_q[4:0]] <= 1'b0;
                sof_entry_q <= write_ptr_q[4:0];
                stage_q     <= in_eof_q ? 2'd0 : 2'd1;
            end else if (stage_q == 2'd1) begin
                if (in_eof_q) begin
                    known_q[sof_entry_q]  <= 1'b1;
                    config_q[sof_entry_q] <= 1'b0;
                    stage_q <= 2'd0;
                end else begin
                    stage_q <= 2'd2;
                end
            end else if (stage_q == 2'd2) begin
                known_q[sof_entry_q]  <= 1'b1;
                config_q[sof_entry_q] <= in_data_q[63:56] == 8'hFE;
                stage_q <= 2'd0;
            end
        end
    end

    // HEAD OF BUFFER
    wire [72:0] head        = entry_q[read_ptr_q[4:0]];
    wire [63:0] head_data   = head[63:0];
    wire        head_sof    = head[64];
    wire        head_eof    = head[65];
    wire        head_half   = head[66];
    wire [4:0]  head_qid    = head[71:67];
    wire        head_valid  = write_ptr_q != read_ptr_q;
    wire        head_known  = known_q[read_ptr_q[4:0]];
    wire        head_config = config_q[read_ptr_q[4:0]];
    wire        qid_bad     = head[72];

    // OUTPUT REGISTERS
    reg        wr_valid_q;
    reg        wr_sof_q;
    reg        wr_eof_q;
    reg        wr_abort_q;
    reg        wr_half_q;
    reg [8:0]  wr_index_q;
    reg [4:0]  wr_qid_q;
    reg [63:0] wr_data_q;
    reg        cfg_valid_q;
    reg [63:0] cfg_data_q;
    reg        cfg_sof_q;
    reg        cfg_eof_q;

    // FRAME STATE
    reg [1:0]  mode_q;
    reg [8:0]  beat_index_q;            // data beats of the open frame
    reg        full_q;                  // full timeout reached, discarding data frames
    reg [23:0] full_count_q;

    wire out_free = ~wr_valid_q | wr_ready;
    wire cfg_free = ~cfg_valid_q | cfg_in_ready;

    // A data beat that fills a page its frame already holds is taken even with no page free.
    // Otherwise a frame that takes the last free page stalls inside it until the full timeout.
    wire page_held = (mode_q == MODE_DATA) & ~head_sof & (beat_index_q[2:0] != 3'd0);
    wire allow     = bm_page_free | full_q | page_held;

    reg       load_wr;
    reg       load_sof;
    reg       load_eof;
    reg       load_abort;
    reg       load_cfg;
    reg [1:0] mode_next;
    reg       event_frame;
    reg       event_cut;
    reg       event_discard;

    always @* begin
        pop           = 1'b0;
        load_wr       = 1'b0;
        load_sof      = 1'b0;
        load_eof      = 1'b0;
        load_abort    = 1'b0;
        load_cfg      = 1'b0;
        mode_next     = mode_q;
        event_frame   = 1'b0;
        event_cut     = 1'b0;
        event_discard = 1'b0;

        if (core_stop) begin
            mode_next = mode_q;
        end else if (full_q && mode_q == MODE_DATA) begin
            // Timeout inside a data frame: its pages are returned and the rest dropped.
            if (out_free) begin
                load_wr       = 1'b1;
                load_abort    = 1'b1;
                event_discard = 1'b1;
                mode_next     = MODE_DROP;
            end
        end else if (head_valid && head_sof && (mode_q == MODE_DATA || mode_q == MODE_CONFIG)) begin
            // Cut the open frame first, the new SOF is taken in a later cycle.
            if (mode_q == MODE_CONFIG) begin
                event_cut = 1'b1;
                mode_next = MODE_NONE;
            end else if (out_free) begin
                load_wr    = 1'b1;
                load_abort = 1'b1;
                event_cut  = 1'b1;
                mode_next  = MODE_NONE;
            end
        end else if (head_valid && allow) begin
            if (head_sof) begin
                if (!head_known) begin
                    mode_next = mode_q;
                end else if (head_eof) begin
                    pop           = 1'b1;
                    event_discard = 1'b1;
                    mode_next     = MODE_NONE;
                end else if (head_config) begin
                    if (cfg_free) begin
                        pop       = 1'b1;
                        load_cfg  = 1'b1;
                        mode_next = MODE_CONFIG;
                    end
                end else if (qid_bad || (full_q && !bm_page_free)) begin
                    pop           = 1'b1;
                    event_discard = 1'b1;
                    mode_next     = MODE_DROP;
                end else if (out_free) begin
                    pop       = 1'b1;
                    load_wr   = 1'b1;
                    load_sof  = 1'b1;
                    mode_next = MODE_DATA;
                end
            end else begin
                case (mode_q)
                    MODE_DATA: begin
                        if (out_free) begin
                            pop     = 1'b1;
                            load_wr = 1'b1;
                            if (beat_index_q == MAX_BEATS) begin
                                load_abort    = 1'b1;
                                event_discard = 1'b1;
                                mode_next     = head_eof ? MODE_NONE : MODE_DROP;
                            end else begin
                                load_eof    = head_eof;
                                event_frame = head_eof;
                                mode_next   = head_eof ? MODE_NONE : MODE_DATA;
                            end
                        end
                    end
                    MODE_CONFIG: begin
                        if (cfg_free) begin
                            pop       = 1'b1;
                            load_cfg  = 1'b1;
                            mode_next = head_eof ? MODE_NONE : MODE_CONFIG;
                        end
                    end
                    MODE_DROP: begin
                        pop       = 1'b1;
                        mode_next = head_eof ? MODE_NONE : MODE_DROP;
                    end
                    default: begin
                        pop = 1'b1;
                    end
                endcase
            end
        end
    end

    wire leave_full = pop & head_sof & bm_page_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_q       <= MODE_NONE;
            beat_index_q <= 9'd0;
            full_q       <= 1'b0;
            full_count_q <= 24'd0;
        end else begin
            mode_q <= mode_next;
            if (load_sof)
                beat_index_q <= 9'd0;
            else if (load_wr && !load_abort)
                beat_index_q <= beat_index_q + 9'd1;

            if (full_q || bm_page_free)
                full_count_q <= 24'd0;
            else if (full_count_q != 24'hFFFFFF)
                full_count_q <= full_count_q + 24'd1;

            if (full_q)
                full_q <= ~leave_full;
            else
                full_q <= ~bm_page_free & (full_count_q >= full_timeout);
        end
    end

    // FRAME BUFFER ITEM
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid_q <= 1'b0;
            wr_sof_q   <= 1'b0;
            wr_eof_q   <= 1'b0;
            wr_abort_q <= 1'b0;
            wr_half_q  <= 1'b0;
            wr_index_q <= 9'd0;
            wr_qid_q   <= 5'd0;
            wr_data_q  <= 64'd0;
        end else if (core_stop) begin
            wr_valid_q <= 1'b0;
        end else begin
            // The payload follows the free slot rather than the decision, to keep
            // the steering logic off the enables of the wide registers.
            if (out_free) begin
                wr_half_q  <= head_half;
                wr_index_q <= beat_index_q;
                wr_qid_q   <= head_qid;
                wr_data_q  <= head_data;
            end
            if (load_wr) begin
                wr_valid_q <= 1'b1;
                wr_sof_q   <= load_sof;
                wr_eof_q   <= load_eof;
                wr_abort_q <= load_abort;
            end else if (wr_ready) begin
                wr_valid_q <= 1'b0;
            end
        end
    end

    // CONFIGURATION BEATS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid_q <= 1'b0;
            cfg_data_q  <= 64'd0;
            cfg_sof_q   <= 1'b0;
            cfg_eof_q   <= 1'b0;
        end else if (core_stop) begin
            cfg_valid_q <= 1'b0;
        end else begin
            if (cfg_free) begin
                cfg_data_q <= head_data;
                cfg_sof_q  <= head_sof;
                cfg_eof_q  <= head_eof;
            end
            if (load_cfg)
                cfg_valid_q <= 1'b1;
            else if (cfg_in_ready)
                cfg_valid_q <= 1'b0;
        end
    end

    // FRAMES HELD
    // A frame counts from the entry of its EOF beat until its SOF is taken by the frame buffer,
    // the configuration unit or a discard. A cut frame never brings its EOF, so the cut adds one.
    // A frame whose SOF went ahead of its EOF shows as -1 against the one in the frame buffer.
    reg  [5:0] frames_held_q;
    wire       sof_resolved = (pop & head_sof & ~load_sof) | (wr_valid_q & wr_ready & wr_sof_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frames_held_q <= 6'd0;
        else
            frames_held_q <= frames_held_q + {5'd0, in_valid_q & in_eof_q} + {5'd0, event_cut}
                                           - {5'd0, sof_resolved};
    end

    // The input register is counted too, for an EOF taken in the first cycle of a stop.
    wire [5:0] frames_held_now = frames_held_q + {5'd0, in_valid_q & in_eof_q};

    assign fab_frames_held = frames_held_now[5] ? 5'd0 : frames_held_now[4:0];

    // CREDITS AND EVENTS
    reg credit_q;
    reg ev_frame_q;
    reg ev_cut_q;
    reg ev_discard_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_q     <= 1'b0;
            ev_frame_q   <= 1'b0;
            ev_cut_q     <= 1'b0;
            ev_discard_q <= 1'b0;
        end else begin
            credit_q     <= pop;
            ev_frame_q   <= event_frame;
            ev_cut_q     <= event_cut;
            ev_discard_q <= event_discard;
        end
    end

    assign fab_in_credit     = credit_q;
    assign cfg_in_valid      = cfg_valid_q;
    assign cfg_in_data       = cfg_data_q;
    assign cfg_in_sof        = cfg_sof_q;
    assign cfg_in_eof        = cfg_eof_q;
    assign wr_valid          = wr_valid_q;
    assign wr_sof            = wr_sof_q;
    assign wr_eof            = wr_eof_q;
    assign wr_abort          = wr_abort_q;
    assign wr_half           = wr_half_q;
    assign wr_index          = wr_index_q;
    assign wr_qid            = wr_qid_q;
    assign wr_data           = wr_data_q;
    assign ev_fab_in_frame   = ev_frame_q;
    assign ev_fab_in_cut     = ev_cut_q;
    assign ev_fab_in_discard = ev_discard_q;

    // CHECKS
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(in_valid_q && write_ptr_q == {~read_ptr_q[5], read_ptr_q[4:0]}));

endmodule
