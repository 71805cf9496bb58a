// Edge sorter

module edge_sorter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,

    // descriptor and vertex read port of the vertex loader
    input  logic        polygon_valid,
    output logic        polygon_ready,
    input  logic        polygon_bank,
    input  logic [8:0]  polygon_count,
    output logic        bank_release,

    output logic        vertex_read_enable,
    output logic        vertex_read_bank,
    output logic [7:0]  vertex_read_index,
    input  logic [35:0] vertex_read_data,

    // Finished event list for the updater. The updater reads it through the
    // event_read port in cycles with event_phase high, and the record
    // appears on event_read_data two cycles later (again with event_phase
    // high). event_list_active keeps this unit's clock and phase running.
    output logic        list_valid,
    input  logic        list_ready,
    output logic [7:0]  list_head,
    output logic [8:0]  list_count,

    output logic        event_phase,
    input  logic        event_list_active,
    input  logic        event_read_enable,
    input  logic [7:0]  event_read_slot,
    output logic [63:0] event_read_data,

    // slot of an edge that left the active-edge table, free for reuse
    input  logic        retire_valid,
    input  logic [7:0]  retire_slot,

    output logic        busy
);

    localparam logic [2:0] ENGINE_IDLE = 3'd0;
    localparam logic [2:0] ENGINE_READ = 3'd1;
    localparam logic [2:0] ENGINE_COMPARE = 3'd2;
    localparam logic [2:0] ENGINE_WRITE = 3'd3;
    localparam logic [2:0] ENGINE_WRITE_SECOND = 3'd4;

    localparam logic [1:0] MODE_FIRST = 2'd0;
    localparam logic [1:0] MODE_NEW_HEAD = 2'd1;
    localparam logic [1:0] MODE_AFTER = 2'd2;
    localparam logic [1:0] MODE_BETWEEN = 2'd3;

    // event record: {y_end[17:9], link, slope, x_start, y_start, y_end[8:0]}
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [63:0] pack_event(input logic [55:0] edge_fields, input logic [7:0] link);
        // edge_fields is {y_start, y_end, x_start, slope}
        pack_event = {edge_fields[37:29], link, edge_fields[1:0], edge_fields[19:2],
                      edge_fields[55:38], edge_fields[28:20]};
    endfunction

    function automatic logic [37:0] event_key(input logic [63:0] record);
        event_key = {record[26:9], record[44:27], record[46:45]};
    endfunction

    function automatic logic [7:0] event_link(input logic [63:0] record);
        event_link = record[54:47];
    endfunction

    function automatic logic [63:0] set_link(input logic [63:0] record, input logic [7:0] link);
        set_link = {record[63:55], link, record[46:0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // lowest set bit of 16, as a valid flag and index
    function automatic logic [4:0] first_of_sixteen(input logic [15:0] bits);
        first_of_sixteen = 5'd0;
        for (int position = 15; position >= 0; position--) begin
            if (bits[position]) begin
                first_of_sixteen = {1'b1, 4'(position)};
            end
        end
    endfunction

    logic        gated_clk;
    logic        activity;

    logic        polygon_in_progress;

    logic        front_reading;
    logic        front_bank;
    logic [8:0]  front_count;
    logic [8:0]  read_index;
    logic [1:0]  read_pipe;
    logic [1:0]  read_first_pipe;
    logic [1:0]  read_last_pipe;
    logic        point_valid;
    logic        point_first;
    logic        point_last;
    logic [17:0] point_x;
    logic [17:0] point_y;
    logic [17:0] first_x;
    logic [17:0] first_y;
    logic [17:0] previous_x;
    logic [17:0] previous_y;
    logic        closing_pending;
    logic        finishing;
    logic        front_busy;
    logic        read_issue;

    logic [55:0] edge_fifo [4];
    logic [1:0]  edge_read_pointer;
    logic [1:0]  edge_write_pointer;
    logic [2:0]  edge_count;
    logic        edge_push;
    logic        edge_pop;
    logic [55:0] edge_new;
    logic [55:0] edge_push_data;
    logic        edge_horizontal;
    logic        edge_flat;
    logic        edge_up;
    logic        edge_step;

    // side being formed, and the polygon's first side, held to the end
    logic        side_valid;
    logic [55:0] side_fields;
    logic        side_up;
    logic        side_is_first;
    logic        side_extends;
    logic        side_ends;
    logic        side_started;
    logic        held_valid;
    logic [55:0] held_fields;
    logic        held_up;
    logic        held_at_start;
    logic        leading_flat;
    logic        held_joins;
    logic [55:0] side_joined;
    logic [55:0] held_joined;
    logic [17:0] from_x;
    logic [17:0] from_y;
    logic [17:0] to_x;
    logic [17:0] to_y;

    logic [255:0] free_map;
    logic [255:0] free_map_next;
    logic [255:0] free_candidates;
    logic [7:0]   free_slot;
    logic         free_valid;
    logic [7:0]   free_slot_next;
    logic         free_valid_next;

    logic [2:0]  engine_state;
    logic [1:0]  engine_mode;
    logic [8:0]  edges_linked;
    logic [7:0]  head_slot;
    logic [63:0] head_record;
    logic [7:0]  tail_slot;
    logic [7:0]  last_slot;
    logic [63:0] last_record;
    logic        before_valid;
    logic [7:0]  before_slot;
    logic [63:0] before_record;
    logic [7:0]  new_slot;
    logic [55:0] new_fields;
    logic [7:0]  current_slot;
    logic [63:0] current_record;
    logic [7:0]  next_slot;
    logic        next_is_tail;

    logic [37:0] incoming_key;
    logic        write_step;
    logic [37:0] last_key_next;
    logic [37:0] head_key_next;
    logic [37:0] before_key_next;
    logic        compare_ready;
    logic        incoming_after_last;
    logic        incoming_before_head;
    logic        incoming_after_before;
    logic        start_edge;
    logic        use_last;
    logic [7:0]  start_slot;
    logic [63:0] start_record;
    logic [63:0] walk_record;
    logic [63:0] walk_hold;
    logic        walk_held;
    logic [7:0]  walk_link;
    logic [7:0]  current_link;
    logic        walk_advance;
    logic [63:0] new_record;
    logic [63:0] current_relinked;
    logic        write_both;

    logic [63:0] bank_rdata [4];
    logic [63:0] capture [4];
    logic [1:0]  updater_bank_delayed [2];

    logic        sorter_read;
    logic [1:0]  sorter_read_bank;
    logic        write_new;
    logic        write_current;

    // wake on a polygon, the updater or a retire
    assign activity = polygon_valid
                   || polygon_in_progress
                   || event_list_active
                   || retire_valid
                   || bank_release;

    clock_gate unit_gate (
        .clk(clk),
        .enable(activity),
        .scan_enable(scan_enable),
        .gated_clk(gated_clk)
    );

    // alternate bank cycles between the sorter and the updater
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            event_phase <= 1'b0;
        end else begin
            event_phase <= !event_phase;
        end
    end

    // read the vertices of one polygon in order
    assign front_busy = front_reading || (|read_pipe) || point_valid || closing_pending || finishing;
    assign read_issue = front_reading
                     && ({1'b0, edge_count} + 4'(read_pipe[0]) + 4'(read_pipe[1]) + 4'(point_valid) < 4'd3);
    assign polygon_ready = !polygon_in_progress;

    assign vertex_read_enable = read_issue;
    assign vertex_read_bank = front_bank;
    assign vertex_read_index = read_index[7:0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            polygon_in_progress <= 1'b0;
            front_reading <= 1'b0;
            front_bank <= 1'b0;
            front_count <= 9'd0;
            read_index <= 9'd0;
            read_pipe <= 2'b00;
            read_first_pipe <= 2'b00;
            read_last_pipe <= 2'b00;
            point_valid <= 1'b0;
            point_first <= 1'b0;
            point_last <= 1'b0;
            point_x <= 18'd0;
            point_y <= 18'd0;
            bank_release <= 1'b0;
        end else begin
            if (polygon_valid && polygon_ready) begin
                polygon_in_progress <= 1'b1;
                front_reading <= 1'b1;
                front_bank <= polygon_bank;
                front_count <= polygon_count;
                read_index <= 9'd0;
            end else if (list_valid && list_ready) begin
                polygon_in_progress <= 1'b0;
            end
            if (read_issue) begin
                read_index <= read_index + 9'd1;
                if (read_index + 9'd1 == front_count) begin
                    front_reading <= 1'b0;
                end
            end
            read_pipe <= {read_pipe[0], read_issue};
            read_first_pipe <= {read_first_pipe[0], read_issue && (read_index == 9'd0)};
            read_last_pipe <= {read_last_pipe[0], read_issue && (read_index + 9'd1 == front_count)};
            point_valid <= read_pipe[1];
            if (read_pipe[1]) begin
                point_first <= read_first_pipe[1];
                point_last <= read_last_pipe[1];
                point_x <= vertex_read_data[17:0];
                point_y <= vertex_read_data[35:18];
            end
            bank_release <= read_pipe[1] && read_last_pipe[1];
        end
    end

    // One step of the outline from the previous vertex, or the closing step.
    always_comb begin
        from_x = previous_x;
        from_y = previous_y;
        to_x = closing_pending ? first_x : point_x;
        to_y = closing_pending ? first_y : point_y;
        edge_horizontal = (from_y == to_y);
        edge_flat = edge_horizontal && (from_x != to_x);
        edge_up = (from_y < to_y);
        if (edge_up) begin
            edge_new[55:38] = from_y;
            edge_new[37:20] = to_y;
            edge_new[19:2] = from_x;
            edge_new[1:0] = (to_x > from_x) ? 2'd2 : ((to_x < from_x) ? 2'd0 : 2'd1);
        end else begin
            edge_new[55:38] = to_y;
            edge_new[37:20] = from_y;
            edge_new[19:2] = to_x;
            edge_new[1:0] = (from_x > to_x) ? 2'd2 : ((from_x < to_x) ? 2'd0 : 2'd1);
        end
        edge_step = closing_pending || (point_valid && !point_first);
    end

    // Steps that run the same way along one line form one side. An open side always
    // ends at the previous vertex: a zero-length step keeps it open, and a horizontal
    // step of nonzero length ends it. A first side that starts at the first vertex is
    // held to the end, where the side that reaches the first vertex joins it when both
    // run the same way along one line.
    function automatic logic [55:0] join_sides(input logic [55:0] earlier, input logic [55:0] later,
                                               input logic up);
        // along the outline, earlier ends where later starts
        join_sides = up ? {earlier[55:38], later[37:20], earlier[19:0]}
                        : {later[55:38], earlier[37:20], later[19:0]};
    endfunction

    always_comb begin
        side_extends = side_valid && !edge_horizontal && (edge_new[1:0] == side_fields[1:0])
                    && (edge_up == side_up);
        side_ends = edge_step && side_valid && (edge_flat || (!edge_horizontal && !side_extends));
        side_joined = join_sides(side_fields, edge_new, side_up);
        held_joins = held_valid && !side_is_first
                  && (side_fields[1:0] == held_fields[1:0]) && (side_up == held_up);
        held_joined = join_sides(side_fields, held_fields, side_up);

        // a side that ends is pushed, unless it is the first; after the closing step,
        // the last side (joined to the first where it can be) and then the first
        edge_push_data = side_fields;
        edge_push = side_ends && !(side_is_first && held_at_start);
        if (finishing) begin
            edge_push = (side_valid || held_valid) && (edge_count != 3'd4);
            if (side_valid) begin
                edge_push_data = held_joins ? held_joined : side_fields;
            end else begin
                edge_push_data = held_fields;
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_x <= 18'd0;
            first_y <= 18'd0;
            previous_x <= 18'd0;
            previous_y <= 18'd0;
            closing_pending <= 1'b0;
            finishing <= 1'b0;
            side_valid <= 1'b0;
            side_fields <= 56'd0;
            side_up <= 1'b0;
            side_is_first <= 1'b0;
            side_started <= 1'b0;
            held_valid <= 1'b0;
            held_fields <= 56'd0;
            held_up <= 1'b0;
            held_at_start <= 1'b0;
            leading_flat <= 1'b0;
        end else begin
            closing_pending <= point_valid && point_last;
            if (point_valid) begin
                previous_x <= point_x;
                previous_y <= point_y;
                if (point_first) begin
                    first_x <= point_x;
                    first_y <= point_y;
                    side_started <= 1'b0;
                    leading_flat <= 1'b0;
                end
            end
            if (edge_step) begin
                if (side_ends && side_is_first && held_at_start) begin
                    held_valid <= 1'b1;
                    held_fields <= side_fields;
                    held_up <= side_up;
                end
                if (edge_flat) begin
                    side_valid <= 1'b0;
                    if (!side_started) begin
                        leading_flat <= 1'b1;
                    end
                end else if (!edge_horizontal) begin
                    side_valid <= 1'b1;
                    side_fields <= side_extends ? side_joined : edge_new;
                    side_up <= edge_up;
                    if (!side_extends) begin
                        side_is_first <= !side_started;
                        side_started <= 1'b1;
                        if (!side_started) begin
                            held_at_start <= !leading_flat;
                        end
                    end
                end
            end
            // after the closing step, push the last side and the held first side
            if (closing_pending) begin
                finishing <= 1'b1;
            end else if (finishing && edge_push) begin
                side_valid <= 1'b0;
                if (!side_valid || held_joins) begin
                    held_valid <= 1'b0;
                end
                if (!side_valid || held_joins || !held_valid) begin
                    finishing <= 1'b0;
                end
            end else if (finishing && !side_valid && !held_valid) begin
                finishing <= 1'b0;
            end
        end
    end

    // buffer formed edges
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_read_pointer <= 2'd0;
            edge_write_pointer <= 2'd0;
            edge_count <= 3'd0;
            for (int entry = 0; entry < 4; entry++) begin
                edge_fifo[entry] <= '0;
            end
        end else begin
            if (edge_push) begin
                edge_fifo[edge_write_pointer] <= edge_push_data;
                edge_write_pointer <= edge_write_pointer + 2'd1;
            end
            if (edge_pop) begin
                edge_read_pointer <= edge_read_pointer + 2'd1;
            end
            edge_count <= edge_count + 3'(edge_push) - 3'(edge_pop);
        end
    end

    // pick the next free slot, spreading consecutive picks over the banks
    always_comb begin
        logic [255:0] order;
        logic [4:0]   group_first [16];
        logic [15:0]  group_any;
        logic [4:0]   group_choice;
        logic [3:0]   group_offset;
        logic [7:0]   position;

        free_map_next = free_map;
        free_candidates = free_map;
        if (start_edge) begin
            free_map_next[free_slot] = 1'b0;
        end
        if (retire_valid) begin
            free_map_next[retire_slot] = 1'b1;
            free_candidates[retire_slot] = 1'b1;
        end

        // Pick from the map without this cycle's start, to keep the start off the encoder.
        // The pick is one cycle behind a start, and a start is never followed by another
        // in the next cycle.
        for (int rank = 0; rank < 256; rank++) begin
            order[rank] = free_candidates[{rank[1:0], rank[7:2]}];
        end
        for (int group = 0; group < 16; group++) begin
            group_first[group] = first_of_sixteen(order[group * 16 +: 16]);
            group_any[group] = group_first[group][4];
        end
        group_choice = first_of_sixteen(group_any);
        group_offset = group_first[group_choice[3:0]][3:0];
        position = {group_choice[3:0], group_offset};
        free_valid_next = group_choice[4];
        free_slot_next = {position[1:0], position[7:2]};
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            free_map <= '1;
            free_slot <= 8'd0;
            free_valid <= 1'b1;
        end else begin
            free_map <= free_map_next;
            free_slot <= free_slot_next;
            free_valid <= free_valid_next;
        end
    end

    // choose where the walk starts
    assign incoming_key = {edge_fifo[edge_read_pointer][55:38],
                           edge_fifo[edge_read_pointer][19:2],
                           edge_fifo[edge_read_pointer][1:0]};
    assign start_edge = (engine_state == ENGINE_IDLE)
                     && (edge_count != 3'd0)
                     && free_valid
                     && !list_valid
                     && (compare_ready || edges_linked == 9'd0);
    assign edge_pop = start_edge;
    assign use_last = incoming_after_last;
    assign start_slot = use_last ? last_slot : head_slot;
    assign start_record = use_last ? last_record : head_record;

    // Compare the waiting edge a cycle ahead, against the keys that the records will hold
    // after this cycle's write. The head of the buffer only changes on a pop, so the flags
    // stay good until the next start. An edge that has just arrived waits one cycle, unless
    // it is the polygon's first, which needs no compare.
    assign write_step = (engine_state == ENGINE_WRITE) && !event_phase;

    always_comb begin
        last_key_next = event_key(last_record);
        head_key_next = event_key(head_record);
        before_key_next = event_key(before_record);
        if (write_step) begin
            last_key_next = event_key(new_record);
            before_key_next = event_key(current_relinked);
            if (engine_mode == MODE_FIRST || engine_mode == MODE_NEW_HEAD) begin
                head_key_next = event_key(new_record);
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_ready <= 1'b0;
            incoming_after_last <= 1'b0;
            incoming_before_head <= 1'b0;
            incoming_after_before <= 1'b0;
        end else begin
            compare_ready <= (edge_count != 3'd0) && !edge_pop;
            incoming_after_last <= (incoming_key >= last_key_next);
            incoming_before_head <= (incoming_key < head_key_next);
            incoming_after_before <= (incoming_key >= before_key_next);
        end
    end

    // compare against the entry just read
    // The entry is held for the updater's cycle that follows, and the walk decides
    // there on the held copy, so that the 38-bit compare starts from a register and
    // not from the capture's bank select. The next read still goes out in the
    // sorter's own cycle, from the captured link.
    assign walk_record = capture[next_slot[7:6]];
    assign walk_link = event_link(walk_record);
    assign current_link = event_link(current_record);
    assign walk_advance = (event_key(new_record) >= event_key(walk_hold));

    // new entry and the relinked entry in front of it
    always_comb begin
        case (engine_mode)
            MODE_NEW_HEAD: new_record = pack_event(new_fields, head_slot);
            MODE_BETWEEN: new_record = pack_event(new_fields, next_slot);
            default: new_record = pack_event(new_fields, 8'd0);
        endcase
        current_relinked = set_link(current_record, new_slot);
        write_both = (engine_mode == MODE_AFTER || engine_mode == MODE_BETWEEN)
                  && (current_slot[7:6] != new_slot[7:6]);
    end

    // sorter bank accesses, in its own phase only
    always_comb begin
        sorter_read = 1'b0;
        sorter_read_bank = next_slot[7:6];
        write_new = 1'b0;
        write_current = 1'b0;
        if (!event_phase) begin
            case (engine_state)
                ENGINE_READ: begin
                    sorter_read = 1'b1;
                    sorter_read_bank = current_link[7:6];
                end
                // Read the linked entry whether or not the walk advances, so the compare
                // stays off the bank enable. A read changes nothing that is used later.
                ENGINE_COMPARE: begin
                    sorter_read = !next_is_tail;
                    sorter_read_bank = walk_link[7:6];
                end
                ENGINE_WRITE: begin
                    write_new = 1'b1;
                    write_current = write_both;
                end
                ENGINE_WRITE_SECOND: begin
                    write_current = 1'b1;
                end
                default: begin
                end
            endcase
        end
    end

    // link one edge into the list
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_state <= ENGINE_IDLE;
            engine_mode <= MODE_FIRST;
            edges_linked <= 9'd0;
            head_slot <= 8'd0;
            head_record <= '0;
            tail_slot <= 8'd0;
            last_slot <= 8'd0;
            last_record <= '0;
            before_valid <= 1'b0;
            before_slot <= 8'd0;
            before_record <= '0;
            new_slot <= 8'd0;
            new_fields <= '0;
            current_slot <= 8'd0;
            current_record <= '0;
            next_slot <= 8'd0;
            next_is_tail <= 1'b0;
            walk_hold <= '0;
            walk_held <= 1'b0;
            list_valid <= 1'b0;
        end else begin
            case (engine_state)
                ENGINE_IDLE: begin
                    if (start_edge) begin
                        new_slot <= free_slot;
                        new_fields <= edge_fifo[edge_read_pointer];
                        current_slot <= start_slot;
                        current_record <= start_record;
                        if (edges_linked == 9'd0) begin
                            engine_mode <= MODE_FIRST;
                            engine_state <= ENGINE_WRITE;
                        end else if (incoming_before_head) begin
                            engine_mode <= MODE_NEW_HEAD;
                            engine_state <= ENGINE_WRITE;
                        end else if (!use_last && before_valid && incoming_after_before) begin
                            // falls between the last insertion and the entry in front of it
                            current_slot <= before_slot;
                            current_record <= before_record;
                            next_slot <= last_slot;
                            engine_mode <= MODE_BETWEEN;
                            engine_state <= ENGINE_WRITE;
                        end else if (start_slot == tail_slot) begin
                            engine_mode <= MODE_AFTER;
                            engine_state <= ENGINE_WRITE;
                        end else begin
                            engine_state <= ENGINE_READ;
                        end
                    end
                end
                ENGINE_READ: begin
                    if (!event_phase) begin
                        next_slot <= event_link(current_record);
                        next_is_tail <= (event_link(current_record) == tail_slot);
                        engine_state <= ENGINE_COMPARE;
                    end
                end
                ENGINE_COMPARE: begin
                    if (!event_phase) begin
                        walk_hold <= walk_record;
                        walk_held <= 1'b1;
                    end else if (walk_held) begin
                        // Decide in the updater's cycle. A write that follows
                        // goes out in the next sorter cycle, as when deciding
                        // one cycle earlier.
                        walk_held <= 1'b0;
                        if (walk_advance) begin
                            current_slot <= next_slot;
                            current_record <= walk_hold;
                            if (next_is_tail) begin
                                engine_mode <= MODE_AFTER;
                                engine_state <= ENGINE_WRITE;
                            end else begin
                                next_slot <= event_link(walk_hold);
                                next_is_tail <= (event_link(walk_hold) == tail_slot);
                            end
                        end else begin
                            engine_mode <= MODE_BETWEEN;
                            engine_state <= ENGINE_WRITE;
                        end
                    end
                end
                ENGINE_WRITE: begin
                    if (!event_phase) begin
                        edges_linked <= edges_linked + 9'd1;
                        last_slot <= new_slot;
                        last_record <= new_record;
                        before_valid <= engine_mode[1];
                        before_slot <= current_slot;
                        before_record <= current_relinked;
                        case (engine_mode)
                            MODE_FIRST: begin
                                head_slot <= new_slot;
                                head_record <= new_record;
                                tail_slot <= new_slot;
                            end
                            MODE_NEW_HEAD: begin
                                head_slot <= new_slot;
                                head_record <= new_record;
                            end
                            MODE_AFTER: begin
                                tail_slot <= new_slot;
                                if (current_slot == head_slot) begin
                                    head_record <= current_relinked;
                                end
                            end
                            default: begin
                                if (current_slot == head_slot) begin
                                    head_record <= current_relinked;
                                end
                            end
                        endcase
                        if ((engine_mode == MODE_AFTER || engine_mode == MODE_BETWEEN) && !write_both) begin
                            engine_state <= ENGINE_WRITE_SECOND;
                        end else begin
                            engine_state <= ENGINE_IDLE;
                        end
                    end
                end
                ENGINE_WRITE_SECOND: begin
                    if (!event_phase) begin
                        engine_state <= ENGINE_IDLE;
                    end
                end
                default: begin
                    engine_state <= ENGINE_IDLE;
                end
            endcase

            // hand the finished list to the updater
            if (list_valid && list_ready) begin
                list_valid <= 1'b0;
                edges_linked <= 9'd0;
            end else if (polygon_in_progress && !list_valid && !front_busy
                         && (edge_count == 3'd0) && (engine_state == ENGINE_IDLE)
                         && !(polygon_valid && polygon_ready)) begin
                list_valid <= 1'b1;
            end
        end
    end

    assign list_head = head_slot;
    assign list_count = edges_linked;

    // event-list banks
    for (genvar bank = 0; bank < 4; bank++) begin : event_bank
        logic       updater_hit;
        logic       read_hit;
        logic       new_hit;
        logic       current_hit;
        logic       enable;
        logic       write;
        logic [5:0] address;
        logic [63:0] wdata;

        assign updater_hit = event_phase && event_read_enable && (event_read_slot[7:6] == bank);
        assign read_hit = sorter_read && (sorter_read_bank == bank);
        assign new_hit = write_new && (new_slot[7:6] == bank);
        assign current_hit = write_current && (current_slot[7:6] == bank);

        // Select the address by phase and state alone, so the walk's compare reaches
        // only the enable.
        always_comb begin
            enable = updater_hit || read_hit || new_hit || current_hit;
            write = new_hit || current_hit;
            wdata = new_record;
            if (event_phase) begin
                address = event_read_slot[5:0];
            end else if (engine_state == ENGINE_COMPARE) begin
                address = walk_link[5:0];
            end else if (engine_state == ENGINE_READ) begin
                address = current_link[5:0];
            end else if (write_new && new_slot[7:6] == bank) begin
                address = new_slot[5:0];
            end else begin
                address = current_slot[5:0];
                wdata = current_relinked;
            end
        end

        sram_64x64 memory (
            .clk(gated_clk),
            .enable(enable),
            .write(write),
            .addr(address),
            .wdata(wdata),
            .rdata(bank_rdata[bank])
        );

        // capture read data with no logic in front
        always_ff @(posedge gated_clk) begin
            capture[bank] <= bank_rdata[bank];
        end
    end

    // return the updater's record two cycles after its read
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            updater_bank_delayed[0] <= 2'd0;
            updater_bank_delayed[1] <= 2'd0;
        end else begin
            updater_bank_delayed[0] <= event_read_slot[7:6];
            updater_bank_delayed[1] <= updater_bank_delayed[0];
        end
    end

    assign event_read_data = capture[updater_bank_delayed[1]];

    assign busy = polygon_in_progress;

endmodule
