// Active-edge updater

module active_edge_updater (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,

    input  logic        list_valid,
    output logic        list_ready,
    input  logic [7:0]  list_head,
    input  logic [8:0]  list_count,

    // event-list read port of the edge sorter, used while event_phase is high
    input  logic        event_phase,
    output logic        event_list_active,
    output logic        event_read_enable,
    output logic [7:0]  event_read_slot,
    input  logic [63:0] event_read_data,

    output logic        retire_valid,
    output logic [7:0]  retire_slot,

    // Old table of each pass in order, at the event entry_top. entry_first
    // marks the leftmost edge. A right edge's entry_bottom is the event at
    // which its pair formed, and entry_drop marks a pair that is not formed
    // at this event.
    output logic        entry_valid,
    input  logic        entry_ready,
    output logic        entry_first,
    output logic [19:0] entry_intercept,
    output logic [1:0]  entry_slope,
    output logic [17:0] entry_bottom,
    output logic [17:0] entry_top,
    output logic        entry_drop,

    output logic        polygon_done,
    output logic        polygon_crossed,
    output logic        busy
);

    localparam logic STATE_IDLE = 1'b0;
    localparam logic STATE_PASS = 1'b1;

    localparam logic [17:0] Y_NONE = 18'h3FFFF;
    localparam int PREFETCH_DEPTH = 4;
    localparam int PREFETCH_BITS = $clog2(PREFETCH_DEPTH);

    // Table record: {y_end, link1, link2, intercept, slope, start}. A pair keeps the
    // y at which it formed as its left edge's start, the high half, and its right
    // edge's start, the low half.
    function automatic logic [63:0] pack_entry(input logic [17:0] y_end, input logic [7:0] link1,
                                              input logic [7:0] link2, input logic [18:0] intercept,
                                              input logic [1:0] slope, input logic [8:0] start);
        pack_entry = {y_end, link1, link2, intercept, slope, start};
    endfunction

    logic        gated_clk;
    logic        activity;

    logic        state;
    logic [17:0] event_y;
    logic [8:0]  old_count;

    // event-list reader
    logic [1:0]  lists_open;
    logic [1:0]  lists_open_next;
    logic        busy_next;
    logic        list_take;
    logic        list_reading;
    logic [8:0]  list_remaining;
    logic [7:0]  list_next_slot;
    logic        list_pending;
    logic [1:0]  list_pipe;
    logic [7:0]  list_slot_delayed [2];
    logic [1:0]  list_last_pipe;
    logic        list_return;
    logic        list_issue;
    logic [7:0]  list_address;

    logic [64:0] new_fifo [PREFETCH_DEPTH];
    logic [PREFETCH_BITS-1:0] new_read_pointer;
    logic [PREFETCH_BITS-1:0] new_write_pointer;
    logic [PREFETCH_BITS:0]   new_count;
    logic        new_pop;
    logic [64:0] new_head_record;
    logic [17:0] new_head_x;
    logic [17:0] new_head_y_start;
    logic [17:0] new_head_y_end;

    // new edge waiting to be merged
    logic        candidate_valid;
    logic        candidate_last;
    logic        list_done;
    logic        candidate_mine;
    logic [7:0]  candidate_slot;
    logic [17:0] candidate_y_start;
    logic [17:0] candidate_y_end;
    logic [1:0]  candidate_slope;
    logic        candidate_current;
    logic        candidate_apart;
    logic        candidate_current_next;
    logic        candidate_below_minimum;
    logic [18:0] candidate_compare [3];
    logic [19:0] candidate_intercept;
    logic        candidate_load;

    // table reader
    logic [8:0]  issued;
    logic [7:0]  address_queue [2];
    logic [1:0]  address_count;
    logic [1:0]  read_pipe;
    logic [7:0]  read_slot_delayed [2];
    logic        read_return;
    logic [63:0] read_record;
    logic        read_issue;
    logic [7:0]  read_address;
    logic [63:0] table_rdata [4];
    logic [63:0] capture [4];

    logic [2:0]  old_count_fifo;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        old_fifo_not_empty;
    logic        old_fifo_full;
    /* verilator lint_on UNUSEDSIGNAL */

    // merge
    logic [8:0]  popped;
    logic [8:0]  emitted;
    logic [17:0] minimum_y_end;
    logic [7:0]  new_head;
    logic [7:0]  new_second;
    logic [80:0] old_entry;
    logic [8:0]  pushed_start;
    logic        old_valid;
    logic [7:0]  old_slot;
    logic [19:0] old_intercept;
    logic [1:0]  old_slope;
    logic [17:0] old_y_end;
    logic [7:0]  old_link1;
    logic [7:0]  old_link2;
    logic [8:0]  old_start;
    logic        old_retire;
    logic        candidate_usable;
    logic        candidate_settled;
    logic        all_old_popped;
    logic        new_first;
    logic        queue_space;
    logic        emit_new;
    logic        take_old;
    logic        emit_old;
    logic        emit;
    logic        merge_done;
    logic [7:0]  emit_slot;
    logic [19:0] emit_intercept;
    logic [17:0] emit_y_end;
    logic [1:0]  emit_slope;
    logic [7:0]  emit_link1;
    logic [7:0]  emit_link2;
    logic [8:0]  emit_start;
    logic        pending_valid;
    logic [17:0] pending_y_end;
    logic        pending_lower;
    logic [17:0] minimum_now;
    logic        link2_changed;

    // pairs that run on through the event
    logic        pair_open;
    logic        pair_continues;
    logic        pair_kept;
    logic [8:0]  previous_start;
    logic        crossing_drop;
    logic [8:0]  window_start_now [2];

    // window of the last two emitted entries
    logic        window_valid [2];
    logic [7:0]  window_slot [2];
    logic [19:0] window_intercept [2];
    logic [17:0] window_y_end [2];
    logic [1:0]  window_slope [2];
    logic [7:0]  window_link1 [2];
    logic [7:0]  window_link2 [2];
    logic        window_inserted [2];
    logic        window_new_pair [2];
    logic [8:0]  window_start [2];

    // write-back queue
    logic [71:0] write_fifo [4];
    logic [1:0]  write_read_pointer;
    logic [1:0]  write_write_pointer;
    logic [2:0]  write_count;
    logic [1:0]  write_pushes;
    logic [71:0] write_entry [2];
    logic        write_go;
    logic [7:0]  write_slot;
    logic        flush_first;
    logic        flush_second;
    logic [2:0]  carried_writes;

    // head reads of the next pass
    logic        all_issued;
    logic        all_issued_next;
    logic        all_old_popped_next;
    logic        issue_left;
    logic        pop_left;
    logic        current_issue;
    logic        ahead_issue;
    logic [1:0]  ahead_count;
    logic [1:0]  ahead_returned;
    logic [7:0]  ahead_link [2];
    logic [7:0]  ahead_address;
    logic [7:0]  queued_address;
    logic [1:0]  ahead_pipe;
    logic        ahead_return;
    logic [1:0]  ahead_returned_now;
    logic [1:0]  ahead_count_now;
    logic [7:0]  ahead_link_first;
    logic [7:0]  ahead_link_second;

    // crossing check
    logic        check_valid;
    logic        check_first;
    logic [19:0] check_intercept;
    logic [1:0]  check_slope;
    logic [17:0] check_x;
    logic [17:0] check_left_x;
    logic        check_out_of_order;
    logic        crossed;

    // pass sequencing
    logic        pass_end;
    logic        polygon_end;
    logic        polygon_start;
    logic [17:0] next_event_y;

    // wake on a list and stay awake while a list is open or a write waits
    // busy is a register that equals (state != STATE_IDLE) || (lists_open != 0)
    // || (write_count != 0) in every cycle: it takes that term of the next
    // state, so that the unit clock gate's enable, which reaches every copy of
    // the gate, starts at a register. An entry leaves the write queue only
    // when the queue holds one (write_go), so write_count's next value is zero
    // only when nothing is pushed and no entry but the last is left. Entries
    // are pushed only in a pass and never as the polygon ends, since its last
    // pass emits nothing and so flushes nothing: a push implies the state term
    // and needs no term of its own, which keeps the merge logic out of this
    // register's input. The testbench build asserts the equality.
    assign lists_open_next = lists_open + 2'(list_take) - 2'(polygon_end);
    assign busy_next = polygon_start
                    || ((state != STATE_IDLE) && !polygon_end)
                    || (lists_open_next != 2'd0)
                    || ((write_count - 3'(write_go)) != 3'd0);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= busy_next;
        end
    end

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    busy_state : assert property (@(posedge clk) disable iff (!rst_n)
        busy == ((state != STATE_IDLE) || (lists_open != 2'd0) || (write_count != 3'd0)))
        else $error("registered busy differs from the state: busy %0d state %0d lists_open %0d write_count %0d",
                    busy, state, lists_open, write_count);
    /* verilator lint_on SYNCASYNCNET */
`endif
    assign activity = list_valid || busy || retire_valid || polygon_done || polygon_crossed;

    clock_gate unit_gate (
        .clk(clk),
        .enable(activity),
        .scan_enable(scan_enable),
        .gated_clk(gated_clk)
    );

    // Take the next list once the walk has read every record of the open one,
    // so its first records wait in the prefetch FIFO while the open polygon
    // finishes. A list of no edges is taken only when nothing is open, which
    // keeps its done pulse in order.
    assign list_reading = (list_remaining != 9'd0) || list_pending;
    assign list_ready = !list_reading
                     && ((lists_open == 2'd0) || ((lists_open == 2'd1) && (list_count != 9'd0)));
    assign list_take = list_valid && list_ready && (list_count != 9'd0);
    assign event_list_active = (lists_open != 2'd0);

    // read the event list in order, on the updater's phase
    assign list_return = list_pipe[1];
    assign list_issue = event_phase
                     && (list_remaining != 9'd0)
                     && (!list_pending || list_return)
                     && (new_count <= (PREFETCH_BITS+1)'(PREFETCH_DEPTH - 2));
    assign list_address = list_return ? event_read_data[54:47] : list_next_slot;
    assign event_read_enable = list_issue;
    assign event_read_slot = list_address;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            lists_open <= 2'd0;
            list_remaining <= 9'd0;
            list_next_slot <= 8'd0;
            list_pending <= 1'b0;
            list_pipe <= 2'b00;
            list_last_pipe <= 2'b00;
            list_slot_delayed[0] <= 8'd0;
            list_slot_delayed[1] <= 8'd0;
        end else begin
            list_pipe <= {list_pipe[0], list_issue};
            list_last_pipe <= {list_last_pipe[0], list_remaining == 9'd1};
            list_slot_delayed[0] <= list_address;
            list_slot_delayed[1] <= list_slot_delayed[0];
            lists_open <= lists_open_next;
            if (list_take) begin
                list_remaining <= list_count;
                list_next_slot <= list_head;
            end else if (list_issue) begin
                list_remaining <= list_remaining - 9'd1;
            end
            if (list_issue) begin
                list_pending <= 1'b1;
            end else if (list_return) begin
                list_pending <= 1'b0;
            end
            if (list_return) begin
                list_next_slot <= event_read_data[54:47];
            end
        end
    end

    // prefetch event records ahead of the merge
    assign candidate_load = (!candidate_valid || emit_new) && (new_count != '0);
    assign new_pop = candidate_load;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            new_read_pointer <= '0;
            new_write_pointer <= '0;
            new_count <= '0;
            for (int entry = 0; entry < PREFETCH_DEPTH; entry++) begin
                new_fifo[entry] <= '0;
            end
        end else begin
            if (list_return) begin
                new_fifo[new_write_pointer] <= {list_last_pipe[1], list_slot_delayed[1],
                                                event_read_data[63:55], event_read_data[46:0]};
                new_write_pointer <= new_write_pointer + 1'b1;
            end
            if (new_pop) begin
                new_read_pointer <= new_read_pointer + 1'b1;
            end
            new_count <= new_count + (PREFETCH_BITS+1)'(list_return) - (PREFETCH_BITS+1)'(new_pop);
        end
    end

    // Hold the next new edge with its compare values. An edge is inserted only
    // at its own y start, so the values come from y start and are ready as
    // soon as the edge is loaded.
    assign new_head_record = new_fifo[new_read_pointer];
    assign new_head_x = new_head_record[44:27];
    assign new_head_y_start = new_head_record[26:9];
    assign new_head_y_end = {new_head_record[55:47], new_head_record[8:0]};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_last <= 1'b0;
            candidate_slot <= 8'd0;
            candidate_y_start <= 18'd0;
            candidate_y_end <= 18'd0;
            candidate_slope <= 2'd0;
            candidate_compare[0] <= 19'd0;
            candidate_compare[1] <= 19'd0;
            candidate_compare[2] <= 19'd0;
            candidate_intercept <= 20'd0;
        end else begin
            if (candidate_load) begin
                candidate_valid <= 1'b1;
                candidate_last <= new_head_record[64];
                candidate_slot <= new_head_record[63:56];
                candidate_y_start <= new_head_y_start;
                candidate_y_end <= new_head_y_end;
                candidate_slope <= new_head_record[46:45];
                // A 45-degree intercept x - y carries an offset of 2^18, so that every
                // intercept is a 19-bit unsigned number. x = intercept + y still holds
                // in 18 bits.
                candidate_compare[0] <= {1'b0, new_head_x} + {1'b0, new_head_y_start};
                candidate_compare[1] <= {1'b0, new_head_x};
                candidate_compare[2] <= {1'b1, new_head_x} - {1'b0, new_head_y_start};
                case (new_head_record[46:45])
                    2'd0: candidate_intercept <= {2'b00, new_head_x} + {2'b00, new_head_y_start};
                    2'd2: candidate_intercept <= {2'b01, new_head_x} - {2'b00, new_head_y_start};
                    default: candidate_intercept <= {2'b00, new_head_x};
                endcase
            end else if (emit_new) begin
                candidate_valid <= 1'b0;
            end
        end
    end

    // Mark the polygon's last edge as merged. A candidate held after that
    // belongs to the next polygon.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            list_done <= 1'b0;
        end else if (polygon_end) begin
            list_done <= 1'b0;
        end else if (emit_new && candidate_last) begin
            list_done <= 1'b1;
        end
    end

    // walk the old table, even and odd entries on alternate cycles
    assign read_return = read_pipe[1];
    assign read_record = capture[read_slot_delayed[1][7:6]];
    assign ahead_address = ahead_count[0] ? new_second : new_head;
    assign queued_address = all_issued ? ahead_address : address_queue[0];
    assign read_address = (!all_issued && (address_count == 2'd0)) ? read_record[37:30] : queued_address;

    // A pass reads only once the previous pass's writes are out, and a head
    // read of the next pass only when no write is queued. Both are register
    // compares, which keeps the write queue off the SRAM control path.
    assign current_issue = (state == STATE_PASS)
                        && !all_issued
                        && ((address_count != 2'd0) || read_return)
                        && ({1'b0, old_count_fifo} + 4'(read_pipe[0]) + 4'(read_pipe[1]) < 4'd4)
                        && (write_count < 3'd3)
                        && (carried_writes == 3'd0);

    // Read the next pass's first two entries once this pass has issued its
    // last read, up to and including its last cycle. Both are final once four
    // entries are out, because an entry is written back when the second one
    // after it leaves the merge.
    assign ahead_issue = (state == STATE_PASS)
                      && all_issued
                      && (emitted >= 9'd4)
                      && (ahead_count != 2'd2)
                      && ({1'b0, old_count_fifo} + 4'(read_pipe[0]) + 4'(read_pipe[1]) < 4'd4)
                      && (write_count == 3'd0);

    assign read_issue = current_issue || ahead_issue;

    // list the next pass's addresses: heads not yet read, then the links
    // returned by the heads already read
    assign ahead_return = ahead_pipe[1];
    assign ahead_returned_now = ahead_returned + 2'(ahead_return);
    assign ahead_count_now = ahead_count + 2'(ahead_issue);
    assign ahead_link_first = (ahead_returned != 2'd0) ? ahead_link[0] : read_record[37:30];
    assign ahead_link_second = (ahead_returned == 2'd2) ? ahead_link[1] : read_record[37:30];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            issued <= 9'd0;
            address_queue[0] <= 8'd0;
            address_queue[1] <= 8'd0;
            address_count <= 2'd0;
            read_pipe <= 2'b00;
            read_slot_delayed[0] <= 8'd0;
            read_slot_delayed[1] <= 8'd0;
            ahead_pipe <= 2'b00;
            ahead_count <= 2'd0;
            ahead_returned <= 2'd0;
            ahead_link[0] <= 8'd0;
            ahead_link[1] <= 8'd0;
        end else begin
            read_pipe <= {read_pipe[0], read_issue};
            read_slot_delayed[0] <= read_address;
            read_slot_delayed[1] <= read_slot_delayed[0];
            if (pass_end) begin
                ahead_pipe <= 2'b00;
                ahead_count <= 2'd0;
                ahead_returned <= 2'd0;
                issued <= 9'(ahead_count_now);
                case (ahead_count_now)
                    2'd0: begin
                        address_queue[0] <= new_head;
                        address_queue[1] <= new_second;
                        if (emitted == 9'd0) begin
                            address_count <= 2'd0;
                        end else if (emitted == 9'd1) begin
                            address_count <= 2'd1;
                        end else begin
                            address_count <= 2'd2;
                        end
                    end
                    2'd1: begin
                        address_queue[0] <= new_second;
                        address_queue[1] <= ahead_link_first;
                        address_count <= 2'd1 + ahead_returned_now;
                    end
                    default: begin
                        address_queue[0] <= ahead_link_first;
                        address_queue[1] <= ahead_link_second;
                        address_count <= ahead_returned_now;
                    end
                endcase
            end else if (all_issued) begin
                ahead_pipe <= {ahead_pipe[0], ahead_issue};
                if (ahead_issue) begin
                    ahead_count <= ahead_count + 2'd1;
                end
                if (ahead_return) begin
                    ahead_link[ahead_returned[0]] <= read_record[37:30];
                    ahead_returned <= ahead_returned + 2'd1;
                end
            end else begin
                ahead_pipe <= {ahead_pipe[0], 1'b0};
                if (current_issue) begin
                    issued <= issued + 9'd1;
                end
                // each returned entry gives the address two entries on
                if (current_issue && address_count != 2'd0) begin
                    if (read_return) begin
                        address_queue[0] <= (address_count == 2'd2) ? address_queue[1] : read_record[37:30];
                        address_queue[1] <= read_record[37:30];
                    end else begin
                        address_queue[0] <= address_queue[1];
                        address_count <= address_count - 2'd1;
                    end
                end else if (!current_issue && read_return) begin
                    address_queue[address_count[0]] <= read_record[37:30];
                    address_count <= address_count + 2'd1;
                end
            end
        end
    end

    // keep each returned entry's start half for the entry after it, its pair's right edge
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pushed_start <= 9'd0;
        end else if (read_return) begin
            pushed_start <= read_record[8:0];
        end
    end

    // queue returned entries, with the oldest in a register of its own for the merge
    register_fifo #(
        .WIDTH(81),
        .DEPTH(4)
    ) old_entries (
        .clk(clk),
        .unit_clk(gated_clk),
        .unit_enable(activity),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .push(read_return),
        .push_data({pushed_start, read_slot_delayed[1], read_record}),
        .pop(take_old),
        .head(old_entry),
        .not_empty(old_fifo_not_empty),
        .full(old_fifo_full),
        .count(old_count_fifo)
    );

    // merge new edges into the old order
    // Entries past this pass's count belong to the next pass. An entry is
    // marked for retiring as it leaves, because the next pass's event is not
    // known when its first entries are read.
    assign old_valid = (old_count_fifo != 3'd0) && !all_old_popped;
    assign old_retire = (old_y_end == event_y);
    assign old_slot = old_entry[71:64];
    assign old_y_end = old_entry[63:46];
    assign old_link1 = old_entry[45:38];
    assign old_link2 = old_entry[37:30];
    assign old_slope = old_entry[10:9];
    assign old_intercept = {1'b0, old_entry[29:11]};
    assign old_start = old_entry[8:0];
    assign previous_start = old_entry[80:72];

    assign candidate_mine = candidate_valid && !list_done;
    // candidate_current comes from a register that holds candidate_y_start != event_y
    // (low at reset, when both are 0). It takes the compare of both values' next values, with the compares made on
    // registers and the late controls (candidate_load, polygon_start, pass_end)
    // only selecting among them, which keeps an 18-bit compare off the merge
    // loop. The testbench build asserts the equality.
    always_comb begin
        logic new_at_pending;
        logic new_at_minimum;
        logic held_at_pending;
        logic held_at_minimum;
        logic new_at_next_event;
        logic held_at_next_event;
        new_at_pending = (new_head_y_start == pending_y_end);
        new_at_minimum = (new_head_y_start == minimum_y_end);
        held_at_pending = (candidate_y_start == pending_y_end);
        held_at_minimum = (candidate_y_start == minimum_y_end);
        // next_event_y is candidate_y_start when the candidate is below the minimum
        new_at_next_event = candidate_below_minimum
                          ? (new_head_y_start == candidate_y_start)
                          : (pending_lower ? new_at_pending : new_at_minimum);
        held_at_next_event = candidate_below_minimum
                           || (pending_lower ? held_at_pending : held_at_minimum);
        if (candidate_load) begin
            if (polygon_start) begin
                candidate_current_next = (new_head_y_start == candidate_y_start);
            end else if (pass_end && !polygon_end) begin
                candidate_current_next = new_at_next_event;
            end else begin
                candidate_current_next = (new_head_y_start == event_y);
            end
        end else begin
            if (polygon_start) begin
                candidate_current_next = 1'b1;
            end else if (pass_end && !polygon_end) begin
                candidate_current_next = held_at_next_event;
            end else begin
                candidate_current_next = candidate_current;
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_apart <= 1'b0;
        end else begin
            candidate_apart <= !candidate_current_next;
        end
    end

    assign candidate_current = !candidate_apart;

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    current_flag : assert property (@(posedge clk) disable iff (!rst_n)
        candidate_current == (candidate_y_start == event_y))
        else $error("registered candidate compare differs: candidate_y_start %0d event_y %0d flag %0d",
                    candidate_y_start, event_y, candidate_current);
    /* verilator lint_on SYNCASYNCNET */
`endif
    assign candidate_usable = candidate_mine && candidate_current;
    assign candidate_settled = list_done || (candidate_valid && !candidate_current);
    assign queue_space = (write_count != 3'd4);

    // Compare all three candidate values, then select by the entry's slope. The slope
    // arrives with the intercept, so selecting first would put its mux ahead of the compare.
    always_comb begin
        logic [2:0] below;
        logic [2:0] level;
        for (int code = 0; code < 3; code++) begin
            below[code] = candidate_compare[code] < old_intercept[18:0];
            level[code] = (candidate_compare[code] == old_intercept[18:0]);
        end
        case (old_slope)
            2'd0: new_first = below[0] || (level[0] && (candidate_slope < old_slope));
            2'd2: new_first = below[2] || (level[2] && (candidate_slope < old_slope));
            default: new_first = below[1] || (level[1] && (candidate_slope < old_slope));
        endcase
    end

    assign emit_new = (state == STATE_PASS)
                   && candidate_usable
                   && queue_space
                   && (all_old_popped || (old_valid && new_first));
    assign entry_valid = (state == STATE_PASS)
                      && old_valid
                      && queue_space
                      && (candidate_settled || (candidate_usable && !new_first));
    assign take_old = entry_valid && entry_ready;
    assign emit_old = take_old && !old_retire;
    assign emit = emit_new || emit_old;
    assign merge_done = (state == STATE_PASS) && all_old_popped && candidate_settled;

    assign entry_first = (popped == 9'd0);
    assign entry_intercept = old_intercept;
    assign entry_slope = old_slope;
    assign entry_bottom = {previous_start, old_start};
    assign entry_top = event_y;

    // An old pair runs on when its left edge went to an even place of the new
    // table and its right edge, the next old entry, follows it there.
    assign pair_continues = pair_open && popped[0] && emitted[0] && !old_retire;
    assign pair_kept = emit_old && pair_continues;
    assign entry_drop = crossing_drop || pair_continues;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_open <= 1'b0;
        end else if (emit || take_old) begin
            pair_open <= emit_old && !popped[0] && !emitted[0];
        end
    end

    // compare both sources ahead of the merge choice
    always_comb begin
        if (emit_new) begin
            link2_changed = (window_link2[0] != candidate_slot);
        end else begin
            link2_changed = (window_link2[0] != old_slot);
        end
    end

    always_comb begin
        if (emit_new) begin
            emit_slot = candidate_slot;
            emit_intercept = candidate_intercept;
            emit_y_end = candidate_y_end;
            emit_slope = candidate_slope;
            emit_link1 = 8'd0;
            emit_link2 = 8'd0;
            emit_start = 9'd0;
        end else begin
            emit_slot = old_slot;
            emit_intercept = old_intercept;
            emit_y_end = old_y_end;
            emit_slope = old_slope;
            emit_link1 = old_link1;
            emit_link2 = old_link2;
            emit_start = old_start;
        end
    end

    // A new pair stores the event as its start. The older window entry stands at
    // the parity of emitted, the newer one at the other.
    always_comb begin
        window_start_now[0] = window_start[0];
        window_start_now[1] = window_start[1];
        if (window_new_pair[0]) begin
            window_start_now[0] = emitted[0] ? event_y[8:0] : event_y[17:9];
        end
        if (window_new_pair[1]) begin
            window_start_now[1] = emitted[0] ? event_y[17:9] : event_y[8:0];
        end
    end

    // Write back an entry once the two after it are known. The pass's last
    // two entries are written as it ends, both in the same cycle.
    assign flush_first = window_valid[0]
                      && (window_inserted[0] || window_new_pair[0] || (window_link1[0] != window_slot[1]));
    assign flush_second = window_valid[1] && (window_inserted[1] || window_new_pair[1]);

    always_comb begin
        write_pushes = 2'd0;
        write_entry[0] = {window_slot[0],
                          pack_entry(window_y_end[0], window_slot[1], emit_slot,
                                     window_intercept[0][18:0], window_slope[0], window_start_now[0])};
        write_entry[1] = {window_slot[1],
                          pack_entry(window_y_end[1], window_link1[1], window_link2[1],
                                     window_intercept[1][18:0], window_slope[1], window_start_now[1])};
        if (pass_end) begin
            write_pushes = 2'(flush_first) + 2'(flush_second);
            if (flush_first) begin
                write_entry[0] = {window_slot[0],
                                  pack_entry(window_y_end[0], window_slot[1], window_link2[0],
                                             window_intercept[0][18:0], window_slope[0], window_start_now[0])};
            end else begin
                write_entry[0] = write_entry[1];
            end
        end else if (emit && window_valid[0]
                     && (window_inserted[0] || window_new_pair[0] || (window_link1[0] != window_slot[1])
                         || link2_changed)) begin
            write_pushes = 2'd1;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int position = 0; position < 2; position++) begin
                window_valid[position] <= 1'b0;
                window_slot[position] <= 8'd0;
                window_intercept[position] <= 20'd0;
                window_y_end[position] <= 18'd0;
                window_slope[position] <= 2'd0;
                window_link1[position] <= 8'd0;
                window_link2[position] <= 8'd0;
                window_inserted[position] <= 1'b0;
                window_new_pair[position] <= 1'b0;
                window_start[position] <= 9'd0;
            end
            popped <= 9'd0;
            emitted <= 9'd0;
            minimum_y_end <= Y_NONE;
            pending_valid <= 1'b0;
            pending_y_end <= 18'd0;
            new_head <= 8'd0;
            new_second <= 8'd0;
            retire_valid <= 1'b0;
            retire_slot <= 8'd0;
        end else begin
            retire_valid <= take_old && old_retire;
            if (take_old) begin
                retire_slot <= old_slot;
            end
            if (pass_end) begin
                popped <= 9'd0;
                emitted <= 9'd0;
                minimum_y_end <= Y_NONE;
                pending_valid <= 1'b0;
                window_valid[0] <= 1'b0;
                window_valid[1] <= 1'b0;
            end else if (state == STATE_PASS) begin
                if (take_old) begin
                    popped <= popped + 9'd1;
                end
                // fold the previous cycle's emitted end into the minimum
                minimum_y_end <= minimum_now;
                pending_valid <= emit;
                if (emit) begin
                    emitted <= emitted + 9'd1;
                    if (emitted == 9'd0) begin
                        new_head <= emit_slot;
                    end
                    if (emitted == 9'd1) begin
                        new_second <= emit_slot;
                    end
                    pending_y_end <= emit_y_end;
                    window_valid[0] <= window_valid[1];
                    window_slot[0] <= window_slot[1];
                    window_intercept[0] <= window_intercept[1];
                    window_y_end[0] <= window_y_end[1];
                    window_slope[0] <= window_slope[1];
                    window_link1[0] <= window_link1[1];
                    window_link2[0] <= window_link2[1];
                    window_inserted[0] <= window_inserted[1];
                    window_start[0] <= window_start[1];
                    window_valid[1] <= 1'b1;
                    window_slot[1] <= emit_slot;
                    window_intercept[1] <= emit_intercept;
                    window_y_end[1] <= emit_y_end;
                    window_slope[1] <= emit_slope;
                    window_link1[1] <= emit_link1;
                    window_link2[1] <= emit_link2;
                    window_inserted[1] <= emit_new;
                    window_start[1] <= emit_start;
                    // An entry at an odd place settles its pair, so the left
                    // edge's mark moves down with it. One at an even place
                    // counts as new until its right neighbour arrives.
                    window_new_pair[0] <= emitted[0] ? !pair_kept : window_new_pair[1];
                    window_new_pair[1] <= !pair_kept;
                end
            end
        end
    end

    // queue table writes and fit them around the reads
    assign write_slot = write_fifo[write_read_pointer][71:64];
    assign write_go = (write_count != 3'd0) && !(read_issue && (read_address[7:6] == write_slot[7:6]));

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_read_pointer <= 2'd0;
            write_write_pointer <= 2'd0;
            write_count <= 3'd0;
            carried_writes <= 3'd0;
            for (int entry = 0; entry < 4; entry++) begin
                write_fifo[entry] <= '0;
            end
        end else begin
            // Write the two slots after the queue's tail in every cycle in which
            // they are free, pushed or not: a slot past the tail is read only
            // once a push has written it and moved the tail over it. The slot
            // enables then come from write_count alone, and the merge choice
            // that decides a push drives only the pointer and the count.
            if (write_count != 3'd4) begin
                write_fifo[write_write_pointer] <= write_entry[0];
            end
            if (write_count <= 3'd2) begin
                write_fifo[write_write_pointer + 2'd1] <= write_entry[1];
            end
            write_write_pointer <= write_write_pointer + write_pushes;
            if (write_go) begin
                write_read_pointer <= write_read_pointer + 2'd1;
            end
            write_count <= write_count + 3'(write_pushes) - 3'(write_go);
            // count the writes queued before the next pass starts
            if (pass_end) begin
                carried_writes <= write_count + 3'(write_pushes) - 3'(write_go);
            end else if (write_go && carried_writes != 3'd0) begin
                carried_writes <= carried_writes - 3'd1;
            end
        end
    end

    // active-edge banks
    for (genvar bank = 0; bank < 4; bank++) begin : table_bank
        logic read_hit;
        logic write_hit;

        assign read_hit = read_issue && (read_address[7:6] == bank);
        assign write_hit = write_go && (write_slot[7:6] == bank);

        sram_64x64 memory (
            .clk(gated_clk),
            .enable(read_hit || write_hit),
            .write(write_hit),
            .addr(write_hit ? write_slot[5:0] : read_address[5:0]),
            .wdata(write_fifo[write_read_pointer][63:0]),
            .rdata(table_rdata[bank])
        );

        // capture read data with no logic in front
        always_ff @(posedge gated_clk) begin
            capture[bank] <= table_rdata[bank];
        end
    end

    // Check that the old entries are still in x order at the event. Edges that cross
    // inside the band leave some pair of neighbours out of order there. The merge's
    // entry is registered in every cycle, with no enable, and compared a cycle later,
    // so the walk loop gains only the load of one flop on take_old.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= take_old;
        end
    end

    always_ff @(posedge gated_clk) begin
        check_first <= entry_first;
        check_intercept <= old_intercept;
        check_slope <= old_slope;
    end

    // A pass ends at least a cycle after its last take, so event_y still holds the
    // pass's event in the cycle of the compare.
    always_comb begin
        case (check_slope)
            2'd0: check_x = 18'(check_intercept - {2'b00, event_y});
            2'd2: check_x = 18'(check_intercept + {2'b00, event_y});
            default: check_x = check_intercept[17:0];
        endcase
    end

    assign check_out_of_order = check_valid && !check_first && (check_left_x > check_x);

    // count a crossing once per polygon, and drop the polygon's bands above it
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            check_left_x <= 18'd0;
            crossed <= 1'b0;
            crossing_drop <= 1'b0;
            polygon_crossed <= 1'b0;
        end else begin
            polygon_crossed <= check_out_of_order && !crossed;
            if (check_valid) begin
                check_left_x <= check_x;
            end
            if (polygon_end) begin
                crossed <= 1'b0;
                crossing_drop <= 1'b0;
            end else begin
                if (check_out_of_order) begin
                    crossed <= 1'b1;
                end
                if (pass_end) begin
                    crossing_drop <= crossed || check_out_of_order;
                end
            end
        end
    end

    // pick the next event from the new table and the event list
    // The pass's lowest end is the registered minimum or the end emitted in the
    // cycle before, which is folded in one cycle late to keep the compare off the
    // merge loop. No entry is emitted in a pass's last cycle, so at pass_end the
    // minimum is complete.
    assign pending_lower = pending_valid && (pending_y_end < minimum_y_end);
    assign minimum_now = pending_lower ? pending_y_end : minimum_y_end;

    assign candidate_below_minimum = candidate_mine && (candidate_y_start < minimum_now);

    always_comb begin
        next_event_y = minimum_now;
        if (candidate_below_minimum) begin
            next_event_y = candidate_y_start;
        end
    end

    // all_issued and all_old_popped come from registers (issue_left, pop_left,
    // reset low) and equal issued == old_count and popped == old_count in
    // every cycle: each register takes the compare of the
    // counts' next values, which the cases below list in the priority of the
    // blocks that update the counts. This keeps a 9-bit compare and its fanout
    // off the walk loop and the table banks' address pins. The testbench build
    // asserts both equalities.
    assign all_issued = !issue_left;
    assign all_old_popped = !pop_left;

    always_comb begin
        if (pass_end) begin
            // issued takes ahead_count_now and popped restarts at 0
            if (polygon_start) begin
                all_issued_next = (ahead_count_now == 2'd0);
                all_old_popped_next = 1'b1;
            end else if (polygon_end) begin
                all_issued_next = (9'(ahead_count_now) == old_count);
                all_old_popped_next = (old_count == 9'd0);
            end else begin
                all_issued_next = (9'(ahead_count_now) == emitted);
                all_old_popped_next = (emitted == 9'd0);
            end
        end else if (polygon_start) begin
            // idle: the counts stay and old_count restarts at 0
            all_issued_next = (issued == 9'd0);
            all_old_popped_next = (popped == 9'd0);
        end else begin
            all_issued_next = current_issue ? (issued + 9'd1 == old_count) : all_issued;
            all_old_popped_next = take_old ? (popped + 9'd1 == old_count) : all_old_popped;
        end
    end

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    count_flags : assert property (@(posedge clk) disable iff (!rst_n)
        (all_issued == (issued == old_count)) && (all_old_popped == (popped == old_count)))
        else $error("registered count compares differ from the counts: all_issued %0d issued %0d old_count %0d all_old_popped %0d popped %0d",
                    all_issued, issued, old_count, all_old_popped, popped);
    // the deferred minimum is complete at pass_end only if nothing is emitted then
    no_emit_at_pass_end : assert property (@(posedge clk) disable iff (!rst_n) !(pass_end && emit))
        else $error("an entry was emitted in a pass's last cycle");
    /* verilator lint_on SYNCASYNCNET */
`endif

    // End a pass in the cycle after its last entry and start the next one at
    // once, with the flush writes still queued. The pass that leaves the table
    // empty after the polygon's last edge ends the polygon.
    assign pass_end = merge_done && (write_count <= 3'd2);
    assign polygon_end = pass_end && (emitted == 9'd0) && list_done;
    assign polygon_start = candidate_valid && (((state == STATE_IDLE) && !list_done) || polygon_end);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            event_y <= 18'd0;
            old_count <= 9'd0;
            issue_left <= 1'b0;
            pop_left <= 1'b0;
            polygon_done <= 1'b0;
        end else begin
            issue_left <= !all_issued_next;
            pop_left <= !all_old_popped_next;
            polygon_done <= polygon_end || (list_valid && list_ready && (list_count == 9'd0));
            if (polygon_start) begin
                state <= STATE_PASS;
                event_y <= candidate_y_start;
                old_count <= 9'd0;
            end else if (polygon_end) begin
                state <= STATE_IDLE;
            end else if (pass_end) begin
                event_y <= next_event_y;
                old_count <= emitted;
            end
        end
    end

endmodule
