// Configuration unit: executes configuration frames from the fabric and holds the control registers.
module cfg_unit #(
    parameter NUM_QUEUES = 16
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    core_stop,

    // CONFIGURATION FRAMES
    input  wire                    cfg_in_valid,
    output wire                    cfg_in_ready,
    input  wire [63:0]             cfg_in_data,
    input  wire                    cfg_in_sof,
    input  wire                    cfg_in_eof,

    // ANSWER FRAMES
    output wire                    rsp_valid,
    input  wire                    rsp_ready,
    output wire [63:0]             rsp_data,
    output wire [7:0]              rsp_be,
    output wire                    rsp_sof,
    output wire                    rsp_eof,
    output wire [4:0]              cfg_qid,

    // SETTINGS
    output wire [3:0]              bb_credit_init,
    output wire [23:0]             cycle_ticks,
    output wire [9:0]              sched_count,
    output wire                    sched_swap,
    output wire [7:0]              guard_words,
    output wire [23:0]             full_timeout,
    output wire [17*NUM_QUEUES-1:0] idle_slope,
    output wire                    cfg_link_reset,

    // STATUS
    input  wire                    link_up,
    input  wire                    active_table,
    input  wire                    swap_pending,
    input  wire                    rx_in_reset,
    input  wire                    tx_in_reset,

    // EVENTS
    input  wire                    ev_fab_in_frame,
    input  wire                    ev_fab_in_cut,
    input  wire                    ev_fab_in_discard,
    input  wire                    ev_fab_out_frame,
    input  wire                    ev_pol_pass,
    input  wire                    ev_pol_drop,
    input  wire                    ev_tx_feed_frame,
    input  wire                    ev_tx_abandoned,

    // CORE STOP
    input  wire [8:0]              bm_frames_held,
    input  wire [8:0]              ing_frames_held,
    input  wire [3:0]              eb_frames_held,
    input  wire [4:0]              fab_frames_held,
    output wire                    core_stop_ack,
    output wire [15:0]             core_lost_count,

    // CORE CONFIGURATION BUS
    output wire                    cfg_valid,
    output wire                    cfg_write,
    output wire [3:0]              cfg_space,
    output wire [11:0]             cfg_offset,
    output wire [31:0]             cfg_wdata,
    input  wire                    pol_cfg_done,
    input  wire                    pol_cfg_error,
    input  wire [31:0]             pol_cfg_rdata,
    input  wire                    sched_cfg_done,
    input  wire                    sched_cfg_error,
    input  wire [31:0]             sched_cfg_rdata,

    // RX BRIDGE
    output wire                    cfg_rx_req,
    output wire [3:0]              cfg_rx_addr,
    input  wire                    cfg_rx_ack,
    input  wire [31:0]             cfg_rx_rdata,

    // TX BRIDGE
    output wire                    cfg_tx_req,
    output wire [3:0]              cfg_tx_addr,
    input  wire                    cfg_tx_ack,
    input  wire [31:0]             cfg_tx_rdata,

    // TIME BRIDGE
    output wire                    cfg_time_req,
    output wire [3:0]              cfg_time_addr,
    output wire                    cfg_time_write,
    output wire [31:0]             cfg_time_wdata,
    input  wire                    cfg_time_ack,
    input  wire [31:0]             cfg_time_rdata
);

    // FRAME STATES
    localparam [3:0] S_PREFIX       = 4'd0;
    localparam [3:0] S_HEADER1      = 4'd1;
    localparam [3:0] S_HEADER2      = 4'd2;
    localparam [3:0] S_DRAIN        = 4'd3;
    localparam [3:0] S_SEND_PREFIX  = 4'd4;
    localparam [3:0] S_SEND_HEADER1 = 4'd5;
    localparam [3:0] S_SEND_HEADER2 = 4'd6;
    localparam [3:0] S_HEADER3      = 4'd7;
    localparam [3:0] S_SEND_HEADER3 = 4'd8;
    localparam [3:0] S_COMMAND      = 4'd9;
    localparam [3:0] S_EXECUTE      = 4'd10;
    localparam [3:0] S_WAIT_BUS     = 4'd11;
    localparam [3:0] S_BRIDGE       = 4'd12;
    localparam [3:0] S_ANSWER       = 4'd13;

    // COMMAND ROUTES
    localparam [1:0] ROUTE_LOCAL  = 2'd0;
    localparam [1:0] ROUTE_BUS    = 2'd1;
    localparam [1:0] ROUTE_BRIDGE = 2'd2;

    localparam [31:0] BLOCK_ID = 32'h46430001;
    localparam [7:0]  TYPE_CONFIG = 8'hFE;
    localparam        NUM_EVENTS = 9;
    localparam [11:0] SLOPE_FIRST = 12'h010;
    localparam [11:0] SLOPE_END = SLOPE_FIRST + NUM_QUEUES[11:0];
    localparam [11:0] COUNTER_FIRST = 12'h040;
    localparam [11:0] COUNTER_END = COUNTER_FIRST + NUM_EVENTS[11:0];

    // BRIDGE ACK SYNCHRONIZERS
    wire rx_ack_sync;
    wire tx_ack_sync;
    wire time_ack_sync;

    sync_cell u_sync_cfg_rx_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_rx_ack),
        .q     (rx_ack_sync)
    );

    sync_cell u_sync_cfg_tx_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_tx_ack),
        .q     (tx_ack_sync)
    );

    sync_cell u_sync_cfg_time_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_time_ack),
        .q     (time_ack_sync)
    );

    // CORE STOP
    reg        stop_seen_q;
    reg [2:0]  stop_wait_q;
    reg        stop_ack_q;
    reg [15:0] lost_count_q;

    // The ack waits 8 cycles, so that a frame that ends whole on the wire as the stop begins has
    // left the count before it is taken.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_seen_q <= 1'b0;
            stop_wait_q <= 3'd0;
            stop_ack_q <= 1'b0;
            lost_count_q <= 16'd0;
        end else begin
            if (core_stop)
                stop_seen_q <= 1'b1;

            if (stop_seen_q && stop_wait_q != 3'd7)
                stop_wait_q <= stop_wait_q + 3'd1;

            if (stop_wait_q == 3'd7)
                stop_ack_q <= 1'b1;

            if (stop_seen_q && !stop_ack_q)
                lost_count_q <= {6'd0, {1'b0, bm_frames_held} + {1'b0, ing_frames_held}
                                       + {6'd0, eb_frames_held} + {5'd0, fab_frames_held}};
        end
    end

    wire halt = core_stop | stop_seen_q;

    // FRAME REGISTERS
    reg [3:0]  state_q;
    reg        ready_q;
    reg [11:0] length_q;
    reg [23:0] tick_q;
    reg [63:0] header1_q;
    reg [63:0] header2_q;
    reg        command_write_q;
    reg [15:0] command_address_q;
    reg [31:0] command_wdata_q;
    reg        last_q;
    reg        cut_q;
    reg        issued_q;
    reg        rsp_valid_q;
    reg [63:0] rsp_data_q;
    reg        rsp_sof_q;
    reg        rsp_eof_q;

    wire take = cfg_in_valid & ready_q;
    wire send = rsp_valid_q & rsp_ready;

    // COMMAND FIELDS
    wire        command_write = command_write_q;
    wire [3:0]  command_space = command_address_q[15:12];
    wire [11:0] command_offset = command_address_q[11:0];
    wire [31:0] command_wdata = command_wdata_q;

    // SETTING REGISTERS
    reg [3:0]              bb_credit_q;
    reg [4:0]              cfg_qid_q;
    reg [23:0]             cycle_ticks_q;
    reg [9:0]              sched_count_q;
    reg [7:0]              guard_words_q;
    reg [23:0]             full_timeout_q;
    reg [17*NUM_QUEUES-1:0] idle_slope_q;
    reg                    sched_swap_q;
    reg                    link_reset_q;

    // EVENT COUNTERS
    wire [NUM_EVENTS-1:0] events;
    wire [31:0]           event_count [0:NUM_EVENTS-1];
    wire                  frame_answered = (state_q == S_SEND_HEADER3 || state_q == S_ANSWER) && send && last_q && !halt;

    assign events = {ev_tx_abandoned, ev_tx_feed_frame, frame_answered, ev_pol_drop, ev_pol_pass,
                     ev_fab_out_frame, ev_fab_in_discard, ev_fab_in_cut, ev_fab_in_frame};

    genvar event_index;
    generate
        for (event_index = 0; event_index < NUM_EVENTS; event_index = event_index + 1) begin : g_counter
            reg [31:0] count_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count_q <= 32'd0;
                else if (events[event_index])
                    count_q <= count_q + 32'd1;
            end

            assign event_count[event_index] = count_q;
        end
    endgenerate

    // COMMAND DECODE
    reg [1:0]  route;
    reg        local_error;
    reg [31:0] local_rdata;
    reg        setting_write;
    integer    read_queue;

    always @* begin
        route = ROUTE_LOCAL;
        local_error = 1'b1;
        local_rdata = 32'd0;
        setting_write = 1'b0;

        case (command_space)
            4'd0: begin
                if (command_offset[11:4] == 8'h00) begin
                    local_error = 1'b0;
                    case (command_offset[3:0])
                        4'h0: local_rdata = BLOCK_ID;
                        4'h1: local_rdata = 32'd0;
                        4'h2: local_rdata = {27'd0, tx_in_reset, rx_in_reset, swap_pending, active_table, link_up};
                        4'h3: local_rdata = {28'd0, bb_credit_q};
                        4'h4: local_rdata = {27'd0, cfg_qid_q};
                        4'h5: local_rdata = {8'd0, cycle_ticks_q};
                        4'h6: local_rdata = {22'd0, sched_count_q};
                        4'h7: local_rdata = {24'd0, guard_words_q};
                        4'h8: local_rdata = {8'd0, full_timeout_q};
                        default: local_error = 1'b1;
                    endcase

                    if (command_write && (command_offset[3:0] == 4'h0 || command_offset[3:0] == 4'h2))
                        local_error = 1'b1;
                end else if (command_offset >= SLOPE_FIRST && command_offset < SLOPE_END) begin
                    local_error = 1'b0;
                    for (read_queue = 0; read_queue < NUM_QUEUES; read_queue = read_queue + 1) begin
                        if (command_offset == SLOPE_FIRST + read_queue[11:0])
                            local_rdata = {15'd0, idle_slope_q[17*read_queue +: 17]};
                    end
                end else if (command_offset >= COUNTER_FIRST && command_offset < COUNTER_END) begin
                    local_error = command_write;
                    case (command_offset[3:0])
                        4'h0: local_rdata = event_count[0];
                        4'h1: local_rdata = event_count[1];
                        4'h2: local_rdata = event_count[2];
                        4'h3: local_rdata = event_count[3];
                        4'h4: local_rdata = event_count[4];
                        4'h5: local_rdata = event_count[5];
                        4'h6: local_rdata = event_count[6];
                        4'h7: local_rdata = event_count[7];
                        default: local_rdata = event_count[8];
                    endcase
                end
                setting_write = command_write && !local_error;
            end
            4'd1, 4'd2, 4'd3: begin
                if (command_offset[11:10] == 2'b00)
                    route = ROUTE_BUS;
            end
            4'd4: begin
                if (!command_write && command_offset[11:3] == 9'd0 && !rx_in_reset)
                    route = ROUTE_BRIDGE;
            end
            4'd5: begin
                if (!command_write && command_offset[11:2] == 10'd0 && !tx_in_reset)
                    route = ROUTE_BRIDGE;
            end
            4'd6: begin
                if (command_offset[11:4] == 8'h00) begin
                    if (command_offset[3:0] == 4'h8 || (!command_write && command_offset[3:0] <= 4'h6))
                        route = ROUTE_BRIDGE;
                end
            end
            default: route = ROUTE_LOCAL;
        endcase

        // The read data field carries the data written for every write, refused or not.
        if (command_write)
            local_rdata = command_wdata;
    end

    // BRIDGES
    reg       rx_req_q;
    reg [3:0] rx_addr_q;
    reg       tx_req_q;
    reg [3:0] tx_addr_q;
    reg       time_req_q;
    reg [3:0] time_addr_q;
    reg       time_write_q;
    reg [31:0] time_wdata_q;

    wire rx_idle = rx_ack_sync == rx_req_q;
    wire tx_idle = tx_ack_sync == tx_req_q;
    wire time_idle = time_ack_sync == time_req_q;
    wire in_bridge = (state_q == S_BRIDGE) && !issued_q && !halt;
    wire issue_rx = in_bridge && command_space == 4'd4 && rx_idle && !rx_in_reset;
    wire issue_tx = in_bridge && command_space == 4'd5 && tx_idle && !tx_in_reset;
    wire issue_time = in_bridge && command_space == 4'd6 && time_idle;

    reg        bridge_done;
    reg        bridge_error;
    reg [31:0] bridge_rdata;

    always @* begin
        bridge_done = 1'b0;
        bridge_error = 1'b0;
        bridge_rdata = 32'd0;
        case (command_space)
            4'd4: begin
                bridge_error = rx_in_reset;
                bridge_done = rx_in_reset || (issued_q && rx_idle);
                bridge_rdata = rx_in_reset ? 32'd0 : cfg_rx_rdata;
            end
            4'd5: begin
                bridge_error = tx_in_reset;
                bridge_done = tx_in_reset || (issued_q && tx_idle);
                bridge_rdata = tx_in_reset ? 32'd0 : cfg_tx_rdata;
            end
            default: begin
                bridge_done = issued_q && time_idle;
                bridge_rdata = command_write ? command_wdata : cfg_time_rdata;
            end
        endcase
    end

    // While the far domain is in reset its ack toggle is 0, so the request toggle is brought
    // to 0 as well and no acknowledge left over from before the reset can be taken.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_req_q <= 1'b0;
            rx_addr_q <= 4'd0;
            tx_req_q <= 1'b0;
            tx_addr_q <= 4'd0;
            time_req_q <= 1'b0;
            time_addr_q <= 4'd0;
            time_write_q <= 1'b0;
            time_wdata_q <= 32'd0;
        end else begin
            if (rx_in_reset) begin
                rx_req_q <= 1'b0;
            end else if (issue_rx) begin
                rx_req_q <= !rx_req_q;
                rx_addr_q <= command_offset[3:0];
            end

            if (tx_in_reset) begin
                tx_req_q <= 1'b0;
            end else if (issue_tx) begin
                tx_req_q <= !tx_req_q;
                tx_addr_q <= command_offset[3:0];
            end

            if (issue_time) begin
                time_req_q <= !time_req_q;
                time_addr_q <= command_offset[3:0];
                time_write_q <= command_write;
                time_wdata_q <= command_wdata;
            end
        end
    end

    // CORE BUS
    reg        bus_valid_q;
    reg        bus_write_q;
    reg [3:0]  bus_space_q;
    reg [11:0] bus_offset_q;
    reg [31:0] bus_wdata_q;

    wire       bus_is_pol = command_space != 4'd3;
    wire       bus_done = bus_is_pol ? pol_cfg_done : sched_cfg_done;
    wire       bus_error = bus_is_pol ? pol_cfg_error : sched_cfg_error;
    wire [31:0] bus_rdata = command_write ? command_wdata : (bus_is_pol ? pol_cfg_rdata : sched_cfg_rdata);
    wire       issue_bus = (state_q == S_EXECUTE) && (route == ROUTE_BUS) && !halt;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_valid_q <= 1'b0;
            bus_write_q <= 1'b0;
            bus_space_q <= 4'd0;
            bus_offset_q <= 12'd0;
            bus_wdata_q <= 32'd0;
        end else begin
            bus_valid_q <= issue_bus && !core_stop;
            if (issue_bus) begin
                bus_write_q <= command_write;
                bus_space_q <= command_space;
                bus_offset_q <= command_offset;
                bus_wdata_q <= command_wdata;
            end
        end
    end

    // FRAME SEQUENCE
    reg [3:0] state_next;

    always @* begin
        state_next = state_q;
        if (!halt) begin
            case (state_q)
                S_PREFIX: begin
                    if (take && cfg_in_sof)
                        state_next = S_HEADER1;
                end
                S_HEADER1: begin
                    if (take && !cfg_in_sof && cfg_in_eof)
                        state_next = S_PREFIX;
                    else if (take && !cfg_in_sof)
                        state_next = S_HEADER2;
                end
                S_HEADER2: begin
                    if (take && cfg_in_sof)
                        state_next = S_HEADER1;
                    else if (take && cfg_in_eof)
                        state_next = S_PREFIX;
                    else if (take && cfg_in_data[63:56] == TYPE_CONFIG)
                        state_next = S_SEND_PREFIX;
                    else if (take)
                        state_next = S_DRAIN;
                end
                S_DRAIN: begin
                    if (take && cfg_in_sof)
                        state_next = S_HEADER1;
                    else if (take && cfg_in_eof)
                        state_next = S_PREFIX;
                end
                S_SEND_PREFIX: begin
                    if (send)
                        state_next = S_SEND_HEADER1;
                end
                S_SEND_HEADER1: begin
                    if (send)
                        state_next = S_SEND_HEADER2;
                end
                S_SEND_HEADER2: begin
                    if (send)
                        state_next = S_HEADER3;
                end
                S_HEADER3: begin
                    if (take && cfg_in_sof)
                        state_next = S_ANSWER;
                    else if (take)
                        state_next = S_SEND_HEADER3;
                end
                S_SEND_HEADER3: begin
                    if (send)
                        state_next = last_q ? S_PREFIX : S_COMMAND;
                end
                S_COMMAND: begin
                    if (take && cfg_in_sof)
                        state_next = S_ANSWER;
                    else if (take)
                        state_next = S_EXECUTE;
                end
                S_EXECUTE: begin
                    if (route == ROUTE_BUS)
                        state_next = S_WAIT_BUS;
                    else if (route == ROUTE_BRIDGE)
                        state_next = S_BRIDGE;
                    else
                        state_next = S_ANSWER;
                end
                S_WAIT_BUS: begin
                    if (bus_done)
                        state_next = S_ANSWER;
                end
                S_BRIDGE: begin
                    if (bridge_done)
                        state_next = S_ANSWER;
                end
                S_ANSWER: begin
                    if (send && last_q)
                        state_next = cut_q ? S_HEADER1 : S_PREFIX;
                    else if (send)
                        state_next = S_COMMAND;
                end
                default: state_next = S_PREFIX;
            endcase
        end
    end

    wire accept_next = (state_next == S_PREFIX) || (state_next == S_HEADER1) || (state_next == S_HEADER2) ||
                       (state_next == S_DRAIN) || (state_next == S_HEADER3) || (state_next == S_COMMAND);
    wire send_next = (state_next == S_SEND_PREFIX) || (state_next == S_SEND_HEADER1) || (state_next == S_SEND_HEADER2) ||
                     (state_next == S_SEND_HEADER3) || (state_next == S_ANSWER);

    // A new frame that starts inside an answer cuts the request. The answer is closed with one
    // error beat, and the new prefix is kept for the next answer.
    wire cut_beat = take && cfg_in_sof && (state_q == S_HEADER3 || state_q == S_COMMAND);
    wire [63:0] prefix_beat = {16'd0, tick_q, 6'd0, 2'b01, 4'd0, length_q};
    wire [63:0] header1_swapped = {header1_q[63:56], header1_q[23:0], header1_q[31:24], header1_q[55:32]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= S_PREFIX;
            ready_q <= 1'b0;
            length_q <= 12'd0;
            tick_q <= 24'd0;
            header1_q <= 64'd0;
            header2_q <= 64'd0;
            command_write_q <= 1'b0;
            command_address_q <= 16'd0;
            command_wdata_q <= 32'd0;
            last_q <= 1'b0;
            cut_q <= 1'b0;
            issued_q <= 1'b0;
            rsp_valid_q <= 1'b0;
            rsp_data_q <= 64'd0;
            rsp_sof_q <= 1'b0;
            rsp_eof_q <= 1'b0;
        end else begin
            state_q <= state_next;
            ready_q <= accept_next && !halt;
            rsp_valid_q <= send_next && !halt;

            if (!halt) begin
                // request prefix and header
                if (take && cfg_in_sof) begin
                    length_q <= cfg_in_data[11:0];
                    tick_q <= cfg_in_data[47:24];
                end

                if (state_q == S_HEADER1 && take)
                    header1_q <= cfg_in_data;

                if (state_q == S_HEADER2 && take)
                    header2_q <= cfg_in_data;

                if (state_q == S_PREFIX || state_q == S_HEADER1 || state_q == S_HEADER2 || state_q == S_DRAIN)
                    cut_q <= 1'b0;

                // answer prefix and header
                if (state_next == S_SEND_PREFIX && state_q != S_SEND_PREFIX) begin
                    rsp_data_q <= prefix_beat;
                    rsp_sof_q <= 1'b1;
                    rsp_eof_q <= 1'b0;
                end

                if (state_q == S_SEND_PREFIX && send) begin
                    rsp_data_q <= header1_swapped;
                    rsp_sof_q <= 1'b0;
                end

                if (state_q == S_SEND_HEADER1 && send)
                    rsp_data_q <= header2_q;

                if (state_q == S_HEADER3 && take && !cfg_in_sof) begin
                    rsp_data_q <= cfg_in_data;
                    rsp_eof_q <= cfg_in_eof;
                    last_q <= cfg_in_eof;
                end

                // commands
                if (state_q == S_COMMAND && take && !cfg_in_sof) begin
                    command_write_q <= cfg_in_data[63];
                    command_address_q <= cfg_in_data[47:32];
                    command_wdata_q <= cfg_in_data[31:0];
                    last_q <= cfg_in_eof;
                end

                if (cut_beat) begin
                    rsp_data_q <= {1'b0, 1'b1, 62'd0};
                    rsp_eof_q <= 1'b1;
                    last_q <= 1'b1;
                    cut_q <= 1'b1;
                end

                if (state_q == S_EXECUTE && route == ROUTE_LOCAL) begin
                    rsp_data_q <= {command_write, local_error, 14'd0, command_address_q, local_rdata};
                    rsp_eof_q <= last_q;
                end

                if (state_q == S_WAIT_BUS && bus_done) begin
                    rsp_data_q <= {command_write, bus_error, 14'd0, command_address_q, bus_rdata};
                    rsp_eof_q <= last_q;
                end

                if (issue_rx || issue_tx || issue_time)
                    issued_q <= 1'b1;

                if (state_q == S_BRIDGE && bridge_done) begin
                    rsp_data_q <= {command_write, bridge_error, 14'd0, command_address_q, bridge_rdata};
                    rsp_eof_q <= last_q;
                    issued_q <= 1'b0;
                end
            end
        end
    end

    // SETTINGS
    wire    write_setting = (state_q == S_EXECUTE) && setting_write && !halt;
    integer write_queue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bb_credit_q <= 4'd3;
            cfg_qid_q <= 5'd0;
            cycle_ticks_q <= 24'd100000;
            sched_count_q <= 10'd0;
            guard_words_q <= 8'd24;
            full_timeout_q <= 24'd65536;
            idle_slope_q <= {17*NUM_QUEUES{1'b0}};
            sched_swap_q <= 1'b0;
            link_reset_q <= 1'b0;
        end else begin
            sched_swap_q <= write_setting && command_offset == 12'h001 && command_wdata[1];

            if (write_setting) begin
                case (command_offset)
                    12'h001: begin
                        if (command_wdata[0])
                            link_reset_q <= !link_reset_q;
                    end
                    12'h003: bb_credit_q <= command_wdata[3:0];
                    12'h004: cfg_qid_q <= command_wdata[4:0];
                    12'h005: cycle_ticks_q <= command_wdata[23:0];
                    12'h006: sched_count_q <= command_wdata[9:0];
                    12'h007: guard_words_q <= command_wdata[7:0];
                    12'h008: full_timeout_q <= command_wdata[23:0];
                    default: begin
                        for (write_queue = 0; write_queue < NUM_QUEUES; write_queue = write_queue + 1) begin
                            if (command_offset == SLOPE_FIRST + write_queue[11:0])
                                idle_slope_q[17*write_queue +: 17] <= command_wdata[16:0];
                        end
                    end
                endcase
            end
        end
    end

    // OUTPUTS
    assign cfg_in_ready = ready_q;
    assign rsp_valid = rsp_valid_q;
    assign rsp_data = rsp_data_q;
    assign rsp_be = 8'hFF;
    assign rsp_sof = rsp_sof_q;
    assign rsp_eof = rsp_eof_q;
    assign cfg_qid = cfg_qid_q;

    assign bb_credit_init = bb_credit_q;
    assign cycle_ticks = cycle_ticks_q;
    assign sched_count = sched_count_q;
    assign sched_swap = sched_swap_q;
    assign guard_words = guard_words_q;
    assign full_timeout = full_timeout_q;
    assign idle_slope = idle_slope_q;
    assign cfg_link_reset = link_reset_q;

    assign core_stop_ack = stop_ack_q;
    assign core_lost_count = lost_count_q;

    assign cfg_valid = bus_valid_q;
    assign cfg_write = bus_write_q;
    assign cfg_space = bus_space_q;
    assign cfg_offset = bus_offset_q;
    assign cfg_wdata = bus_wdata_q;

    assign cfg_rx_req = rx_req_q;
    assign cfg_rx_addr = rx_addr_q;
    assign cfg_tx_req = tx_req_q;
    assign cfg_tx_addr = tx_addr_q;
    assign cfg_time_req = time_req_q;
    assign cfg_time_addr = time_addr_q;
    assign cfg_time_write = time_write_q;
    assign cfg_time_wdata = time_wdata_q;

    // ASSERTIONS
    // The checks sample rst_n as a plain signal, which lint would report as a mixed reset.
    // verilator lint_off SYNCASYNCNET
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (rsp_valid_q && !rsp_ready && !core_stop) |=> (rsp_valid_q && $stable(rsp_data_q) && $stable(rsp_eof_q)));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bus_valid_q |=> !bus_valid_q);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (rx_req_q != $past(rx_req_q)) |-> $past(rx_idle || rx_in_reset));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (tx_req_q != $past(tx_req_q)) |-> $past(tx_idle || tx_in_reset));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (time_req_q != $past(time_req_q)) |-> $past(time_idle));
    // verilator lint_on SYNCASYNCNET

endmodule
