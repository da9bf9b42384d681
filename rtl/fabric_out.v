// Beats to the crossbar from the ingress buffer and the configuration unit, with credits.
module fabric_out (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_stop,

    // LINES FROM INGRESS BUFFER
    input  wire         line_valid,
    input  wire [127:0] line_data,
    input  wire         line_first,
    input  wire         line_last,
    input  wire [1:0]   line_tail,                  // words in the last line, 0 for four
    input  wire [4:0]   line_qid,
    output wire         line_pop,

    // CONFIGURATION ANSWERS
    input  wire         rsp_valid,
    input  wire [63:0]  rsp_data,
    input  wire [7:0]   rsp_be,
    input  wire         rsp_sof,
    input  wire         rsp_eof,
    output wire         rsp_ready,
    input  wire [4:0]   cfg_qid,

    // CROSSBAR
    output wire [63:0]  fab_out_data,
    output wire [7:0]   fab_out_be,
    output wire         fab_out_sof,
    output wire         fab_out_eof,
    output wire [4:0]   fab_out_qid,
    output wire         fab_out_valid,
    input  wire         fab_out_credit,
    output wire         fab_ready,
    output wire         ev_fab_out_frame
);

    localparam [5:0] FABRIC_CREDITS = 6'd32;

    // READY AND CREDITS

    reg       stopped_q;
    reg       ready_q;
    reg       credit_in_q;
    reg [5:0] credit_q;

    wire ready_next = !core_stop && !stopped_q;
    wire can_send = ready_q && !core_stop && (credit_q != 6'd0);
    wire sent;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stopped_q <= 1'b0;
            ready_q <= 1'b0;
            credit_in_q <= 1'b0;
            credit_q <= 6'd0;
        end else begin
            if (core_stop)
                stopped_q <= 1'b1;
            ready_q <= ready_next;
            credit_in_q <= fab_out_credit && ready_q;
            if (!ready_q)
                credit_q <= ready_next ? FABRIC_CREDITS : 6'd0;
            else if (credit_in_q && !sent)
                credit_q <= credit_q + 6'd1;
            else if (sent && !credit_in_q)
                credit_q <= credit_q - 6'd1;
        end
    end

    assign fab_ready = ready_q;

    // FRAME SELECTION

    reg data_mode_q;
    reg answer_mode_q;
    reg answer_older_q;                             // answer waiting since before the data frame
    reg second_beat_q;

    wire boundary = !data_mode_q && !answer_mode_q;
    wire data_ready = line_valid && line_first;
    wire start_answer = boundary && rsp_valid && (answer_older_q || !data_ready);
    wire start_data = boundary && data_ready && !start_answer;

    // DATA BEATS

    wire        single_beat = line_last && ((line_tail == 2'd1) || (line_tail == 2'd2));
    wire        line_end = second_beat_q || single_beat;
    wire        data_send = (data_mode_q || start_data) && line_valid && can_send;
    wire        data_eof = line_last && line_end;
    wire        half_beat = data_eof && line_tail[0];
    wire        data_sof = line_first && !second_beat_q;
    wire [63:0] data_beat = second_beat_q ? line_data[63:0] : line_data[127:64];

    // ANSWER BEATS

    wire answer_window = (answer_mode_q || start_answer) && can_send;
    wire answer_send = answer_window && rsp_valid;

    assign sent = data_send || answer_send;
    assign line_pop = data_send && line_end;
    assign rsp_ready = answer_window;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_mode_q <= 1'b0;
            answer_mode_q <= 1'b0;
            answer_older_q <= 1'b0;
            second_beat_q <= 1'b0;
        end else begin
            if (start_answer)
                answer_older_q <= 1'b0;
            else if (rsp_valid && !answer_mode_q && !(boundary && data_ready))
                answer_older_q <= 1'b1;

            if (start_data)
                data_mode_q <= 1'b1;
            if (data_send) begin
                second_beat_q <= !line_end;
                if (data_eof)
                    data_mode_q <= 1'b0;
            end

            if (start_answer)
                answer_mode_q <= 1'b1;
            if (answer_send && rsp_eof)
                answer_mode_q <= 1'b0;
        end
    end

    // PORT REGISTERS

    reg [63:0] data_q;
    reg [7:0]  be_q;
    reg        sof_q;
    reg        eof_q;
    reg [4:0]  qid_q;
    reg        valid_q;
    reg        frame_event_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q <= 64'd0;
            be_q <= 8'd0;
            sof_q <= 1'b0;
            eof_q <= 1'b0;
            qid_q <= 5'd0;
            valid_q <= 1'b0;
            frame_event_q <= 1'b0;
        end else begin
            valid_q <= sent;
            frame_event_q <= data_send && data_eof;
            sof_q <= 1'b0;
            eof_q <= 1'b0;
            qid_q <= 5'd0;
            if (data_send) begin
                data_q <= data_beat;
                be_q <= half_beat ? 8'hF0 : 8'hFF;
                sof_q <= data_sof;
                eof_q <= data_eof;
                qid_q <= data_sof ? line_qid : 5'd0;
            end else if (answer_send) begin
                data_q <= rsp_data;
                be_q <= rsp_be;
                sof_q <= rsp_sof;
                eof_q <= rsp_eof;
                qid_q <= rsp_sof ? cfg_qid : 5'd0;
            end
        end
    end

    assign fab_out_data = data_q;
    assign fab_out_be = be_q;
    assign fab_out_sof = sof_q;
    assign fab_out_eof = eof_q;
    assign fab_out_qid = qid_q;
    assign fab_out_valid = valid_q;
    assign ev_fab_out_frame = frame_event_q;

    // CHECKS

    // A stop takes the port's outputs down in the next cycle, before its reset can arrive.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) core_stop |=> (!valid_q && !ready_q));

endmodule
