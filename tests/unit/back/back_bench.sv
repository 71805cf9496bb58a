// Back-end testbench

module back_bench;

    parameter int LANES = 2;
    parameter int MAX_FIGURES = 4096;

    logic clk;
    logic rst_n;

    logic [LANES-1:0]       push_valid;
    logic [LANES-1:0]       push_ready;
    logic [LANES-1:0][47:0] push_data;
    logic [LANES-1:0]       pop_valid;
    logic [LANES-1:0]       pop_ready;
    logic [LANES-1:0][95:0] pop_data;
    logic [LANES-1:0]       queue_empty;
    logic [LANES-1:0][23:0] limits;
    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0]       lane_ready;
    logic [LANES-1:0][63:0] lane_data;
    logic [LANES-1:0]       lane_narrow;
    logic [LANES-1:0]       lane_first;
    logic [LANES-1:0]       lane_enter;
    logic [LANES-1:0]       lane_idle;

    logic        shot_valid;
    logic        shot_ready;
    logic [63:0] shot_data;
    logic        shot_sent;
    logic        narrow_sent;
    logic        fifo_empty;
    logic        quiet;

    // stimulus, per lane: word 0, word 1, limits
    logic [47:0] figure_low [LANES][MAX_FIGURES];
    logic [47:0] figure_high [LANES][MAX_FIGURES];
    logic [23:0] figure_limits [LANES][MAX_FIGURES];
    int          figure_total [LANES];
    int          pushed_words [LANES];
    int          popped [LANES];

    int          cycle;
    int          ready_mode;
    int          push_gap;
    int          log_file;
    longint      timeout;

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        lane_queue queue (
            .clk(clk),
            .rst_n(rst_n),
            .scan_enable(1'b0),
            .push_valid(push_valid[lane]),
            .push_ready(push_ready[lane]),
            .push_data(push_data[lane]),
            .pop_valid(pop_valid[lane]),
            .pop_ready(pop_ready[lane]),
            .pop_data(pop_data[lane]),
            .empty(queue_empty[lane])
        );

        cutter_lane cutter (
            .clk(clk),
            .rst_n(rst_n),
            .scan_enable(1'b0),
            .limits(limits[lane]),
            .pop_valid(pop_valid[lane]),
            .pop_ready(pop_ready[lane]),
            .pop_data(pop_data[lane]),
            .shot_valid(lane_valid[lane]),
            .shot_ready(lane_ready[lane]),
            .shot_data(lane_data[lane]),
            .shot_narrow(lane_narrow[lane]),
            .shot_first(lane_first[lane]),
            .enter(lane_enter[lane]),
            .idle(lane_idle[lane])
        );
    end

    shot_output #(
        .LANES(LANES)
    ) output_stage (
        .clk(clk),
        .rst_n(rst_n),
        .scan_enable(1'b0),
        .lane_valid(lane_valid),
        .lane_ready(lane_ready),
        .lane_data(lane_data),
        .lane_narrow(lane_narrow),
        .lane_first(lane_first),
        .lane_enter(lane_enter),
        .lane_idle(lane_idle),
        .shot_valid(shot_valid),
        .shot_ready(shot_ready),
        .shot_data(shot_data),
        .shot_sent(shot_sent),
        .narrow_sent(narrow_sent),
        .fifo_empty(fifo_empty),
        .quiet(quiet)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    // load the stimulus
    initial begin
        string path;
        int    file;
        int    lane;
        logic [47:0] low;
        logic [47:0] high;
        logic [23:0] pair;
        for (int index = 0; index < LANES; index++) begin
            figure_total[index] = 0;
        end
        if (!$value$plusargs("stimulus=%s", path)) begin
            $fatal(1, "no +stimulus file");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        while ($fscanf(file, "%d %h %h %h\n", lane, low, high, pair) == 4) begin
            figure_low[lane][figure_total[lane]] = low;
            figure_high[lane][figure_total[lane]] = high;
            figure_limits[lane][figure_total[lane]] = pair;
            figure_total[lane]++;
        end
        $fclose(file);
        if (!$value$plusargs("ready=%d", ready_mode)) begin
            ready_mode = 0;
        end
        if (!$value$plusargs("gap=%d", push_gap)) begin
            push_gap = 0;
        end
        if (!$value$plusargs("log=%s", path)) begin
            $fatal(1, "no +log file");
        end
        log_file = $fopen(path, "w");
        if (!$value$plusargs("timeout=%d", timeout)) begin
            timeout = 200000;
        end
        $display("bench: %0d lanes, ready mode %0d, push gap %0d", LANES, ready_mode, push_gap);
    end

    // Start the reset with a falling edge: a reset that is low from time zero gives the
    // simulator no edge, so no asynchronous reset would be applied.
    initial begin
        rst_n = 1'b1;
        #1 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
    end

    // feed each queue two words per figure, with an optional gap between figures
    for (genvar lane = 0; lane < LANES; lane++) begin : feeders
        int wait_cycles;
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pushed_words[lane] <= 0;
                wait_cycles <= 0;
            end else if (wait_cycles != 0) begin
                wait_cycles <= wait_cycles - 1;
            end else if (push_valid[lane] && push_ready[lane]) begin
                pushed_words[lane] <= pushed_words[lane] + 1;
                if (pushed_words[lane][0]) begin
                    wait_cycles <= push_gap;
                end
            end
        end
        assign push_valid[lane] = rst_n && (wait_cycles == 0) && (pushed_words[lane] < 2 * figure_total[lane]);
        assign push_data[lane] = pushed_words[lane][0] ? figure_high[lane][pushed_words[lane] / 2]
                                                       : figure_low[lane][pushed_words[lane] / 2];

        // give each figure its own limits when its lane takes it from the queue
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                popped[lane] <= 0;
            end else if (pop_valid[lane] && pop_ready[lane]) begin
                popped[lane] <= popped[lane] + 1;
            end
        end
        assign limits[lane] = figure_limits[lane][popped[lane] < MAX_FIGURES ? popped[lane] : 0];
    end

    // drive the port's ready
    always_ff @(posedge clk) begin
        case (ready_mode)
            0: shot_ready <= 1'b1;
            1: shot_ready <= ($urandom_range(3) != 0);
            2: shot_ready <= ((cycle % 1400) >= 700);
            default: shot_ready <= ($urandom_range(1) != 0);
        endcase
    end

    // log lane shots, port shots and entries
    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_valid[lane] && lane_ready[lane]) begin
                    $fwrite(log_file, "L %0d %016h %0d %0d %0d\n", lane, lane_data[lane], lane_narrow[lane],
                            lane_first[lane], cycle);
                end
                if (lane_enter[lane]) begin
                    $fwrite(log_file, "T %0d %0d %0d\n", lane, cycle, quiet);
                end
            end
            if (shot_valid && shot_ready) begin
                $fwrite(log_file, "P %016h %0d\n", shot_data, cycle);
            end
        end
    end

    // stop once every figure has gone and the block is idle
    always_ff @(posedge clk) begin
        logic done;
        cycle <= cycle + 1;
        done = rst_n && quiet && (cycle > 20);
        for (int lane = 0; lane < LANES; lane++) begin
            done = done && (pushed_words[lane] == 2 * figure_total[lane]) && queue_empty[lane] && lane_idle[lane];
        end
        if (done) begin
            $fwrite(log_file, "E %0d\n", cycle);
            $fclose(log_file);
            $display("bench: finished at cycle %0d", cycle);
            $finish;
        end
        if (cycle > timeout) begin
            $fwrite(log_file, "X %0d\n", cycle);
            $fclose(log_file);
            $fatal(1, "bench: timed out at cycle %0d", cycle);
        end
    end

    initial begin
        cycle = 0;
    end

endmodule
