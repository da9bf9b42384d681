// Top level of one 4GFC time-triggered Fibre Channel switch port.
module fc_port #(
    parameter NUM_QUEUES = 20            // 4 to 20; set from the trial synthesis
) (
    // CLOCKS AND CONTROL
    input  wire        core_clk,
    input  wire        rx_clk,
    input  wire        tx_clk,
    input  wire        time_clk,
    input  wire        por_n,
    input  wire        port_en,

    // PCS RECEIVE
    input  wire [31:0] rx_data,
    input  wire [3:0]  rx_k,
    input  wire        rx_cv,
    input  wire        rx_los,

    // PCS TRANSMIT
    output wire [31:0] tx_data,
    output wire [3:0]  tx_k,

    // CROSSBAR TO PORT
    input  wire [63:0] fab_in_data,
    input  wire [7:0]  fab_in_be,
    input  wire        fab_in_sof,
    input  wire        fab_in_eof,
    input  wire [4:0]  fab_in_qid,
    input  wire        fab_in_valid,
    output wire        fab_in_credit,
    output wire        fab_ready,

    // PORT TO CROSSBAR
    output wire [63:0] fab_out_data,
    output wire [7:0]  fab_out_be,
    output wire        fab_out_sof,
    output wire        fab_out_eof,
    output wire [4:0]  fab_out_qid,
    output wire        fab_out_valid,
    input  wire        fab_out_credit,

    // SYNC MASTER
    input  wire        sync_corr_valid,
    input  wire [31:0] sync_corr,
    input  wire        sync_cycle_start,
    output wire        sync_rec_valid,
    output wire        sync_rec_tx,
    output wire [63:0] sync_rec_time,
    output wire [15:0] sync_rec_id,

    // TEST
    input  wire        scan_clk,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // CLOCK ROOTS
    wire core_clk_free;
    wire core_clk_gated;
    wire rx_clk_root;
    wire tx_clk_free;
    wire tx_clk_gated;
    wire time_clk_root;
    wire core_clk_en;
    wire tx_clk_en;
    wire core_clk_en_sync;
    wire tx_clk_en_sync;

    clock_mux u_core_clk_mux (
        .clk_func  (core_clk),
        .clk_test  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk_free)
    );

    // The gate enable is retimed on the ungated clock, so it has no reset of its own.
    sync_cell u_sync_core_clk_en (
        .clk   (core_clk_free),
        .rst_n (1'b1),
        .d     (core_clk_en),
        .q     (core_clk_en_sync)
    );

    clock_gate u_core_clk_gate (
        .clk       (core_clk_free),
        .enable    (core_clk_en_sync),
        .test_mode (test_mode),
        .clk_gated (core_clk_gated)
    );

    clock_mux u_rx_clk_mux (
        .clk_func  (rx_clk),
        .clk_test  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (rx_clk_root)
    );

    clock_mux u_tx_clk_mux (
        .clk_func  (tx_clk),
        .clk_test  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (tx_clk_free)
    );

    sync_cell u_sync_tx_clk_en (
        .clk   (tx_clk_free),
        .rst_n (1'b1),
        .d     (tx_clk_en),
        .q     (tx_clk_en_sync)
    );

    clock_gate u_tx_clk_gate (
        .clk       (tx_clk_free),
        .enable    (tx_clk_en_sync),
        .test_mode (test_mode),
        .clk_gated (tx_clk_gated)
    );

    clock_mux u_time_clk_mux (
        .clk_func  (time_clk),
        .clk_test  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (time_clk_root)
    );

    // DOMAIN RESETS
    wire core_rst_req_n;
    wire rx_rst_req_n;
    wire tx_rst_req_n;
    wire rx_keep_rst_req_n;
    wire time_rst_n;
    wire rx_rst_n;
    wire rx_keep_rst_n;
    wire tx_rst_n;
    wire core_rst_root_n;

    reset_sync u_time_rst_sync (
        .clk       (time_clk_root),
        .arst_n    (por_n),
        .release_n (1'b1),
        .test_mode (test_mode),
        .rst_n     (time_rst_n)
    );

    reset_sync u_rx_rst_sync (
        .clk       (rx_clk_root),
        .arst_n    (rx_rst_req_n),
        .release_n (1'b1),
        .test_mode (test_mode),
        .rst_n     (rx_rst_n)
    );

    reset_sync u_rx_keep_rst_sync (
        .clk       (rx_clk_root),
        .arst_n    (rx_keep_rst_req_n),
        .release_n (1'b1),
        .test_mode (test_mode),
        .rst_n     (rx_keep_rst_n)
    );

    reset_sync u_tx_rst_sync (
        .clk       (tx_clk_gated),
        .arst_n    (tx_rst_req_n),
        .release_n (1'b1),
        .test_mode (test_mode),
        .rst_n     (tx_rst_n)
    );

    reset_sync u_core_rst_sync (
        .clk       (core_clk_gated),
        .arst_n    (core_rst_req_n),
        .release_n (1'b1),
        .test_mode (test_mode),
        .rst_n     (core_rst_root_n)
    );

    // CORE RESET TREE
    // One registered stage per unit group, so every core flop is released on the same edge.
    localparam CORE_STAGES = 8;

    wire [CORE_STAGES-1:0] core_rst_n;

    genvar stage;
    generate
        for (stage = 0; stage < CORE_STAGES; stage = stage + 1) begin : g_core_rst
            reset_sync #(.STAGES(1)) u_core_rst_stage (
                .clk       (core_clk_gated),
                .arst_n    (core_rst_req_n),
                .release_n (core_rst_root_n),
                .test_mode (test_mode),
                .rst_n     (core_rst_n[stage])
            );
        end
    endgenerate

    // CONTROL LEVELS INTO THE DOMAINS
    wire core_stop_req;
    wire eb_flush_req;
    wire link_up_req;
    wire rx_in_reset_req;
    wire tx_in_reset_req;
    wire rx_stop_req;
    wire rx_link_hold_req;
    wire tx_stop_req;
    wire eb_rd_flush_req;
    wire tx_send_lr_req;
    wire tx_send_lrr_req;
    wire tx_link_hold_req;
    wire core_stop;
    wire eb_flush;
    wire link_up;
    wire rx_in_reset;
    wire tx_in_reset;
    wire rx_stop;
    wire rx_link_hold;
    wire tx_stop;
    wire eb_rd_flush;
    wire tx_send_lr;
    wire tx_send_lrr;
    wire tx_link_hold;
    wire rx_link_release;
    wire tx_link_release;

    sync_cell u_sync_core_stop    (.clk(core_clk_gated), .rst_n(core_rst_root_n), .d(core_stop_req),   .q(core_stop));
    sync_cell u_sync_eb_flush     (.clk(core_clk_gated), .rst_n(core_rst_root_n), .d(eb_flush_req),    .q(eb_flush));
    sync_cell u_sync_link_up      (.clk(core_clk_gated), .rst_n(core_rst_root_n), .d(link_up_req),     .q(link_up));
    sync_cell u_sync_rx_in_reset  (.clk(core_clk_gated), .rst_n(core_rst_root_n), .d(rx_in_reset_req), .q(rx_in_reset));
    sync_cell u_sync_tx_in_reset  (.clk(core_clk_gated), .rst_n(core_rst_root_n), .d(tx_in_reset_req), .q(tx_in_reset));
    sync_cell u_sync_rx_stop      (.clk(rx_clk_root),    .rst_n(rx_keep_rst_n),   .d(rx_stop_req),     .q(rx_stop));
    sync_cell u_sync_tx_stop      (.clk(tx_clk_gated),   .rst_n(tx_rst_n),        .d(tx_stop_req),     .q(tx_stop));
    sync_cell u_sync_eb_rd_flush  (.clk(tx_clk_gated),   .rst_n(tx_rst_n),        .d(eb_rd_flush_req), .q(eb_rd_flush));
    sync_cell u_sync_tx_send_lr   (.clk(tx_clk_gated),   .rst_n(tx_rst_n),        .d(tx_send_lr_req),  .q(tx_send_lr));
    sync_cell u_sync_tx_send_lrr  (.clk(tx_clk_gated),   .rst_n(tx_rst_n),        .d(tx_send_lrr_req), .q(tx_send_lrr));

    // The hold levels cross inverted, so that they read as held while their synchronizer is in reset.
    sync_cell u_sync_rx_link_hold (.clk(rx_clk_root),    .rst_n(rx_keep_rst_n),   .d(~rx_link_hold_req), .q(rx_link_release));
    sync_cell u_sync_tx_link_hold (.clk(tx_clk_gated),   .rst_n(tx_rst_n),        .d(~tx_link_hold_req), .q(tx_link_release));

    assign rx_link_hold = ~rx_link_release;
    assign tx_link_hold = ~tx_link_release;

    // TRANSMIT ELASTIC BUFFER
    wire        eb_write_enable;
    wire [8:0]  eb_write_addr;
    wire [31:0] eb_write_data;
    wire        eb_read_enable;
    wire [8:0]  eb_read_addr;
    wire [31:0] eb_read_data;

    sram_2p_512x32 TX_EB (
        .test_mode    (test_mode),
        .write_clk    (core_clk_gated),
        .write_enable (eb_write_enable),
        .write_addr   (eb_write_addr),
        .write_data   (eb_write_data),
        .read_clk     (tx_clk_gated),
        .read_enable  (eb_read_enable),
        .read_addr    (eb_read_addr),
        .read_data    (eb_read_data)
    );

    // CROSS-UNIT NETS
    wire [23:0] tick_gray;
    wire        cyc_toggle;
    wire [23:0] cyc_tick;
    wire        rx_ts_req;
    wire [23:0] rx_ts_tick;
    wire [15:0] rx_ts_id;
    wire        rx_ts_ack;
    wire        tx_ts_req;
    wire [15:0] tx_ts_id;
    wire        tx_ts_ack;
    wire [63:0] tx_ts_time;
    wire [3:0]  rrdy_rx_gray;
    wire [3:0]  rrdy_send_gray;
    wire        rx_seen_lr;
    wire        rx_seen_lrr;
    wire        rx_seen_idle;
    wire        rx_room_ok;
    wire        rx_alive;
    wire        rx_stop_ack;
    wire        tx_stop_ack;
    wire        tx_cut;
    wire        core_stop_ack;
    wire [15:0] core_lost_count;
    wire        cfg_link_reset;
    wire [31:0] core_lost_total;
    wire [31:0] tx_lost_total;
    wire [23:0] stop_counts;
    wire        cfg_rx_req;
    wire [3:0]  cfg_rx_addr;
    wire        cfg_rx_ack;
    wire [31:0] cfg_rx_rdata;
    wire        cfg_tx_req;
    wire [3:0]  cfg_tx_addr;
    wire        cfg_tx_ack;
    wire [31:0] cfg_tx_rdata;
    wire        cfg_time_req;
    wire [3:0]  cfg_time_addr;
    wire        cfg_time_write;
    wire [31:0] cfg_time_wdata;
    wire        cfg_time_ack;
    wire [31:0] cfg_time_rdata;
    wire        cfg_valid;
    wire        cfg_write;
    wire [3:0]  cfg_space;
    wire [11:0] cfg_offset;
    wire [31:0] cfg_wdata;
    wire        pol_cfg_done;
    wire        pol_cfg_error;
    wire [31:0] pol_cfg_rdata;
    wire        sched_cfg_done;
    wire        sched_cfg_error;
    wire [31:0] sched_cfg_rdata;
    wire [3:0]  bb_credit_init;
    wire [23:0] cycle_ticks;
    wire [9:0]  sched_count;
    wire        sched_swap;
    wire        swap_pending;
    wire        active_table;
    wire [7:0]  guard_words;
    wire [23:0] full_timeout;
    wire [17*NUM_QUEUES-1:0] idle_slope;
    wire [23:0] cycle_start_tick;
    wire [NUM_QUEUES-1:0]    q_nonempty;
    wire [12*NUM_QUEUES-1:0] q_head_length;
    wire        sel_valid;
    wire [4:0]  sel_qid;
    wire        sel_ready;
    wire        cfg_in_valid;
    wire        cfg_in_ready;
    wire [63:0] cfg_in_data;
    wire        cfg_in_sof;
    wire        cfg_in_eof;
    wire        rsp_valid;
    wire        rsp_ready;
    wire [63:0] rsp_data;
    wire [7:0]  rsp_be;
    wire        rsp_sof;
    wire        rsp_eof;
    wire [4:0]  cfg_qid;
    wire        ev_fab_in_frame;
    wire        ev_fab_in_cut;
    wire        ev_fab_in_discard;
    wire        ev_tx_feed_frame;
    wire        ev_tx_abandoned;
    wire        ev_fab_out_frame;
    wire        ev_pol_pass;
    wire        ev_pol_drop;
    wire [8:0]  bm_frames_held;
    wire [8:0]  ing_frames_held;
    wire [9:0]  eb_wr_gray;
    wire [9:0]  eb_rd_gray;
    wire [3:0]  tx_eof_gray;
    wire [3:0]  tx_frames_pending;
    wire [3:0]  eb_frames_held;
    wire [4:0]  fab_frames_held;

    // TIME DOMAIN
    rst_ctrl u_rst_ctrl (
        .clk               (time_clk_root),
        .rst_n             (time_rst_n),
        .test_mode         (test_mode),
        .port_en           (port_en),
        .rx_los            (rx_los),
        .core_clk_en       (core_clk_en),
        .tx_clk_en         (tx_clk_en),
        .core_rst_req_n    (core_rst_req_n),
        .rx_rst_req_n      (rx_rst_req_n),
        .tx_rst_req_n      (tx_rst_req_n),
        .rx_keep_rst_req_n (rx_keep_rst_req_n),
        .core_stop_req     (core_stop_req),
        .rx_stop_req       (rx_stop_req),
        .tx_stop_req       (tx_stop_req),
        .eb_flush_req      (eb_flush_req),
        .eb_rd_flush_req   (eb_rd_flush_req),
        .core_stop_ack     (core_stop_ack),
        .core_lost_count   (core_lost_count),
        .rx_stop_ack       (rx_stop_ack),
        .tx_stop_ack       (tx_stop_ack),
        .tx_cut            (tx_cut),
        .tx_send_lr_req    (tx_send_lr_req),
        .tx_send_lrr_req   (tx_send_lrr_req),
        .tx_link_hold_req  (tx_link_hold_req),
        .rx_link_hold_req  (rx_link_hold_req),
        .link_up_req       (link_up_req),
        .rx_alive          (rx_alive),
        .rx_seen_lr        (rx_seen_lr),
        .rx_seen_lrr       (rx_seen_lrr),
        .rx_seen_idle      (rx_seen_idle),
        .rx_room_ok        (rx_room_ok),
        .cfg_link_reset    (cfg_link_reset),
        .rx_in_reset_req   (rx_in_reset_req),
        .tx_in_reset_req   (tx_in_reset_req),
        .core_lost_total   (core_lost_total),
        .tx_lost_total     (tx_lost_total),
        .stop_counts       (stop_counts)
    );

    time_base u_time_base (
        .clk              (time_clk_root),
        .rst_n            (time_rst_n),
        .sync_corr_valid  (sync_corr_valid),
        .sync_corr        (sync_corr),
        .sync_cycle_start (sync_cycle_start),
        .sync_rec_valid   (sync_rec_valid),
        .sync_rec_tx      (sync_rec_tx),
        .sync_rec_time    (sync_rec_time),
        .sync_rec_id      (sync_rec_id),
        .tick_gray        (tick_gray),
        .cyc_toggle       (cyc_toggle),
        .cyc_tick         (cyc_tick),
        .rx_in_reset      (rx_in_reset_req),
        .rx_ts_req        (rx_ts_req),
        .rx_ts_tick       (rx_ts_tick),
        .rx_ts_id         (rx_ts_id),
        .rx_ts_ack        (rx_ts_ack),
        .tx_ts_req        (tx_ts_req),
        .tx_ts_id         (tx_ts_id),
        .tx_ts_ack        (tx_ts_ack),
        .tx_ts_time       (tx_ts_time),
        .cfg_time_req     (cfg_time_req),
        .cfg_time_addr    (cfg_time_addr),
        .cfg_time_write   (cfg_time_write),
        .cfg_time_wdata   (cfg_time_wdata),
        .cfg_time_ack     (cfg_time_ack),
        .cfg_time_rdata   (cfg_time_rdata),
        .core_lost_total  (core_lost_total),
        .tx_lost_total    (tx_lost_total),
        .stop_counts      (stop_counts)
    );

    // RECEIVE DOMAIN
    wire        frame_sof;
    wire        frame_word_valid;
    wire [31:0] frame_word;
    wire        frame_end;
    wire        frame_good;
    wire [63:0] frame_status;
    wire        ing_stored;
    wire        ing_overflow;
    wire        ing_lost;

    rx_frame u_rx_frame (
        .clk              (rx_clk_root),
        .rx_rst_n         (rx_rst_n),
        .rx_keep_rst_n    (rx_keep_rst_n),
        .rx_data          (rx_data),
        .rx_k             (rx_k),
        .rx_cv            (rx_cv),
        .tick_gray        (tick_gray),
        .rx_ts_req        (rx_ts_req),
        .rx_ts_tick       (rx_ts_tick),
        .rx_ts_id         (rx_ts_id),
        .rx_ts_ack        (rx_ts_ack),
        .rrdy_rx_gray     (rrdy_rx_gray),
        .rx_seen_lr       (rx_seen_lr),
        .rx_seen_lrr      (rx_seen_lrr),
        .rx_seen_idle     (rx_seen_idle),
        .rx_alive         (rx_alive),
        .frame_sof        (frame_sof),
        .frame_word_valid (frame_word_valid),
        .frame_word       (frame_word),
        .frame_end        (frame_end),
        .frame_good       (frame_good),
        .frame_status     (frame_status),
        .ing_stored       (ing_stored),
        .ing_overflow     (ing_overflow),
        .ing_lost         (ing_lost),
        .cfg_rx_req       (cfg_rx_req),
        .cfg_rx_addr      (cfg_rx_addr),
        .cfg_rx_ack       (cfg_rx_ack),
        .cfg_rx_rdata     (cfg_rx_rdata)
    );

    // INGRESS BUFFER AND POLICER
    wire         pol_req_valid;
    wire [8:0]   pol_req_vl;
    wire [9:0]   pol_req_words;
    wire [23:0]  pol_req_tick;
    wire         pol_req_slot;
    wire         pol_dec_valid;
    wire         pol_dec_pass;
    wire [4:0]   pol_dec_qid;
    wire         line_valid;
    wire [127:0] line_data;
    wire         line_first;
    wire         line_last;
    wire [1:0]   line_tail;
    wire [4:0]   line_qid;
    wire         line_pop;

    ingress_buf u_ingress_buf (
        .rx_clk           (rx_clk_root),
        .rx_rst_n         (rx_rst_n),
        .rx_keep_rst_n    (rx_keep_rst_n),
        .core_clk         (core_clk_gated),
        .core_rst_n       (core_rst_n[0]),
        .test_mode        (test_mode),
        .frame_sof        (frame_sof),
        .frame_word_valid (frame_word_valid),
        .frame_word       (frame_word),
        .frame_end        (frame_end),
        .frame_good       (frame_good),
        .frame_status     (frame_status),
        .ing_stored       (ing_stored),
        .ing_overflow     (ing_overflow),
        .ing_lost         (ing_lost),
        .rx_stop          (rx_stop),
        .rx_stop_ack      (rx_stop_ack),
        .rx_link_hold     (rx_link_hold),
        .rx_room_ok       (rx_room_ok),
        .rrdy_send_gray   (rrdy_send_gray),
        .core_stop        (core_stop),
        .pol_req_valid    (pol_req_valid),
        .pol_req_vl       (pol_req_vl),
        .pol_req_words    (pol_req_words),
        .pol_req_tick     (pol_req_tick),
        .pol_req_slot     (pol_req_slot),
        .pol_dec_valid    (pol_dec_valid),
        .pol_dec_pass     (pol_dec_pass),
        .pol_dec_qid      (pol_dec_qid),
        .line_valid       (line_valid),
        .line_data        (line_data),
        .line_first       (line_first),
        .line_last        (line_last),
        .line_tail        (line_tail),
        .line_qid         (line_qid),
        .line_pop         (line_pop),
        .ing_frames_held  (ing_frames_held)
    );

    policer u_policer (
        .clk              (core_clk_gated),
        .rst_n            (core_rst_n[1]),
        .test_mode        (test_mode),
        .core_stop        (core_stop),
        .req_valid        (pol_req_valid),
        .req_vl           (pol_req_vl),
        .req_words        (pol_req_words),
        .req_tick         (pol_req_tick),
        .req_slot         (pol_req_slot),
        .dec_valid        (pol_dec_valid),
        .dec_pass         (pol_dec_pass),
        .dec_qid          (pol_dec_qid),
        .ev_pol_pass      (ev_pol_pass),
        .ev_pol_drop      (ev_pol_drop),
        .cycle_start_tick (cycle_start_tick),
        .cycle_ticks      (cycle_ticks),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_space        (cfg_space),
        .cfg_offset       (cfg_offset),
        .cfg_wdata        (cfg_wdata),
        .pol_cfg_done     (pol_cfg_done),
        .pol_cfg_error    (pol_cfg_error),
        .pol_cfg_rdata    (pol_cfg_rdata)
    );

    // CROSSBAR OUTPUT
    fabric_out u_fabric_out (
        .clk              (core_clk_gated),
        .rst_n            (core_rst_n[2]),
        .core_stop        (core_stop),
        .line_valid       (line_valid),
        .line_data        (line_data),
        .line_first       (line_first),
        .line_last        (line_last),
        .line_tail        (line_tail),
        .line_qid         (line_qid),
        .line_pop         (line_pop),
        .rsp_valid        (rsp_valid),
        .rsp_data         (rsp_data),
        .rsp_be           (rsp_be),
        .rsp_sof          (rsp_sof),
        .rsp_eof          (rsp_eof),
        .rsp_ready        (rsp_ready),
        .cfg_qid          (cfg_qid),
        .fab_out_data     (fab_out_data),
        .fab_out_be       (fab_out_be),
        .fab_out_sof      (fab_out_sof),
        .fab_out_eof      (fab_out_eof),
        .fab_out_qid      (fab_out_qid),
        .fab_out_valid    (fab_out_valid),
        .fab_out_credit   (fab_out_credit),
        .fab_ready        (fab_ready),
        .ev_fab_out_frame (ev_fab_out_frame)
    );

    // CONFIGURATION
    cfg_unit #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_cfg_unit (
        .clk               (core_clk_gated),
        .rst_n             (core_rst_n[3]),
        .core_stop         (core_stop),
        .cfg_in_valid      (cfg_in_valid),
        .cfg_in_ready      (cfg_in_ready),
        .cfg_in_data       (cfg_in_data),
        .cfg_in_sof        (cfg_in_sof),
        .cfg_in_eof        (cfg_in_eof),
        .rsp_valid         (rsp_valid),
        .rsp_ready         (rsp_ready),
        .rsp_data          (rsp_data),
        .rsp_be            (rsp_be),
        .rsp_sof           (rsp_sof),
        .rsp_eof           (rsp_eof),
        .cfg_qid           (cfg_qid),
        .bb_credit_init    (bb_credit_init),
        .cycle_ticks       (cycle_ticks),
        .sched_count       (sched_count),
        .sched_swap        (sched_swap),
        .guard_words       (guard_words),
        .full_timeout      (full_timeout),
        .idle_slope        (idle_slope),
        .cfg_link_reset    (cfg_link_reset),
        .link_up           (link_up),
        .active_table      (active_table),
        .swap_pending      (swap_pending),
        .rx_in_reset       (rx_in_reset),
        .tx_in_reset       (tx_in_reset),
        .ev_fab_in_frame   (ev_fab_in_frame),
        .ev_fab_in_cut     (ev_fab_in_cut),
        .ev_fab_in_discard (ev_fab_in_discard),
        .ev_fab_out_frame  (ev_fab_out_frame),
        .ev_pol_pass       (ev_pol_pass),
        .ev_pol_drop       (ev_pol_drop),
        .ev_tx_feed_frame  (ev_tx_feed_frame),
        .ev_tx_abandoned   (ev_tx_abandoned),
        .bm_frames_held    (bm_frames_held),
        .ing_frames_held   (ing_frames_held),
        .eb_frames_held    (eb_frames_held),
        .fab_frames_held   (fab_frames_held),
        .core_stop_ack     (core_stop_ack),
        .core_lost_count   (core_lost_count),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_space         (cfg_space),
        .cfg_offset        (cfg_offset),
        .cfg_wdata         (cfg_wdata),
        .pol_cfg_done      (pol_cfg_done),
        .pol_cfg_error     (pol_cfg_error),
        .pol_cfg_rdata     (pol_cfg_rdata),
        .sched_cfg_done    (sched_cfg_done),
        .sched_cfg_error   (sched_cfg_error),
        .sched_cfg_rdata   (sched_cfg_rdata),
        .cfg_rx_req        (cfg_rx_req),
        .cfg_rx_addr       (cfg_rx_addr),
        .cfg_rx_ack        (cfg_rx_ack),
        .cfg_rx_rdata      (cfg_rx_rdata),
        .cfg_tx_req        (cfg_tx_req),
        .cfg_tx_addr       (cfg_tx_addr),
        .cfg_tx_ack        (cfg_tx_ack),
        .cfg_tx_rdata      (cfg_tx_rdata),
        .cfg_time_req      (cfg_time_req),
        .cfg_time_addr     (cfg_time_addr),
        .cfg_time_write    (cfg_time_write),
        .cfg_time_wdata    (cfg_time_wdata),
        .cfg_time_ack      (cfg_time_ack),
        .cfg_time_rdata    (cfg_time_rdata)
    );

    // TRANSMIT DOMAIN
    tx_frame u_tx_frame (
        .clk            (tx_clk_gated),
        .rst_n          (tx_rst_n),
        .tx_data        (tx_data),
        .tx_k           (tx_k),
        .eb_read_enable (eb_read_enable),
        .eb_read_addr   (eb_read_addr),
        .eb_read_data   (eb_read_data),
        .eb_wr_gray     (eb_wr_gray),
        .eb_rd_gray     (eb_rd_gray),
        .tx_eof_gray    (tx_eof_gray),
        .rrdy_send_gray (rrdy_send_gray),
        .tx_stop        (tx_stop),
        .tx_stop_ack    (tx_stop_ack),
        .tx_cut         (tx_cut),
        .eb_rd_flush    (eb_rd_flush),
        .tx_send_lr     (tx_send_lr),
        .tx_send_lrr    (tx_send_lrr),
        .tx_link_hold   (tx_link_hold),
        .tx_ts_req      (tx_ts_req),
        .tx_ts_id       (tx_ts_id),
        .tx_ts_ack      (tx_ts_ack),
        .tx_ts_time     (tx_ts_time),
        .cfg_tx_req     (cfg_tx_req),
        .cfg_tx_addr    (cfg_tx_addr),
        .cfg_tx_ack     (cfg_tx_ack),
        .cfg_tx_rdata   (cfg_tx_rdata)
    );

    // CROSSBAR INPUT AND FRAME BUFFER
    wire        bm_page_free;
    wire        wr_valid;
    wire        wr_ready;
    wire        wr_sof;
    wire        wr_eof;
    wire        wr_abort;
    wire        wr_half;
    wire [8:0]  wr_index;
    wire [4:0]  wr_qid;
    wire [63:0] wr_data;
    wire [7:0]  deq_page;
    wire [15:0] deq_status;
    wire        deq_busy;
    wire        rd_req;
    wire        rd_grant;
    wire        rd_data_valid;
    wire [7:0]  rd_page;
    wire [2:0]  rd_beat;
    wire [63:0] rd_data;
    wire        next_req;
    wire        next_grant;
    wire        next_valid;
    wire [7:0]  next_addr;
    wire [7:0]  next_page;
    wire        free_req;
    wire        free_last;
    wire        free_grant;
    wire [7:0]  free_page;

    fabric_in #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_fabric_in (
        .clk               (core_clk_gated),
        .rst_n             (core_rst_n[6]),
        .core_stop         (core_stop),
        .fab_ready         (fab_ready),
        .fab_in_data       (fab_in_data),
        .fab_in_be         (fab_in_be),
        .fab_in_sof        (fab_in_sof),
        .fab_in_eof        (fab_in_eof),
        .fab_in_qid        (fab_in_qid),
        .fab_in_valid      (fab_in_valid),
        .fab_in_credit     (fab_in_credit),
        .full_timeout      (full_timeout),
        .cfg_in_valid      (cfg_in_valid),
        .cfg_in_ready      (cfg_in_ready),
        .cfg_in_data       (cfg_in_data),
        .cfg_in_sof        (cfg_in_sof),
        .cfg_in_eof        (cfg_in_eof),
        .bm_page_free      (bm_page_free),
        .wr_valid          (wr_valid),
        .wr_ready          (wr_ready),
        .wr_sof            (wr_sof),
        .wr_eof            (wr_eof),
        .wr_abort          (wr_abort),
        .wr_half           (wr_half),
        .wr_index          (wr_index),
        .wr_qid            (wr_qid),
        .wr_data           (wr_data),
        .ev_fab_in_frame   (ev_fab_in_frame),
        .ev_fab_in_cut     (ev_fab_in_cut),
        .ev_fab_in_discard (ev_fab_in_discard),
        .fab_frames_held   (fab_frames_held)
    );

    buf_mgr #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_buf_mgr (
        .clk            (core_clk_gated),
        .rst_n          (core_rst_n[7]),
        .test_mode      (test_mode),
        .core_stop      (core_stop),
        .wr_valid       (wr_valid),
        .wr_ready       (wr_ready),
        .wr_sof         (wr_sof),
        .wr_eof         (wr_eof),
        .wr_abort       (wr_abort),
        .wr_half        (wr_half),
        .wr_index       (wr_index),
        .wr_qid         (wr_qid),
        .wr_data        (wr_data),
        .bm_page_free   (bm_page_free),
        .q_nonempty     (q_nonempty),
        .q_head_length  (q_head_length),
        .sel_valid      (sel_valid),
        .sel_qid        (sel_qid),
        .deq_page       (deq_page),
        .deq_status     (deq_status),
        .deq_busy       (deq_busy),
        .rd_req         (rd_req),
        .rd_page        (rd_page),
        .rd_beat        (rd_beat),
        .rd_grant       (rd_grant),
        .rd_data_valid  (rd_data_valid),
        .rd_data        (rd_data),
        .next_req       (next_req),
        .next_addr      (next_addr),
        .next_grant     (next_grant),
        .next_valid     (next_valid),
        .next_page      (next_page),
        .free_req       (free_req),
        .free_page      (free_page),
        .free_last      (free_last),
        .free_grant     (free_grant),
        .bm_frames_held (bm_frames_held)
    );

    // TRANSMIT FEED
    tx_feed u_tx_feed (
        .clk              (core_clk_gated),
        .rst_n            (core_rst_n[7]),
        .core_stop        (core_stop),
        .eb_flush         (eb_flush),
        .guard_words      (guard_words),
        .sel_valid        (sel_valid),
        .sel_ready        (sel_ready),
        .deq_page         (deq_page),
        .deq_status       (deq_status),
        .deq_busy         (deq_busy),
        .rd_req           (rd_req),
        .rd_page          (rd_page),
        .rd_beat          (rd_beat),
        .rd_grant         (rd_grant),
        .rd_data_valid    (rd_data_valid),
        .rd_data          (rd_data),
        .next_req         (next_req),
        .next_addr        (next_addr),
        .next_grant       (next_grant),
        .next_valid       (next_valid),
        .next_page        (next_page),
        .free_req         (free_req),
        .free_page        (free_page),
        .free_last        (free_last),
        .free_grant       (free_grant),
        .eb_write_enable  (eb_write_enable),
        .eb_write_addr    (eb_write_addr),
        .eb_write_data    (eb_write_data),
        .eb_wr_gray       (eb_wr_gray),
        .eb_rd_gray       (eb_rd_gray),
        .tx_eof_gray      (tx_eof_gray),
        .frames_pending   (tx_frames_pending),
        .eb_frames_held   (eb_frames_held),
        .ev_tx_feed_frame (ev_tx_feed_frame),
        .ev_tx_abandoned  (ev_tx_abandoned)
    );

    // OUTPUT QUEUES AND SELECTION
    wire [NUM_QUEUES-1:0]    gate_open;
    wire [NUM_QUEUES-1:0]    no_close;
    wire [24*NUM_QUEUES-1:0] close_ticks;
    wire [NUM_QUEUES-1:0]    eligible;
    wire [NUM_QUEUES-1:0]    selected;

    sched_walk #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_sched_walk (
        .clk              (core_clk_gated),
        .rst_n            (core_rst_n[4]),
        .test_mode        (test_mode),
        .core_stop        (core_stop),
        .tick_gray        (tick_gray),
        .cyc_toggle       (cyc_toggle),
        .cyc_tick         (cyc_tick),
        .cycle_ticks      (cycle_ticks),
        .sched_count      (sched_count),
        .sched_swap       (sched_swap),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_space        (cfg_space),
        .cfg_offset       (cfg_offset),
        .cfg_wdata        (cfg_wdata),
        .sched_cfg_done   (sched_cfg_done),
        .sched_cfg_error  (sched_cfg_error),
        .sched_cfg_rdata  (sched_cfg_rdata),
        .swap_pending     (swap_pending),
        .active_table     (active_table),
        .cycle_start_tick (cycle_start_tick),
        .gate_open        (gate_open),
        .no_close         (no_close),
        .close_ticks      (close_ticks)
    );

    genvar queue;
    generate
        for (queue = 0; queue < NUM_QUEUES; queue = queue + 1) begin : g_queue
            out_queue u_out_queue (
                .clk         (core_clk_gated),
                .rst_n       (core_rst_n[5]),
                .nonempty    (q_nonempty[queue]),
                .head_length (q_head_length[12*queue +: 12]),
                .selected    (selected[queue]),
                .idle_slope  (idle_slope[17*queue +: 17]),
                .guard_words (guard_words),
                .gate_open   (gate_open[queue]),
                .no_close    (no_close[queue]),
                .close_ticks (close_ticks[24*queue +: 24]),
                .eligible    (eligible[queue])
            );
        end
    endgenerate

    queue_select #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_queue_select (
        .clk            (core_clk_gated),
        .rst_n          (core_rst_n[5]),
        .core_stop      (core_stop),
        .eligible       (eligible),
        .selected       (selected),
        .link_up        (link_up),
        .bb_credit_init (bb_credit_init),
        .rrdy_rx_gray   (rrdy_rx_gray),
        .frames_pending (tx_frames_pending),
        .sel_ready      (sel_ready),
        .sel_valid      (sel_valid),
        .sel_qid        (sel_qid)
    );

    // SCAN
    // Chains are stitched after placement; until then the outputs are held low.
    assign scan_out = 8'd0;

endmodule
