// Link selection among the eligible output queues, with the buffer-to-buffer credit count.
module queue_select #(
    parameter NUM_QUEUES = 16
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  core_stop,

    // QUEUES
    input  wire [NUM_QUEUES-1:0] eligible,
    output wire [NUM_QUEUES-1:0] selected,

    // LINK
    input  wire                  link_up,
    input  wire [3:0]            bb_credit_init,
    input  wire [3:0]            rrdy_rx_gray,
    input  wire [3:0]            frames_pending,

    // TRANSMIT FEED
    input  wire                  sel_ready,
    output wire                  sel_valid,
    output wire [4:0]            sel_qid
);

    reg                  stopped_q;
    reg                  link_up_q;
    reg [3:0]            rrdy_seen_q;
    reg [7:0]            credit_q;
    reg                  armed_q;
    reg                  sel_valid_q;
    reg [4:0]            sel_qid_q;
    reg [NUM_QUEUES-1:0] selected_q;

    // STOP

    wire stop = core_stop || stopped_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stopped_q <= 1'b0;
        else if (core_stop)
            stopped_q <= 1'b1;
    end

    // RECEIVED R_RDY COUNT

    wire [3:0] rrdy_gray_sync;
    wire [3:0] rrdy_count;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_sync_rrdy_rx_gray
            sync_cell u_sync_rrdy_rx_gray (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (rrdy_rx_gray[bit_index]),
                .q     (rrdy_gray_sync[bit_index])
            );

            assign rrdy_count[bit_index] = ^rrdy_gray_sync[3:bit_index];
        end
    endgenerate

    wire [3:0] rrdy_new = rrdy_count - rrdy_seen_q;

    // Every received count is taken as seen, so R_RDYs that arrive while the link is down never
    // reach the credit and the count starts afresh at the rise of link_up.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_up_q <= 1'b0;
            rrdy_seen_q <= 4'd0;
        end else begin
            link_up_q <= link_up;
            rrdy_seen_q <= rrdy_count;
        end
    end

    // SELECTION

    reg [4:0]            highest_qid;
    reg [NUM_QUEUES-1:0] highest_onehot;
    integer              queue_index;

    always @(*) begin
        highest_qid = 5'd0;
        highest_onehot = {NUM_QUEUES{1'b0}};
        for (queue_index = 0; queue_index < NUM_QUEUES; queue_index = queue_index + 1) begin
            if (eligible[queue_index]) begin
                highest_qid = queue_index[4:0];
                highest_onehot = {{(NUM_QUEUES-1){1'b0}}, 1'b1} << queue_index;
            end
        end
    end

    wire take = link_up
             && link_up_q
             && (credit_q != 8'd0)
             && sel_ready
             && armed_q
             && (eligible != {NUM_QUEUES{1'b0}})
             && !stop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_q <= 1'b1;
            sel_valid_q <= 1'b0;
            sel_qid_q <= 5'd0;
            selected_q <= {NUM_QUEUES{1'b0}};
        end else begin
            if (take)
                armed_q <= 1'b0;
            else if (!sel_ready)
                armed_q <= 1'b1;

            sel_valid_q <= take;
            selected_q <= take ? highest_onehot : {NUM_QUEUES{1'b0}};
            if (take)
                sel_qid_q <= highest_qid;
        end
    end

    // LINK CREDIT

    wire [8:0] credit_sum = {1'b0, credit_q} + {5'd0, rrdy_new} - {8'd0, take};

    // Frames selected before the link reset and not yet ended on the wire are sent after it,
    // so they take their credit from the reloaded count.
    wire [4:0] credit_reload = {1'b0, bb_credit_init} - {1'b0, frames_pending};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credit_q <= 8'd0;
        else if (link_up && !link_up_q)
            credit_q <= credit_reload[4] ? 8'd0 : {4'd0, credit_reload[3:0]};
        else if (link_up)
            credit_q <= credit_sum[8] ? 8'hFF : credit_sum[7:0];
    end

    assign sel_valid = sel_valid_q;
    assign sel_qid = sel_qid_q;
    assign selected = selected_q;

    // CHECKS

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        sel_valid_q |-> (selected_q == ({{(NUM_QUEUES-1){1'b0}}, 1'b1} << sel_qid_q)));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        sel_valid_q |=> !sel_valid_q);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !sel_valid_q |-> (selected_q == {NUM_QUEUES{1'b0}}));

endmodule
