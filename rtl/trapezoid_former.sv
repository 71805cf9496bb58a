// Trapezoid former

module trapezoid_former #(
    parameter int LANES = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_enable,

    input  logic             entry_valid,
    output logic             entry_ready,
    input  logic             entry_first,
    input  logic [19:0]      entry_intercept,
    input  logic [1:0]       entry_slope,
    input  logic [17:0]      entry_bottom,
    input  logic [17:0]      entry_top,
    input  logic             entry_drop,

    // Lane queues, two words per trapezoid, lanes in turn from lane 0.
    output logic [LANES-1:0] push_valid,
    input  logic [LANES-1:0] push_ready,
    output logic [47:0]      push_data,

    output logic             trapezoid_queued,
    output logic             busy
);

    localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
    localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

    logic        gated_clk;
    logic        activity;

    logic [2:0]  fifo_count;
    logic        fifo_not_empty;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        fifo_full;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0]  fifo_count_next;
    logic        fifo_push;
    logic        fifo_pop;
    logic [59:0] fifo_head;

    logic        edge_valid;
    logic        edge_drop;
    logic        edge_first;
    logic [19:0] edge_intercept;
    logic [1:0]  edge_slope;
    logic [17:0] edge_bottom;
    logic [17:0] edge_top;

    logic        left_valid;
    logic [19:0] left_intercept;
    logic [1:0]  left_slope;
    logic [17:0] left_x;
    logic [17:0] right_x;

    logic        figure_valid;
    logic        figure_drop;
    logic [17:0] figure_x_left;
    logic [17:0] figure_x_right;
    logic [1:0]  figure_left_slope;
    logic [1:0]  figure_right_slope;
    logic [17:0] figure_bottom;
    logic [17:0] figure_top;
    logic        word_index;
    logic [LANE_BITS-1:0] lane;

    logic        lane_ready;
    logic        word_sent;
    logic        figure_free;
    logic        edge_to_left;
    logic        edge_to_figure;
    logic        edge_advance;

    // wake on an entry and stay awake while anything is held
    assign activity = entry_valid
                   || (fifo_count != 3'd0)
                   || edge_valid
                   || left_valid
                   || figure_valid
                   || trapezoid_queued
                   || (entry_ready != (fifo_count_next != 3'd4));

    clock_gate unit_gate (
        .clk(clk),
        .enable(activity),
        .scan_enable(scan_enable),
        .gated_clk(gated_clk)
    );

    // buffer entries, with a registered ready
    assign fifo_push = entry_valid && entry_ready;
    assign fifo_count_next = fifo_count + 3'(fifo_push) - 3'(fifo_pop);

    register_fifo #(
        .WIDTH(60),
        .DEPTH(4)
    ) entries (
        .clk(clk),
        .unit_clk(gated_clk),
        .unit_enable(activity),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .push(fifo_push),
        .push_data({entry_drop, entry_first, entry_intercept, entry_slope, entry_bottom, entry_top}),
        .pop(fifo_pop),
        .head(fifo_head),
        .not_empty(fifo_not_empty),
        .full(fifo_full),
        .count(fifo_count)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_ready <= 1'b1;
        end else begin
            entry_ready <= (fifo_count_next != 3'd4);
        end
    end

    // send word 0 then word 1 to the current lane
    assign lane_ready = push_ready[lane];
    assign word_sent = figure_valid && !figure_drop && lane_ready;
    assign figure_free = !figure_valid || figure_drop || (word_sent && word_index);

    always_comb begin
        push_valid = '0;
        push_valid[lane] = figure_valid && !figure_drop;
        if (word_index) begin
            push_data = {12'd0, figure_top, figure_x_right};
        end else begin
            push_data = {8'd0, figure_right_slope, figure_left_slope, figure_bottom, figure_x_left};
        end
    end

    // pair edges by the even-odd rule
    assign edge_to_left = edge_valid && (edge_first || !left_valid);
    assign edge_to_figure = edge_valid && !edge_first && left_valid && figure_free;
    assign edge_advance = !edge_valid || edge_to_left || edge_to_figure;
    assign fifo_pop = fifo_not_empty && edge_advance;

    // find x at the bottom of the pair, which the right edge's entry gives
    function automatic logic [17:0] x_at(input logic [19:0] intercept, input logic [1:0] slope,
                                         input logic [17:0] y);
        case (slope)
            2'd0: return 18'(intercept - {2'b00, y});
            2'd2: return 18'(intercept + {2'b00, y});
            default: return intercept[17:0];
        endcase
    endfunction

    assign left_x = x_at(left_intercept, left_slope, edge_bottom);
    assign right_x = x_at(edge_intercept, edge_slope, edge_bottom);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_valid <= 1'b0;
            edge_drop <= 1'b0;
            edge_first <= 1'b0;
            edge_intercept <= 20'd0;
            edge_slope <= 2'd0;
            edge_bottom <= 18'd0;
            edge_top <= 18'd0;
        end else begin
            if (edge_advance) begin
                edge_valid <= fifo_pop;
            end
            if (fifo_pop) begin
                edge_drop <= fifo_head[59];
                edge_first <= fifo_head[58];
                edge_intercept <= fifo_head[57:38];
                edge_slope <= fifo_head[37:36];
                edge_bottom <= fifo_head[35:18];
                edge_top <= fifo_head[17:0];
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            left_valid <= 1'b0;
            left_intercept <= 20'd0;
            left_slope <= 2'd0;
            figure_valid <= 1'b0;
            figure_drop <= 1'b0;
            figure_x_left <= 18'd0;
            figure_x_right <= 18'd0;
            figure_left_slope <= 2'd0;
            figure_right_slope <= 2'd0;
            figure_bottom <= 18'd0;
            figure_top <= 18'd0;
            word_index <= 1'b0;
            lane <= '0;
            trapezoid_queued <= 1'b0;
        end else begin
            trapezoid_queued <= word_sent && word_index;

            if (edge_to_left) begin
                left_valid <= 1'b1;
                left_intercept <= edge_intercept;
                left_slope <= edge_slope;
            end else if (edge_to_figure) begin
                left_valid <= 1'b0;
            end

            // drop a pair with no width at either end, one that runs on, or one above a crossing
            if (edge_to_figure) begin
                figure_valid <= 1'b1;
                figure_drop <= ((left_x == right_x) && (left_slope == edge_slope)) || edge_drop;
                figure_x_left <= left_x;
                figure_x_right <= right_x;
                figure_left_slope <= left_slope;
                figure_right_slope <= edge_slope;
                figure_bottom <= edge_bottom;
                figure_top <= edge_top;
            end else if (figure_free) begin
                figure_valid <= 1'b0;
            end

            if (word_sent) begin
                word_index <= !word_index;
                if (word_index) begin
                    lane <= (lane == LAST_LANE) ? '0 : lane + 1'b1;
                end
            end
        end
    end

    assign busy = (fifo_count != 3'd0) || edge_valid || left_valid || figure_valid;

endmodule
