// Lane queue

module lane_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        push_valid,
    output logic        push_ready,
    input  logic [47:0] push_data,
    output logic        pop_valid,
    input  logic        pop_ready,
    output logic [95:0] pop_data,
    output logic        empty
);

    logic gated_clk;
    logic unit_enable;

    logic        inbox_pop;
    logic [47:0] inbox_head;
    logic        inbox_not_empty;
    logic        inbox_full;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0]  inbox_count;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic [8:0]  stored;
    logic        last_was_read;

    logic        read_allowed;
    logic        write_allowed;
    logic        read_issue;
    logic        write_issue;
    logic [47:0] memory_data;

    logic        read_sent;
    logic        read_sent_odd;
    logic        read_back;
    logic        read_back_odd;
    logic [47:0] read_word;
    logic [1:0]  words_claimed;
    logic [1:0]  words_claimed_now;
    logic        low_held;
    logic [47:0] low_word;
    logic        high_ready;
    logic        high_arrives;
    logic        transfer;

    // wake on a push or on anything held
    assign unit_enable = push_valid || !empty;

    clock_gate gate (
        .clk(clk),
        .enable(unit_enable),
        .scan_enable(scan_enable),
        .gated_clk(gated_clk)
    );

    // buffer pushes while the port reads
    register_fifo #(
        .WIDTH(48),
        .DEPTH(4)
    ) inbox (
        .clk(clk),
        .unit_clk(gated_clk),
        .unit_enable(unit_enable),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .push(push_valid && push_ready),
        .push_data(push_data),
        .pop(inbox_pop),
        .head(inbox_head),
        .not_empty(inbox_not_empty),
        .full(inbox_full),
        .count(inbox_count)
    );

    assign push_ready = !inbox_full;

    // Claim at most the two words of the next trapezoid, since the memory output is
    // the only place that holds the second word until the output register is free.
    assign transfer = low_held && (high_ready || high_arrives) && (!pop_valid || pop_ready);
    assign words_claimed_now = transfer ? 2'd0 : words_claimed;
    assign read_allowed = (stored != 9'd0) && (words_claimed_now != 2'd2);
    assign write_allowed = inbox_not_empty && (stored != 9'd256);

    // alternate the port when both sides wait
    always_comb begin
        read_issue = 1'b0;
        write_issue = 1'b0;
        if (read_allowed && write_allowed) begin
            read_issue = !last_was_read;
            write_issue = last_was_read;
        end else begin
            read_issue = read_allowed;
            write_issue = write_allowed;
        end
    end

    assign inbox_pop = write_issue;

    sram_256x48 memory (
        .clk(clk),
        .enable(read_issue || write_issue),
        .write(write_issue),
        .addr(write_issue ? write_pointer : read_pointer),
        .wdata(inbox_head),
        .rdata(memory_data)
    );

    // port bookkeeping
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
            last_was_read <= 1'b0;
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
            if (read_issue || write_issue) begin
                last_was_read <= read_issue;
            end
        end
    end

    // Copy the memory output every cycle: it holds until the next read, and no logic
    // may sit between the memory and this register.
    always_ff @(posedge gated_clk) begin
        read_word <= memory_data;
    end

    assign high_arrives = read_back && read_back_odd;

    // read pipeline and assembly
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sent <= 1'b0;
            read_sent_odd <= 1'b0;
            read_back <= 1'b0;
            read_back_odd <= 1'b0;
            words_claimed <= '0;
            low_held <= 1'b0;
            high_ready <= 1'b0;
            pop_valid <= 1'b0;
        end else begin
            read_sent <= read_issue;
            read_sent_odd <= read_pointer[0];
            read_back <= read_sent;
            read_back_odd <= read_sent_odd;
            words_claimed <= words_claimed_now + {1'b0, read_issue};

            if (read_back && !read_back_odd) begin
                low_held <= 1'b1;
            end else if (transfer) begin
                low_held <= 1'b0;
            end

            if (transfer) begin
                high_ready <= 1'b0;
            end else if (high_arrives) begin
                high_ready <= 1'b1;
            end

            if (transfer) begin
                pop_valid <= 1'b1;
            end else if (pop_ready) begin
                pop_valid <= 1'b0;
            end
        end
    end

    // word registers
    always_ff @(posedge gated_clk) begin
        if (read_back && !read_back_odd) begin
            low_word <= read_word;
        end
        if (transfer) begin
            pop_data <= {read_word, low_word};
        end
    end

    assign empty = !inbox_not_empty && (stored == 9'd0) && (words_claimed == 2'd0) && !pop_valid;

endmodule
