// Cutter lane

module cutter_lane #(
    parameter int STAGING_DEPTH = 5,
    parameter int FIGURE_DEPTH = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic [23:0] limits,
    input  logic        pop_valid,
    output logic        pop_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [95:0] pop_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        shot_valid,
    input  logic        shot_ready,
    output logic [63:0] shot_data,
    output logic        shot_narrow,
    output logic        shot_first,
    output logic        enter,
    output logic        idle
);

    localparam logic [1:0] SLOPE_135 = 2'd0;
    localparam logic [1:0] SLOPE_45 = 2'd2;

    localparam logic [1:0] PHASE_LEFT = 2'd0;
    localparam logic [1:0] PHASE_RECTANGLE = 2'd1;
    localparam logic [1:0] PHASE_RIGHT = 2'd2;

    logic gated_clk;
    logic unit_enable;
    logic active;

    // staging register
    logic        staging_valid;
    logic        staging_drop;
    logic [17:0] staging_x_left;
    logic [17:0] staging_y_bottom;
    logic [1:0]  staging_left_slope;
    logic [1:0]  staging_right_slope;
    logic [11:0] staging_maximum;
    logic [11:0] staging_minimum;
    logic [12:0] staging_reach;
    logic [17:0] staging_height;
    logic [17:0] staging_width;
    logic [11:0] staging_cap;
    logic        staging_issue;
    logic        staging_free;

    // divider
    logic        divider_in_valid;
    logic        divider_in_ready;
    logic [17:0] divider_in_length;
    logic [11:0] divider_in_cap;
    logic [2:0]  divider_in_tag;
    logic        divider_out_valid;
    logic        divider_out_ready;
    logic [17:0] divider_out_count;
    logic [11:0] divider_out_size;
    logic [17:0] divider_out_remainder;
    logic [2:0]  divider_out_tag;
    logic        divider_busy;
    logic        divider_out_height;

    // staged figures and their slice divisions
    /* verilator lint_off UNUSEDSIGNAL */
    logic [$clog2(STAGING_DEPTH+1)-1:0] record_count;
    logic        division_full;
    logic [$clog2(STAGING_DEPTH+1)-1:0] division_count;
    logic [$clog2(FIGURE_DEPTH+1)-1:0] figure_count;
    logic [1:0]  slice_count;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [81:0] record_head;
    logic        record_not_empty;
    logic        record_full;
    logic [47:0] division_head;
    logic        division_not_empty;

    // slice generator
    logic        generator_active;
    logic        generator_load;
    logic        generator_issue;
    logic        generator_first;
    logic [17:0] generator_slices;
    logic [17:0] generator_plus;
    logic        generator_taller;
    logic [17:0] generator_width;
    logic [11:0] generator_size;
    logic [11:0] generator_size_plus;
    logic [1:0]  generator_left_slope;
    logic [1:0]  generator_right_slope;
    logic [11:0] generator_maximum;
    logic [11:0] generator_height;
    logic        generator_plus_left;
    logic [17:0] generator_cut;
    logic [17:0] generator_slice_width;
    logic [17:0] generator_step;

    // figures handed to the emitter
    logic [63:0] figure_push_data;
    logic [63:0] figure_head;
    logic        figure_pop;
    logic        figure_not_empty;
    logic        figure_full;

    // slice divisions handed to the emitter
    logic [49:0] slice_head;
    logic        slice_pop;
    logic        slice_not_empty;
    logic        slice_full;

    // prepared slice
    logic        prepared_valid;
    logic        prepared_first;
    logic [17:0] prepared_y;
    logic [11:0] prepared_height;
    logic [11:0] prepared_minimum;
    logic        prepared_has_left;
    logic [17:0] prepared_left_x;
    logic [2:0]  prepared_left_shape;
    logic        prepared_has_right;
    // Hold only the right slope: bit 0 of the right shape code is always set, and synthesis
    // ties such an unreset bit to 1, which differs from the RTL until its first load.
    logic        prepared_right_at_45;
    logic [17:0] prepared_cursor;
    logic [17:0] prepared_pieces;
    logic [11:0] prepared_piece;
    logic [17:0] prepared_plus;
    logic        prepare;

    // running position of the figure being prepared
    logic [17:0] running_y;
    logic [17:0] running_left;
    logic [1:0]  running_left_slope;
    logic [1:0]  running_right_slope;
    logic [11:0] running_size;
    logic [11:0] running_minimum;

    // shot stepper
    logic        step_valid;
    logic        step_first;
    logic [1:0]  step_phase;
    logic [17:0] step_y;
    logic [11:0] step_height;
    logic [11:0] step_minimum;
    logic        step_has_right;
    logic [17:0] step_left_x;
    logic [2:0]  step_left_shape;
    logic        step_right_at_45;
    logic [17:0] step_cursor;
    logic [17:0] step_pieces;
    logic [11:0] step_piece;
    logic [17:0] step_plus;
    logic        step_advance;
    logic        step_slice_done;
    logic        step_load;
    logic [17:0] shot_x;
    logic [11:0] shot_width;
    logic [2:0]  shot_shape;

    // wake on a trapezoid at the queue or on any work held
    assign unit_enable = pop_valid || active;

    clock_gate gate (
        .clk(clk),
        .enable(unit_enable),
        .scan_enable(scan_enable),
        .gated_clk(gated_clk)
    );

    // ---------------------------------------------------------------- staging

    // take a trapezoid and its limits from the queue
    assign pop_ready = staging_free;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            staging_valid <= 1'b0;
        end else if (staging_free) begin
            staging_valid <= pop_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        logic [17:0] x_left;
        logic [17:0] y_bottom;
        logic [17:0] x_right;
        logic [17:0] y_top;
        logic [1:0]  left_slope;
        logic [1:0]  right_slope;
        x_left = pop_data[17:0];
        y_bottom = pop_data[35:18];
        left_slope = pop_data[37:36];
        right_slope = pop_data[39:38];
        x_right = pop_data[65:48];
        y_top = pop_data[83:66];
        if (staging_free && pop_valid) begin
            staging_x_left <= x_left;
            staging_y_bottom <= y_bottom;
            staging_left_slope <= left_slope;
            staging_right_slope <= right_slope;
            staging_maximum <= limits[11:0];
            staging_minimum <= limits[23:12];
            staging_reach <= {1'b0, limits[11:0]} + {1'b0, limits[23:12]};
            staging_height <= y_top - y_bottom;
            staging_width <= x_right - x_left;
            // Drop a figure with no height, or one whose width stays zero: it has no shot,
            // and an empty parallelogram would set a slice cap of zero.
            staging_drop <= (y_top == y_bottom) || ((x_right == x_left) && (left_slope == right_slope));
        end
    end

    // Cap a sloped parallelogram's slices so that the rectangle between its triangles
    // keeps the minimum width, or at its width when it is below twice the minimum.
    // The sum of the limits is registered at the take, so every compare here starts
    // from flops and the cap adds one compare and a select ahead of the divider.
    always_comb begin
        logic        wide;
        logic [11:0] gap;
        staging_cap = staging_maximum;
        wide = (staging_width >= {5'd0, staging_minimum, 1'b0});
        gap = staging_width[11:0] - staging_minimum;
        if ((staging_left_slope == staging_right_slope) && (staging_left_slope != 2'd1)) begin
            if (wide) begin
                if (staging_width < {5'd0, staging_reach}) begin
                    staging_cap = gap;
                end
            end else if (staging_width < {6'd0, staging_maximum}) begin
                staging_cap = staging_width[11:0];
            end
        end
    end

    // The slice division of a staged figure goes ahead of slice work, and only when its
    // result has a place: a result that could not leave the divider would stall it.
    assign staging_issue = staging_valid && !staging_drop && !record_full && divider_in_ready;
    assign staging_free = !staging_valid || staging_drop || staging_issue;

    register_fifo #(
        .WIDTH(82),
        .DEPTH(STAGING_DEPTH)
    ) records (
        .clk(clk),
        .unit_clk(gated_clk),
        .unit_enable(unit_enable),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .push(staging_issue),
        .push_data({staging_x_left, staging_width, staging_y_bottom, staging_left_slope,
                    staging_right_slope, staging_maximum, staging_minimum}),
        .pop(generator_load),
        .head(record_head),
        .not_empty(record_not_empty),
        .full(record_full),
        .count(record_count)
    );

    register_fifo #(
        .WIDTH(48),
        .DEPTH(STAGING_DEPTH)
    ) divisions (
        .clk(clk),
        .unit_clk(gated_clk),
        .unit_enable(unit_enable),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .push(divider_out_valid && divider_out_height),
        .push_data({divider_out_count, divider_out_size, divider_out_remainder}),
        .pop(generator_load),
        .head(division_head),
        .not_empty(division_not_empty),
        .full(division_full),
        .count(division_count)
    );

    // ---------------------------------------------------------------- divider

    // Tag bits: [2] slice height division, [1] first slice, [0] taller slice.
    assign divider_in_valid = staging_issue || generator_issue;
    assign divider_in_length = staging_issue ? staging_height : generator_slice_width;
    assign divider_in_cap = staging_issue ? staging_cap : generator_maximum;
    assign divider_in_tag = staging_issue ? 3'b100 : {1'b0, generator_first, generator_taller};

    assign divider_out_height = divider_out_tag[2];
    assign divider_out_ready = divider_out_height || !slice_full;

    even_divider #(
        .TAG_WIDTH(3)
    ) divider (
        .clk(clk),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .in_valid(divider_in_valid),
        .in_ready(divider_in_ready),
        .in_length(divider_in_length),
        .in_cap(divider_in_cap),
        .in_tag(divider_in_tag),
        .out_valid(divider_out_valid),
        .out_ready(divider_out_ready),
        .out_count(divider_out_count),
        .out_size(divider_out_size),
        .out_remainder(divider_out_remainder),
        .out_tag(divider_out_tag),
        .busy(divider_busy)
    );

    // ---------------------------------------------------------------- slice generator

    // start a figure once its slice division is back
    assign generator_load = !generator_active && division_not_empty && !figure_full;
    assign generator_issue = generator_active && !staging_issue && divider_in_ready;

    // Keep the slice height in a register, so the width subtraction starts from flops.
    // The count of taller slices excludes the current one.
    assign generator_plus_left = (generator_plus != 18'd0);

    always_comb begin
        logic [1:0] sloped_inward;
        sloped_inward = {1'b0, (generator_left_slope == SLOPE_45)} + {1'b0, (generator_right_slope == SLOPE_135)};
        generator_cut = '0;
        if (sloped_inward == 2'd1) begin
            generator_cut = {6'd0, generator_height};
        end else if (sloped_inward == 2'd2) begin
            generator_cut = {5'd0, generator_height, 1'b0};
        end
    end

    // Clamp a negative width to zero, so a malformed figure cannot ask for 2^18 pieces.
    always_comb begin
        logic [18:0] difference;
        difference = {1'b0, generator_width} - {1'b0, generator_cut};
        generator_slice_width = difference[18] ? 18'd0 : difference[17:0];
    end

    // the width at the next slice moves by each sloped side
    always_comb begin
        logic [17:0] height;
        height = {6'd0, generator_height};
        generator_step = generator_width;
        if (generator_right_slope == SLOPE_45) begin
            generator_step = generator_step + height;
        end else if (generator_right_slope == SLOPE_135) begin
            generator_step = generator_step - height;
        end
        if (generator_left_slope == SLOPE_45) begin
            generator_step = generator_step - height;
        end else if (generator_left_slope == SLOPE_135) begin
            generator_step = generator_step + height;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            generator_active <= 1'b0;
        end else if (generator_load) begin
            generator_active <= 1'b1;
        end else if (generator_issue && (generator_slices == 18'd1)) begin
            generator_active <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (generator_load) begin
            generator_first <= 1'b1;
            generator_slices <= division_head[47:30];
            generator_size <= division_head[29:18];
            generator_size_plus <= division_head[29:18] + 1'b1;
            generator_taller <= (division_head[17:0] != 18'd0);
            generator_height <= (division_head[17:0] != 18'd0) ? division_head[29:18] + 1'b1 : division_head[29:18];
            generator_plus <= (division_head[17:0] != 18'd0) ? division_head[17:0] - 1'b1 : 18'd0;
            generator_width <= record_head[63:46];
            generator_left_slope <= record_head[27:26];
            generator_right_slope <= record_head[25:24];
            generator_maximum <= record_head[23:12];
        end else if (generator_issue) begin
            generator_first <= 1'b0;
            generator_slices <= generator_slices - 1'b1;
            if (generator_plus_left) begin
                generator_plus <= generator_plus - 1'b1;
            end
            generator_taller <= generator_plus_left;
            generator_height <= generator_plus_left ? generator_size_plus : generator_size;
            generator_width <= generator_step;
        end
    end

    // Pass the figure's corner, slopes, slice size and minimum to the emitter. It needs no
    // right edge: the right triangle sits where the rectangle pieces end.
    assign figure_push_data = {record_head[81:64], record_head[45:24], division_head[29:18], record_head[11:0]};

    register_fifo #(
        .WIDTH(64),
        .DEPTH(FIGURE_DEPTH)
    ) figures (
        .clk(clk),
        .unit_clk(gated_clk),
        .unit_enable(unit_enable),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .push(generator_load),
        .push_data(figure_push_data),
        .pop(figure_pop),
        .head(figure_head),
        .not_empty(figure_not_empty),
        .full(figure_full),
        .count(figure_count)
    );

    register_fifo #(
        .WIDTH(50),
        .DEPTH(2)
    ) slices (
        .clk(clk),
        .unit_clk(gated_clk),
        .unit_enable(unit_enable),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .push(divider_out_valid && !divider_out_height && !slice_full),
        .push_data({divider_out_count, divider_out_size, divider_out_remainder, divider_out_tag[1:0]}),
        .pop(slice_pop),
        .head(slice_head),
        .not_empty(slice_not_empty),
        .full(slice_full),
        .count(slice_count)
    );

    // ---------------------------------------------------------------- slice preparation

    assign prepare = slice_not_empty && (!prepared_valid || step_load);
    assign slice_pop = prepare;
    assign figure_pop = prepare && slice_head[1];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            prepared_valid <= 1'b0;
        end else if (prepare) begin
            prepared_valid <= 1'b1;
        end else if (step_load) begin
            prepared_valid <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        logic        first;
        logic [17:0] y;
        logic [17:0] left;
        logic [1:0]  left_slope;
        logic [1:0]  right_slope;
        logic [11:0] size;
        logic [11:0] minimum;
        logic [11:0] height;
        logic [17:0] left_after;
        first = slice_head[1];
        y = first ? figure_head[45:28] : running_y;
        left = first ? figure_head[63:46] : running_left;
        left_slope = first ? figure_head[27:26] : running_left_slope;
        right_slope = first ? figure_head[25:24] : running_right_slope;
        size = first ? figure_head[23:12] : running_size;
        minimum = first ? figure_head[11:0] : running_minimum;
        height = size + {11'd0, slice_head[0]};
        left_after = left;
        if (left_slope == SLOPE_45) begin
            left_after = left + {6'd0, height};
        end else if (left_slope == SLOPE_135) begin
            left_after = left - {6'd0, height};
        end
        if (prepare) begin
            running_y <= y + {6'd0, height};
            running_left <= left_after;
            running_left_slope <= left_slope;
            running_right_slope <= right_slope;
            running_size <= size;
            running_minimum <= minimum;

            prepared_first <= first;
            prepared_y <= y;
            prepared_height <= height;
            prepared_minimum <= minimum;
            prepared_has_left <= (left_slope == SLOPE_45) || (left_slope == SLOPE_135);
            prepared_left_x <= (left_slope == SLOPE_135) ? left_after : left;
            prepared_left_shape <= (left_slope == SLOPE_45) ? 3'd2 : 3'd4;
            prepared_has_right <= (right_slope == SLOPE_45) || (right_slope == SLOPE_135);
            prepared_right_at_45 <= (right_slope == SLOPE_45);
            prepared_cursor <= (left_slope == SLOPE_45) ? left_after : left;
            prepared_pieces <= slice_head[49:32];
            prepared_piece <= slice_head[31:20];
            prepared_plus <= slice_head[19:2];
        end
    end

    // ---------------------------------------------------------------- shot stepper

    assign step_advance = step_valid && (!shot_valid || shot_ready);

    // the slice ends on its right triangle, or on its last piece when it has none
    always_comb begin
        step_slice_done = 1'b0;
        if (step_phase == PHASE_RIGHT) begin
            step_slice_done = 1'b1;
        end else if (!step_has_right) begin
            if (step_phase == PHASE_RECTANGLE) begin
                step_slice_done = (step_pieces == 18'd1);
            end else begin
                step_slice_done = (step_pieces == 18'd0);
            end
        end
    end

    // A new slice loads only as the last shot of the current one leaves, so a figure
    // enters the lane with no shot of the one before it left to make.
    assign step_load = prepared_valid && (!step_valid || (step_advance && step_slice_done));
    assign enter = pop_valid && pop_ready;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
        end else if (step_load) begin
            step_valid <= 1'b1;
        end else if (step_advance && step_slice_done) begin
            step_valid <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (step_load) begin
            step_first <= prepared_first;
            step_y <= prepared_y;
            step_height <= prepared_height;
            step_minimum <= prepared_minimum;
            step_has_right <= prepared_has_right;
            step_left_x <= prepared_left_x;
            step_left_shape <= prepared_left_shape;
            step_right_at_45 <= prepared_right_at_45;
            step_cursor <= prepared_cursor;
            step_pieces <= prepared_pieces;
            step_piece <= prepared_piece;
            step_plus <= prepared_plus;
            if (prepared_has_left) begin
                step_phase <= PHASE_LEFT;
            end else if (prepared_pieces != 18'd0) begin
                step_phase <= PHASE_RECTANGLE;
            end else begin
                step_phase <= PHASE_RIGHT;
            end
        end else if (step_advance) begin
            step_first <= 1'b0;
            if (step_phase == PHASE_LEFT) begin
                step_phase <= (step_pieces != 18'd0) ? PHASE_RECTANGLE : PHASE_RIGHT;
            end else if (step_phase == PHASE_RECTANGLE) begin
                step_cursor <= step_cursor + {6'd0, shot_width};
                step_pieces <= step_pieces - 1'b1;
                if (step_plus != 18'd0) begin
                    step_plus <= step_plus - 1'b1;
                end
                if (step_pieces == 18'd1) begin
                    step_phase <= PHASE_RIGHT;
                end
            end
        end
    end

    // select the shot of the current phase
    always_comb begin
        shot_x = step_cursor;
        shot_width = step_piece + {11'd0, (step_plus != 18'd0)};
        shot_shape = 3'd0;
        if (step_phase == PHASE_LEFT) begin
            shot_x = step_left_x;
            shot_width = step_height;
            shot_shape = step_left_shape;
        end else if (step_phase == PHASE_RIGHT) begin
            shot_x = step_cursor;
            shot_width = step_height;
            shot_shape = step_right_at_45 ? 3'd3 : 3'd1;
        end
    end

    // output register
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            shot_valid <= 1'b0;
        end else if (step_advance) begin
            shot_valid <= 1'b1;
        end else if (shot_ready) begin
            shot_valid <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (step_advance) begin
            shot_data <= {1'b0, shot_shape, step_height, shot_width, step_y, shot_x};
            shot_narrow <= (shot_width < step_minimum) || (step_height < step_minimum);
            shot_first <= step_first;
        end
    end

    assign active = staging_valid || record_not_empty || generator_active || figure_not_empty
                    || slice_not_empty || prepared_valid || step_valid || shot_valid
                    || divider_busy;
    assign idle = !active;

endmodule
