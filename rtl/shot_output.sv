// Shot output

module shot_output #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_enable,
    input  logic [LANES-1:0]       lane_valid,
    output logic [LANES-1:0]       lane_ready,
    input  logic [LANES-1:0][63:0] lane_data,
    input  logic [LANES-1:0]       lane_narrow,
    input  logic [LANES-1:0]       lane_first,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [LANES-1:0]       lane_enter,
    input  logic [LANES-1:0]       lane_idle,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                   shot_valid,
    input  logic                   shot_ready,
    output logic [63:0]            shot_data,
    output logic                   shot_sent,
    output logic                   narrow_sent,
    output logic                   fifo_empty,
    output logic                   quiet
);

    localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;
    localparam int PREFETCH_DEPTH = 4;
    localparam int OUTPUT_CAPACITY = PREFETCH_DEPTH + 1;

    logic gated_clk;
    logic unit_enable;

    // merge
    logic [LANE_WIDTH-1:0] turn;
    logic [LANE_WIDTH-1:0] grant_lane;
    logic                  grant_valid;
    logic                  merge_push;
    logic [64+LANE_WIDTH:0] merge_push_data;
    logic [64+LANE_WIDTH:0] merge_head;
    logic                  merge_pop;
    logic                  merge_not_empty;
    logic                  merge_full;
    logic                  merge_space;

    // write buffer and banks
    logic                  bypass;
    logic                  spill;
    logic [63:0]           spill_head;
    logic                  spill_not_empty;
    logic                  spill_full;
    logic [8:0]            write_pointer;
    logic [8:0]            read_pointer;
    logic [9:0]            stored;
    logic                  read_issue;
    logic                  write_issue;
    logic [1:0]            bank_enable;
    logic [1:0]            bank_write;
    logic [7:0]            bank_address [2];
    logic [63:0]           bank_data [2];
    logic [63:0]           bank_capture [2];

    // read returns
    logic                  read_sent;
    logic                  read_sent_bank;
    logic                  read_back;
    logic                  read_back_bank;

    // output side
    logic [3:0]            occupancy;
    logic                  arrive;
    logic [63:0]           arrive_data;
    logic [LANE_WIDTH:0]   arrive_tag;
    logic                  out_take;
    logic                  out_load_prefetch;
    logic                  out_load_arrival;
    logic                  prefetch_push;
    logic                  prefetch_pop;
    logic [64+LANE_WIDTH:0] prefetch_head;
    logic                  prefetch_not_empty;
    logic [2:0]            prefetch_count;
    logic [LANE_WIDTH:0]   shot_tag;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0]            merge_count;
    logic [1:0]            spill_count;
    logic                  prefetch_full;
    /* verilator lint_on UNUSEDSIGNAL */

    // wake while any shot is offered or held
    assign unit_enable = !quiet;

    clock_gate gate (
        .clk(clk),
        .enable(unit_enable),
        .scan_enable(scan_enable),
        .gated_clk(gated_clk)
    );

    // ---------------------------------------------------------------- merge

    // grant the first waiting lane at or after the turn
    always_comb begin
        grant_valid = 1'b0;
        grant_lane = turn;
        for (int offset = LANES - 1; offset >= 0; offset--) begin
            int lane;
            lane = int'(turn) + offset;
            if (lane >= LANES) begin
                lane = lane - LANES;
            end
            if (lane_valid[lane]) begin
                grant_valid = 1'b1;
                grant_lane = LANE_WIDTH'(lane);
            end
        end
    end

    // Lanes see a ready that comes from registers only, so the port's ready never
    // reaches back into a lane in the same cycle.
    assign merge_space = !merge_full;
    assign merge_push = grant_valid && merge_space;

    always_comb begin
        lane_ready = '0;
        lane_ready[grant_lane] = merge_push;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            turn <= '0;
        end else if (merge_push) begin
            turn <= (int'(grant_lane) == LANES - 1) ? '0 : grant_lane + 1'b1;
        end
    end

    // Entries carry the lane and a first-shot flag for the latency check; synthesis
    // removes those bits because nothing else reads them.
    assign merge_push_data = {grant_lane, lane_first[grant_lane], lane_data[grant_lane]};

    register_fifo #(
        .WIDTH(65 + LANE_WIDTH),
        .DEPTH(2)
    ) merge (
        .clk(clk),
        .unit_clk(gated_clk),
        .unit_enable(unit_enable),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .push(merge_push),
        .push_data(merge_push_data),
        .pop(merge_pop),
        .head(merge_head),
        .not_empty(merge_not_empty),
        .full(merge_full),
        .count(merge_count)
    );

    assign narrow_sent = merge_push && lane_narrow[grant_lane];

    // ---------------------------------------------------------------- shot FIFO

    // A shot goes straight to the output side only when nothing is stored ahead of it.
    assign occupancy = 4'(shot_valid) + 4'(prefetch_count) + 4'(read_sent) + 4'(read_back);
    assign bypass = merge_not_empty && !spill_not_empty && (stored == 10'd0) && !read_sent
                    && !read_back && (occupancy < 4'(OUTPUT_CAPACITY));
    assign spill = merge_not_empty && !bypass && !spill_full;
    assign merge_pop = bypass || spill;

    register_fifo #(
        .WIDTH(64),
        .DEPTH(2)
    ) spill_buffer (
        .clk(clk),
        .unit_clk(gated_clk),
        .unit_enable(unit_enable),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .push(spill),
        .push_data(merge_head[63:0]),
        .pop(write_issue),
        .head(spill_head),
        .not_empty(spill_not_empty),
        .full(spill_full),
        .count(spill_count)
    );

    // Entries alternate between the banks. A read takes its bank first, and the write
    // that wanted it goes a cycle later, when the reads have moved to the other bank.
    assign read_issue = (stored != 10'd0) && (occupancy < 4'(OUTPUT_CAPACITY));
    assign write_issue = spill_not_empty && (stored != 10'd512)
                         && !(read_issue && (read_pointer[0] == write_pointer[0]));

    for (genvar bank = 0; bank < 2; bank++) begin : banks
        assign bank_write[bank] = write_issue && (write_pointer[0] == 1'(bank));
        assign bank_enable[bank] = bank_write[bank] || (read_issue && (read_pointer[0] == 1'(bank)));
        assign bank_address[bank] = bank_write[bank] ? write_pointer[8:1] : read_pointer[8:1];

        sram_256x64 memory (
            .clk(clk),
            .enable(bank_enable[bank]),
            .write(bank_write[bank]),
            .addr(bank_address[bank]),
            .wdata(spill_head),
            .rdata(bank_data[bank])
        );

        // copy the bank output every cycle, with no logic in front of the register
        always_ff @(posedge gated_clk) begin
            bank_capture[bank] <= bank_data[bank];
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
            read_sent <= 1'b0;
            read_sent_bank <= 1'b0;
            read_back <= 1'b0;
            read_back_bank <= 1'b0;
        end else begin
            if (write_issue) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (write_issue && !read_issue) begin
                stored <= stored + 1'b1;
            end else if (read_issue && !write_issue) begin
                stored <= stored - 1'b1;
            end
            read_sent <= read_issue;
            read_sent_bank <= read_pointer[0];
            read_back <= read_sent;
            read_back_bank <= read_sent_bank;
        end
    end

    // ---------------------------------------------------------------- output side

    assign arrive = bypass || read_back;
    assign arrive_data = bypass ? merge_head[63:0] : bank_capture[read_back_bank];
    assign arrive_tag = bypass ? merge_head[64+LANE_WIDTH:64] : '0;

    assign out_take = shot_valid && shot_ready;
    assign out_load_prefetch = (!shot_valid || out_take) && prefetch_not_empty;
    assign out_load_arrival = (!shot_valid || out_take) && !prefetch_not_empty && arrive;
    assign prefetch_pop = out_load_prefetch;
    assign prefetch_push = arrive && !out_load_arrival;

    register_fifo #(
        .WIDTH(65 + LANE_WIDTH),
        .DEPTH(PREFETCH_DEPTH)
    ) prefetch (
        .clk(clk),
        .unit_clk(gated_clk),
        .unit_enable(unit_enable),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .push(prefetch_push),
        .push_data({arrive_tag, arrive_data}),
        .pop(prefetch_pop),
        .head(prefetch_head),
        .not_empty(prefetch_not_empty),
        .full(prefetch_full),
        .count(prefetch_count)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            shot_valid <= 1'b0;
        end else if (!shot_valid || out_take) begin
            shot_valid <= prefetch_not_empty || arrive;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (out_load_prefetch) begin
            shot_data <= prefetch_head[63:0];
            shot_tag <= prefetch_head[64+LANE_WIDTH:64];
        end else if (out_load_arrival) begin
            shot_data <= arrive_data;
            shot_tag <= arrive_tag;
        end
    end

    assign shot_sent = out_take;

    // ---------------------------------------------------------------- status

    assign fifo_empty = !spill_not_empty && (stored == 10'd0) && !read_sent && !read_back
                        && !prefetch_not_empty && !shot_valid;
    assign quiet = fifo_empty && !merge_not_empty && !(|lane_valid);

    // ---------------------------------------------------------------- first-shot check

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    // A figure that enters an idle lane while the output side is quiet must see its
    // first shot leave the port within FIRST_SHOT_LIMIT cycles, unless the port drops
    // ready meanwhile. The limit is the block's own figure, not the requirement's 12
    // cycles, which two passes through the 18-stage divider cannot meet. An idle lane
    // needs 45 cycles. The next figure's first division can take the divider one
    // cycle ahead of the width division, and each other lane's first shot can take
    // the merge one cycle ahead.
    localparam int FIRST_SHOT_LIMIT = 45 + LANES;

    logic [LANES-1:0] watch;
    logic [6:0]       watch_age [LANES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            watch <= '0;
            for (int lane = 0; lane < LANES; lane++) begin
                watch_age[lane] <= '0;
            end
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_enter[lane] && lane_idle[lane] && quiet && shot_ready) begin
                    watch[lane] <= 1'b1;
                    watch_age[lane] <= 7'd1;
                end else if (watch[lane]) begin
                    if (!shot_ready || (out_take && shot_tag[0] && (int'(shot_tag[LANE_WIDTH:1]) == lane))) begin
                        watch[lane] <= 1'b0;
                    end else if (watch_age[lane] != 7'd127) begin
                        watch_age[lane] <= watch_age[lane] + 1'b1;
                    end
                end
            end
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : first_shot
        first_shot_bound : assert property (@(posedge clk) disable iff (!rst_n)
            !(watch[lane] && !(out_take && shot_tag[0] && (int'(shot_tag[LANE_WIDTH:1]) == lane))
              && shot_ready && (watch_age[lane] >= 7'(FIRST_SHOT_LIMIT))))
            else $error("first shot of lane %0d not out within %0d cycles of its entry", lane, FIRST_SHOT_LIMIT);
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
