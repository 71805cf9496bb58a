// Front-end unit testbench

`timescale 1ns / 1ps

module front_tb;

    parameter int LANES = 2;
    localparam int MAX_WORDS = 65536;

    logic clk;
    logic rst_n;

    logic        vertex_valid;
    logic [47:0] vertex_data;
    logic        vertex_ready;

    logic        polygon_valid;
    logic        polygon_ready;
    logic        polygon_bank;
    logic [8:0]  polygon_count;
    logic        bank_release;
    logic        vertex_read_enable;
    logic        vertex_read_bank;
    logic [7:0]  vertex_read_index;
    logic [35:0] vertex_read_data;
    logic        polygon_accepted;
    logic        polygon_malformed;
    logic        buffer_holds_polygon;
    logic        loader_busy;

    logic        list_valid;
    logic        list_ready;
    logic [7:0]  list_head;
    logic [8:0]  list_count;
    logic        event_phase;
    logic        event_list_active;
    logic        event_read_enable;
    logic [7:0]  event_read_slot;
    logic [63:0] event_read_data;
    logic        retire_valid;
    logic [7:0]  retire_slot;
    logic        sorter_busy;

    logic        entry_valid;
    logic        entry_ready;
    logic        entry_first;
    logic [19:0] entry_intercept;
    logic [1:0]  entry_slope;
    logic [17:0] entry_bottom;
    logic [17:0] entry_top;
    logic        entry_drop;
    logic        polygon_done;
    logic        polygon_crossed;
    logic        updater_busy;

    logic [LANES-1:0] push_valid;
    logic [LANES-1:0] push_ready;
    logic [47:0]      push_data;
    logic             trapezoid_queued;
    logic             former_busy;

    logic [47:0] words [MAX_WORDS];
    integer      word_count;
    integer      word_index;
    integer      cycle;
    integer      max_cycles;
    integer      seed;
    integer      valid_percent;
    integer      ready_percent;
    integer      refuse_run;
    integer      idle_cycles;
    integer      log_file;
    integer      accepted_count;
    integer      malformed_count;
    integer      queued_count;
    integer      push_count;
    string       vertex_path;
    string       log_path;

    vertex_loader loader (
        .clk(clk),
        .rst_n(rst_n),
        .scan_enable(1'b0),
        .vertex_valid(vertex_valid),
        .vertex_data(vertex_data),
        .vertex_ready(vertex_ready),
        .polygon_valid(polygon_valid),
        .polygon_ready(polygon_ready),
        .polygon_bank(polygon_bank),
        .polygon_count(polygon_count),
        .bank_release(bank_release),
        .vertex_read_enable(vertex_read_enable),
        .vertex_read_bank(vertex_read_bank),
        .vertex_read_index(vertex_read_index),
        .vertex_read_data(vertex_read_data),
        .polygon_accepted(polygon_accepted),
        .polygon_malformed(polygon_malformed),
        .buffer_holds_polygon(buffer_holds_polygon),
        .busy(loader_busy)
    );

    edge_sorter sorter (
        .clk(clk),
        .rst_n(rst_n),
        .scan_enable(1'b0),
        .polygon_valid(polygon_valid),
        .polygon_ready(polygon_ready),
        .polygon_bank(polygon_bank),
        .polygon_count(polygon_count),
        .bank_release(bank_release),
        .vertex_read_enable(vertex_read_enable),
        .vertex_read_bank(vertex_read_bank),
        .vertex_read_index(vertex_read_index),
        .vertex_read_data(vertex_read_data),
        .list_valid(list_valid),
        .list_ready(list_ready),
        .list_head(list_head),
        .list_count(list_count),
        .event_phase(event_phase),
        .event_list_active(event_list_active),
        .event_read_enable(event_read_enable),
        .event_read_slot(event_read_slot),
        .event_read_data(event_read_data),
        .retire_valid(retire_valid),
        .retire_slot(retire_slot),
        .busy(sorter_busy)
    );

    active_edge_updater updater (
        .clk(clk),
        .rst_n(rst_n),
        .scan_enable(1'b0),
        .list_valid(list_valid),
        .list_ready(list_ready),
        .list_head(list_head),
        .list_count(list_count),
        .event_phase(event_phase),
        .event_list_active(event_list_active),
        .event_read_enable(event_read_enable),
        .event_read_slot(event_read_slot),
        .event_read_data(event_read_data),
        .retire_valid(retire_valid),
        .retire_slot(retire_slot),
        .entry_valid(entry_valid),
        .entry_ready(entry_ready),
        .entry_first(entry_first),
        .entry_intercept(entry_intercept),
        .entry_slope(entry_slope),
        .entry_bottom(entry_bottom),
        .entry_top(entry_top),
        .entry_drop(entry_drop),
        .polygon_done(polygon_done),
        .polygon_crossed(polygon_crossed),
        .busy(updater_busy)
    );

    trapezoid_former #(.LANES(LANES)) former (
        .clk(clk),
        .rst_n(rst_n),
        .scan_enable(1'b0),
        .entry_valid(entry_valid),
        .entry_ready(entry_ready),
        .entry_first(entry_first),
        .entry_intercept(entry_intercept),
        .entry_slope(entry_slope),
        .entry_bottom(entry_bottom),
        .entry_top(entry_top),
        .entry_drop(entry_drop),
        .push_valid(push_valid),
        .push_ready(push_ready),
        .push_data(push_data),
        .trapezoid_queued(trapezoid_queued),
        .busy(former_busy)
    );

    // sort the updater's cycles by what each one did
    updater_monitor monitor (
        .clk(clk),
        .rst_n(rst_n),
        .busy(updater.state || (updater.lists_open != 2'd0)),
        .in_pass(updater.state),
        .emit_old(updater.take_old),
        .emit_new(updater.emit_new),
        .lane_wait(entry_valid && !entry_ready),
        .write_wait(!updater.queue_space || (updater.merge_done && !updater.pass_end)),
        .insert_wait(!updater.candidate_settled && !updater.candidate_usable),
        .table_wait(!updater.old_valid && !updater.all_old_popped)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    // load the vertex words and settings
    initial begin
        if (!$value$plusargs("vertices=%s", vertex_path)) begin
            $display("FAIL no +vertices given");
            $finish;
        end
        if (!$value$plusargs("count=%d", word_count)) begin
            $display("FAIL no +count given");
            $finish;
        end
        if (!$value$plusargs("log=%s", log_path)) begin
            $display("FAIL no +log given");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("valid_percent=%d", valid_percent)) begin
            valid_percent = 100;
        end
        if (!$value$plusargs("ready_percent=%d", ready_percent)) begin
            ready_percent = 100;
        end
        if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
            max_cycles = 1000000;
        end
        $readmemh(vertex_path, words, 0, word_count - 1);
        log_file = $fopen(log_path, "w");
        if (log_file == 0) begin
            $display("FAIL cannot open %s", log_path);
            $finish;
        end
    end

    // hold reset for four cycles, then check for unknown outputs
    initial begin
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n && cycle > 2) begin
            // reduce by xor, since this simulator misreads $isunknown of a concatenation
            if ((^{vertex_ready, polygon_valid, list_valid, entry_valid, entry_ready,
                   push_valid, retire_valid, polygon_accepted, polygon_malformed,
                   trapezoid_queued, event_read_enable, vertex_read_enable,
                   polygon_crossed, entry_drop}) === 1'bx) begin
                $display("FAIL unknown control output at cycle %0d: %b %b %b %b %b %b %b %b %b %b %b %b", cycle, vertex_ready, polygon_valid, list_valid, entry_valid, entry_ready, push_valid, retire_valid, polygon_accepted, polygon_malformed, trapezoid_queued, event_read_enable, vertex_read_enable);
                $fwrite(log_file, "ERROR unknown control output at cycle %0d\n", cycle);
                $finish;
            end
        end
    end

    // every polygon of these streams is simple
    always @(posedge clk) begin
        if (rst_n && polygon_crossed === 1'b1) begin
            $fwrite(log_file, "ERROR crossing reported at cycle %0d\n", cycle);
        end
    end

    // drive the vertex stream with random gaps, holding data until taken
    always @(posedge clk) begin
        if (!rst_n) begin
            cycle <= 0;
            word_index <= 0;
            vertex_valid <= 1'b0;
            vertex_data <= '0;
        end else begin
            cycle <= cycle + 1;
            if (vertex_valid && vertex_ready) begin
                $fwrite(log_file, "V %0d %0d\n", cycle, word_index);
            end
            if (!vertex_valid || vertex_ready) begin
                if ((vertex_valid ? word_index + 1 : word_index) < word_count
                    && ($unsigned($random(seed)) % 100) < valid_percent) begin
                    vertex_valid <= 1'b1;
                    vertex_data <= words[vertex_valid ? word_index + 1 : word_index];
                end else begin
                    vertex_valid <= 1'b0;
                end
                if (vertex_valid) begin
                    word_index <= word_index + 1;
                end
            end
        end
    end

    // refuse lane pushes at random, sometimes in bursts
    always @(posedge clk) begin
        if (!rst_n) begin
            push_ready <= '1;
            refuse_run <= 0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                push_ready[lane] <= ($unsigned($random(seed)) % 100) < ready_percent;
            end
            if (refuse_run > 0) begin
                push_ready <= '0;
                refuse_run <= refuse_run - 1;
            end else if (ready_percent < 100 && ($unsigned($random(seed)) % 200) == 0) begin
                refuse_run <= 20 + ($unsigned($random(seed)) % 40);
            end
        end
    end

    // record lane pushes and pulses
    always @(posedge clk) begin
        if (!rst_n) begin
            accepted_count <= 0;
            malformed_count <= 0;
            queued_count <= 0;
            push_count <= 0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (push_valid[lane] && push_ready[lane]) begin
                    $fwrite(log_file, "P %0d %0d %h\n", cycle, lane, push_data);
                end
            end
            if ($countones(push_valid) > 1) begin
                $fwrite(log_file, "ERROR two lanes pushed at cycle %0d\n", cycle);
            end
            if (polygon_accepted) begin
                accepted_count <= accepted_count + 1;
                $fwrite(log_file, "A %0d\n", cycle);
            end
            if (polygon_malformed) begin
                malformed_count <= malformed_count + 1;
                $fwrite(log_file, "M %0d\n", cycle);
            end
            if (trapezoid_queued) begin
                queued_count <= queued_count + 1;
            end
        end
    end

    // measure the sorter, one line per edge and per polygon
    integer sort_start;
    integer sort_steps;
    integer sort_polygon_start;
    always @(posedge clk) begin
        if (rst_n) begin
            if (sorter.start_edge) begin
                sort_start <= cycle;
                sort_steps <= 0;
            end
            if (sorter.engine_state == 3'd2 && !sorter.event_phase) begin
                sort_steps <= sort_steps + 1;
            end
            if (sorter.engine_state != 3'd0 && sorter.engine_state != 3'd1 && sorter.engine_state != 3'd2
                && !sorter.event_phase
                && (sorter.engine_state == 3'd4 || !(sorter.engine_mode[1] && !sorter.write_both))) begin
                $fwrite(log_file, "S %0d %0d %0d\n", cycle - sort_start + 1, sort_steps, sorter.engine_mode);
            end
            if (polygon_valid && polygon_ready) begin
                sort_polygon_start <= cycle;
            end
            if (list_valid && list_ready) begin
                $fwrite(log_file, "L %0d %0d %0d %0d\n", sort_polygon_start, cycle, list_count, polygon_count);
            end
        end
    end

    // measure each pass of the updater, from the end of the one before
    integer pass_start;
    integer pass_inserts;
    integer pass_retires;
    integer pass_stalls;
    integer polygon_start;
    integer polygon_passes;
    always @(posedge clk) begin
        if (rst_n) begin
            if (updater.polygon_end) begin
                $fwrite(log_file, "D %0d %0d %0d\n", polygon_start, cycle, polygon_passes + 1);
            end
            if (updater.polygon_start) begin
                polygon_start <= cycle;
                polygon_passes <= 0;
            end else if (updater.pass_end) begin
                polygon_passes <= polygon_passes + 1;
            end
            if (!updater.state) begin
                pass_start <= cycle + 1;
                pass_inserts <= 0;
                pass_retires <= 0;
                pass_stalls <= 0;
            end else if (updater.pass_end) begin
                $fwrite(log_file, "U %0d %0d %0d %0d %0d\n", cycle - pass_start + 1, updater.old_count,
                        pass_inserts, pass_retires, pass_stalls);
                pass_start <= cycle + 1;
                pass_inserts <= 0;
                pass_retires <= 0;
                pass_stalls <= 0;
            end else begin
                pass_inserts <= pass_inserts + updater.emit_new;
                pass_retires <= pass_retires + (updater.take_old && updater.old_retire);
                pass_stalls <= pass_stalls + (entry_valid && !entry_ready);
            end
        end
    end

    // read one active-edge entry straight from the bank models
    function automatic logic [63:0] table_entry(input logic [7:0] slot);
        case (slot[7:6])
            2'd0: table_entry = updater.table_bank[0].memory.memory.i_SRAM_1P_behavioral_bm_bist.memory[slot[5:0]];
            2'd1: table_entry = updater.table_bank[1].memory.memory.i_SRAM_1P_behavioral_bm_bist.memory[slot[5:0]];
            2'd2: table_entry = updater.table_bank[2].memory.memory.i_SRAM_1P_behavioral_bm_bist.memory[slot[5:0]];
            default: table_entry = updater.table_bank[3].memory.memory.i_SRAM_1P_behavioral_bm_bist.memory[slot[5:0]];
        endcase
    endfunction

    // Flag a table read of a slot whose write-back is queued, or is still to
    // come from the two newest entries of the table being built.
    always @(posedge clk) begin
        if (rst_n && updater.read_issue) begin
            for (int entry = 0; entry < 4; entry++) begin
                if (entry < updater.write_count
                    && updater.write_fifo[2'(updater.write_read_pointer + entry)][71:64] == updater.read_address) begin
                    $fwrite(log_file, "ERROR read of slot %0d with its write queued at cycle %0d\n",
                            updater.read_address, cycle);
                end
            end
            for (int position = 0; position < 2; position++) begin
                if (updater.window_valid[position] && updater.window_slot[position] == updater.read_address) begin
                    $fwrite(log_file, "ERROR read of slot %0d before its write-back at cycle %0d\n",
                            updater.read_address, cycle);
                end
            end
        end
    end

    // Check both links of the new table once the writes of the pass that
    // built it have reached the banks. Checking on the falling edge keeps the
    // check apart from the bank models' writes.
    logic        check_pending;
    logic [7:0]  check_head;
    logic [7:0]  check_second;
    integer      check_count;
    always @(posedge clk) begin
        if (!rst_n) begin
            check_pending <= 1'b0;
        end else if (updater.pass_end && !updater.polygon_end && updater.emitted > 0) begin
            check_pending <= 1'b1;
            check_head <= updater.new_head;
            check_second <= updater.new_second;
            check_count <= updater.emitted;
        end else if (check_pending && updater.carried_writes == 0) begin
            check_pending <= 1'b0;
        end
    end

    always @(negedge clk) begin
        logic [7:0] slot;
        logic [63:0] entry;
        logic [63:0] following;
        if (rst_n && check_pending && updater.carried_writes == 0) begin
            slot = check_head;
            for (int position = 0; position < check_count; position++) begin
                entry = table_entry(slot);
                if (position == 1 && slot != check_second) begin
                    $fwrite(log_file, "ERROR second entry is not the second slot at cycle %0d\n", cycle);
                end
                following = table_entry(entry[45:38]);
                if (position + 2 < check_count && entry[37:30] != following[45:38]) begin
                    $fwrite(log_file, "ERROR link2 of slot %0d disagrees with link1 at cycle %0d\n", slot, cycle);
                end
                slot = entry[45:38];
            end
        end
    end

    // stop once the stream is sent and every unit is idle
    always @(posedge clk) begin
        if (!rst_n) begin
            idle_cycles <= 0;
        end else begin
            if (word_index >= word_count && !vertex_valid
                && !loader_busy && !sorter_busy && !updater_busy && !former_busy) begin
                idle_cycles <= idle_cycles + 1;
            end else begin
                idle_cycles <= 0;
            end
            if (idle_cycles == 20) begin
                $fwrite(log_file, "END %0d %0d %0d %0d\n", cycle, accepted_count, malformed_count, queued_count);
                $fclose(log_file);
                $display("front_tb finished at cycle %0d", cycle);
                $finish;
            end
            if (cycle >= max_cycles) begin
                $fwrite(log_file, "ERROR timeout at cycle %0d\n", cycle);
                $fclose(log_file);
                $display("FAIL timeout at cycle %0d", cycle);
                $finish;
            end
        end
    end

endmodule
