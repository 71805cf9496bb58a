// Fracture engine testbench

`timescale 1ns/1ps

module fracture_engine_tb;

    // run settings
    string test_name;
    string case_path;
    real core_period;
    real reg_period;
    real core_drive;
    real reg_drive;
    int unsigned seed;
    int lanes;
    int verbose;

    // ports
    logic clk_core;
    logic rst_core_n;
    logic clk_reg;
    logic rst_reg_n;
    logic vertex_valid;
    logic [47:0] vertex_data;
    logic vertex_ready;
    logic shot_valid;
    logic [63:0] shot_data;
    logic shot_ready;
    logic reg_req;
    logic reg_write;
    logic [5:0] reg_addr;
    logic [31:0] reg_wdata;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic scan_enable;
    logic test_mode;
    logic [7:0] scan_in;
    logic [7:0] scan_out;

    fracture_engine dut (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .clk_reg(clk_reg),
        .rst_reg_n(rst_reg_n),
        .vertex_valid(vertex_valid),
        .vertex_data(vertex_data),
        .vertex_ready(vertex_ready),
        .shot_valid(shot_valid),
        .shot_data(shot_data),
        .shot_ready(shot_ready),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_enable(scan_enable),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // register map
    localparam logic [5:0] ID_ADDRESS = 6'h00;
    localparam logic [5:0] LIMITS_ADDRESS = 6'h01;
    localparam logic [5:0] STATUS_ADDRESS = 6'h02;
    localparam logic [5:0] POLYGON_ADDRESS = 6'h03;
    localparam logic [5:0] MALFORMED_ADDRESS = 6'h04;
    localparam logic [5:0] TRAPEZOID_ADDRESS = 6'h05;
    localparam logic [5:0] SHOT_ADDRESS = 6'h06;
    localparam logic [5:0] NARROW_ADDRESS = 6'h07;
    localparam logic [5:0] REJECT_ADDRESS = 6'h08;
    localparam logic [31:0] ID_BASE = 32'h4652_0000;
    localparam logic [31:0] LIMITS_RESET = 32'h0000_0FFF;
    localparam logic [31:0] STATUS_IDLE = 32'h0000_0004;

    // step kinds
    typedef enum int {
        STEP_LIMITS, STEP_WRITE, STEP_READ, STEP_PEEK, STEP_POLY, STEP_WAIT, STEP_DRAIN,
        STEP_COUNTERS, STEP_READY, STEP_GAPS, STEP_MARK, STEP_FIGURE, STEP_LATENCY,
        STEP_RESET, STEP_SWEEP, STEP_RANDOM_RESET, STEP_FIRST_SHOT
    } step_kind_t;

    typedef struct {
        step_kind_t kind;
        longint a;
        longint b;
        string which;
        string mode;
        int vertex_first;
        int vertex_count;
        int group_first;
        int group_count;
        bit malformed;
        bit crossing;
        int line;
    } step_t;

    typedef struct {
        int first;
        int count_a;
        int narrow_a;
        int count_b;
        int narrow_b;
    } group_t;

    step_t steps[$];
    logic [47:0] vertex_words[$];
    group_t groups[$];
    logic [63:0] shot_words[$];

    // errors
    int errors;
    int warnings_printed;

    task automatic fail(input string message);
        errors++;
        if (errors <= 40)
            $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
        if (errors == 40)
            $display("further errors are counted but not printed");
    endtask

    task automatic finish_fail(input string message);
        fail(message);
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $finish;

        // hold the caller until the simulation stops at the end of this time step
        #1;
    endtask

    function automatic string shot_text(input logic [63:0] word);
        return $sformatf("%016h (x %0d y %0d w %0d h %0d shape %0d)", word, word[17:0],
                         word[35:18], word[47:36], word[59:48], word[62:60]);
    endfunction

    // random numbers, own generator so that runs repeat on every simulator
    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        if (limit <= 1)
            return 0;
        return int'(next_random() % limit);
    endfunction

    // clocks
    longint core_cycle;
    longint reg_cycle;

    initial begin
        clk_core = 1'b0;
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
    end

    // start the register clock at an odd phase, since the clocks are unrelated
    initial begin
        clk_reg = 1'b0;
        #(reg_period * 0.37 + 1.3);
        forever begin
            #(reg_period / 2.0);
            clk_reg = ~clk_reg;
        end
    end

    always @(posedge clk_core)
        core_cycle <= core_cycle + 1;

    always @(posedge clk_reg)
        reg_cycle <= reg_cycle + 1;

    // first-shot time from the lane's pop, armed by a first_shot step in the case
    int first_shot_bound;
    logic [63:0] first_shot_words[$];
    longint first_shot_pops[$];
    longint first_shot_worst;
    int first_shot_timed;

    // case file
    task automatic load_case();
        int handle;
        string line;
        string keyword;
        string word;
        string word2;
        int line_number;
        int count;
        longint value_a;
        longint value_b;
        logic [47:0] vertex;
        logic [63:0] shot;
        int count_a;
        int narrow_a;
        int count_b;
        int narrow_b;
        int fields;
        step_t step;
        group_t group;

        handle = $fopen(case_path, "r");
        if (handle == 0)
            finish_fail($sformatf("cannot open case file %s", case_path));
        line_number = 0;
        while ($fgets(line, handle)) begin
            line_number++;
            keyword = "";
            fields = $sscanf(line, "%s", keyword);
            if (fields < 1 || keyword.len() == 0 || keyword.substr(0, 0) == "#")
                continue;
            step = '{kind: STEP_WAIT, a: 0, b: 0, which: "", mode: "", vertex_first: 0,
                     vertex_count: 0, group_first: 0, group_count: 0, malformed: 1'b0, crossing: 1'b0,
                     line: line_number};
            case (keyword)
                "v": begin
                    if ($sscanf(line, "v %h", vertex) != 1)
                        finish_fail($sformatf("%s:%0d: bad vertex line", case_path, line_number));
                    vertex_words.push_back(vertex);
                    steps[$].vertex_count++;
                end
                "s": begin
                    if ($sscanf(line, "s %h", shot) != 1)
                        finish_fail($sformatf("%s:%0d: bad shot line", case_path, line_number));
                    shot_words.push_back(shot);
                end
                "t": begin
                    fields = $sscanf(line, "t %d %d %d %d", count_a, narrow_a, count_b, narrow_b);
                    if (fields != 4)
                        finish_fail($sformatf("%s:%0d: bad trapezoid line", case_path, line_number));
                    group = '{first: shot_words.size(), count_a: count_a, narrow_a: narrow_a,
                              count_b: count_b, narrow_b: narrow_b};
                    groups.push_back(group);
                    steps[$].group_count++;
                end
                default: begin
                    word = "";
                    word2 = "";
                    value_a = 0;
                    value_b = 0;
                    case (keyword)
                        "limits": begin
                            step.kind = STEP_LIMITS;
                            fields = $sscanf(line, "limits %h %d", value_a, value_b);
                        end
                        "write": begin
                            step.kind = STEP_WRITE;
                            fields = $sscanf(line, "write %h %h", value_a, value_b);
                        end
                        "read": begin
                            step.kind = STEP_READ;
                            fields = $sscanf(line, "read %h", value_a) + 1;
                        end
                        "peek": begin
                            step.kind = STEP_PEEK;
                            fields = $sscanf(line, "peek %h", value_a) + 1;
                        end
                        "poly": begin
                            step.kind = STEP_POLY;
                            fields = $sscanf(line, "poly %d %s", value_a, word);
                            step.malformed = word == "bad";
                            step.crossing = word == "crossing";
                            step.vertex_first = vertex_words.size();
                            step.group_first = groups.size();
                        end
                        "wait": begin
                            step.kind = STEP_WAIT;
                            fields = $sscanf(line, "wait %d", value_a) + 1;
                        end
                        "drain": begin
                            step.kind = STEP_DRAIN;
                            fields = 2;
                        end
                        "counters": begin
                            step.kind = STEP_COUNTERS;
                            fields = 2;
                        end
                        "ready": begin
                            step.kind = STEP_READY;
                            fields = $sscanf(line, "ready %s %d %d", word, value_a, value_b) - 1;
                        end
                        "gaps": begin
                            step.kind = STEP_GAPS;
                            fields = $sscanf(line, "gaps %d", value_a) + 1;
                        end
                        "mark": begin
                            step.kind = STEP_MARK;
                            fields = 2;
                        end
                        "figure": begin
                            step.kind = STEP_FIGURE;
                            fields = $sscanf(line, "figure %s", word) + 1;
                        end
                        "latency": begin
                            step.kind = STEP_LATENCY;
                            fields = 2;
                        end
                        "reset": begin
                            step.kind = STEP_RESET;
                            fields = $sscanf(line, "reset %s %d", word, value_a);
                        end
                        "sweep": begin
                            step.kind = STEP_SWEEP;
                            fields = $sscanf(line, "sweep %s %s %d", word, word2, value_a) - 1;
                        end
                        "random_reset": begin
                            step.kind = STEP_RANDOM_RESET;
                            fields = $sscanf(line, "random_reset %s %d", word, value_a);
                        end
                        "first_shot": begin
                            step.kind = STEP_FIRST_SHOT;
                            fields = $sscanf(line, "first_shot %d", value_a) + 1;
                            first_shot_bound = int'(value_a);
                        end
                        default:
                            finish_fail($sformatf("%s:%0d: unknown step '%s'", case_path,
                                                  line_number, keyword));
                    endcase
                    if (fields != 2)
                        finish_fail($sformatf("%s:%0d: cannot read '%s'", case_path,
                                              line_number, keyword));
                    step.a = value_a;
                    step.b = value_b;
                    step.which = word;
                    step.mode = word2;
                    if (keyword == "ready")
                        step.mode = word;
                    steps.push_back(step);
                end
            endcase
        end
        $fclose(handle);

        // check the polygon records against their own counts
        foreach (steps[index]) begin
            if (steps[index].kind == STEP_POLY && steps[index].vertex_count != steps[index].a)
                finish_fail($sformatf("%s:%0d: polygon announces %0d vertices, has %0d",
                                      case_path, steps[index].line, steps[index].a,
                                      steps[index].vertex_count));
        end
        foreach (groups[index]) begin
            count = (index + 1 < groups.size()) ? groups[index + 1].first : shot_words.size();
            if (count - groups[index].first != groups[index].count_a
                    + (groups[index].count_b < 0 ? 0 : groups[index].count_b))
                finish_fail($sformatf("%s: trapezoid %0d has the wrong number of shots",
                                      case_path, index));
        end
        if (steps.size() == 0)
            finish_fail($sformatf("%s holds no steps", case_path));
        $display("case %s: %0d steps, %0d vertices, %0d trapezoids, %0d shot records",
                 case_path, steps.size(), vertex_words.size(), groups.size(), shot_words.size());
    endtask

    // vertex stream
    logic [47:0] vertex_queue[$];
    int gap_percent;
    longint vertices_accepted;
    longint last_vertex_cycle;
    bit latency_armed;
    longint latency_cycles;
    bit window_armed;
    bit window_open;
    longint window_start;
    longint window_shots;
    longint last_shot_cycle;
    bit drop_armed;
    longint drop_start;
    longint drop_end;
    longint last_progress;

    // shot stream
    string ready_mode;
    int ready_a;
    int ready_b;
    int burst_left;
    bit burst_low;
    logic last_shot_valid;
    logic last_shot_ready;
    logic [63:0] last_shot_data;
    longint last_core_reset_count;

    // expected state
    int expected_single[logic [63:0]];
    int possible[logic [63:0]];
    int received[logic [63:0]];
    int alternative_groups[$];
    longint trapezoid_number[int];
    longint expected_minimum;
    longint received_pending;
    longint shots_since_reset;
    longint expected_polygons;
    longint expected_malformed;
    longint expected_trapezoids;
    longint expected_narrow;
    longint narrow_ceiling;
    longint expected_rejects;
    logic [31:0] expected_limits;
    longint peek_floor[int];

    // shot order
    // Each lane keeps its own order but the merge of the lanes is free, so the check keeps
    // every reading of the port still possible (which lane sent each shot, and which limit
    // pair cut a trapezoid that met a LIMITS write).
    localparam int ORDER_LANES = 3;
    localparam int ORDER_READINGS = 4096;

    typedef struct packed {
        int position;
        int offset;
        logic [1:0] pairs;
    } lane_place_t;

    typedef lane_place_t [ORDER_LANES-1:0] order_reading_t;

    int order_groups[$];
    order_reading_t order_readings[$];
    bit order_lost;
    longint order_shots;

    task automatic clear_order();
        order_groups.delete();
        order_readings.delete();
        order_readings.push_back('0);
        order_lost = 1'b0;
    endtask

    // trapezoid i since the core reset goes to lane i mod LANES
    function automatic int lane_group(input int lane, input int position);
        int trapezoid;
        trapezoid = lane + position * lanes;
        return trapezoid < order_groups.size() ? order_groups[trapezoid] : -1;
    endfunction

    function automatic int pair_length(input int group_index, input int pair);
        return pair == 0 ? groups[group_index].count_a : groups[group_index].count_b;
    endfunction

    function automatic logic [63:0] pair_shot(input int group_index, input int pair,
                                              input int offset);
        return shot_words[groups[group_index].first + (pair == 0 ? 0 : groups[group_index].count_a)
                          + offset];
    endfunction

    task automatic add_reading(ref order_reading_t readings[$], input order_reading_t reading);
        foreach (readings[index])
            if (readings[index] == reading)
                return;
        readings.push_back(reading);
    endtask

    // follow one shot through every reading that can have sent it
    task automatic check_order(input logic [63:0] word);
        order_reading_t next_readings[$];
        order_reading_t reading;
        order_reading_t successor;
        lane_place_t place;
        int group_index;
        logic [1:0] pairs;
        logic [1:0] matched;
        logic [1:0] finished;
        string wanted;

        if (order_lost || lanes < 1 || lanes > ORDER_LANES)
            return;
        foreach (order_readings[index]) begin
            reading = order_readings[index];
            for (int lane = 0; lane < lanes; lane++) begin
                place = reading[lane];
                group_index = lane_group(lane, place.position);
                if (group_index < 0)
                    continue;
                pairs = place.offset > 0 ? place.pairs
                        : (groups[group_index].count_b < 0 ? 2'b01 : 2'b11);
                matched = 2'b00;
                finished = 2'b00;
                for (int pair = 0; pair < 2; pair++) begin
                    if (pairs[pair] && place.offset < pair_length(group_index, pair)
                            && pair_shot(group_index, pair, place.offset) === word) begin
                        matched[pair] = 1'b1;
                        finished[pair] = place.offset + 1 == pair_length(group_index, pair);
                    end
                end
                if ((matched & ~finished) != 2'b00) begin
                    successor = reading;
                    successor[lane] = '{position: place.position, offset: place.offset + 1,
                                        pairs: matched & ~finished};
                    add_reading(next_readings, successor);
                end
                if (finished != 2'b00) begin
                    successor = reading;
                    successor[lane] = '{position: place.position + 1, offset: 0, pairs: 2'b00};
                    add_reading(next_readings, successor);
                end
            end
        end
        order_shots++;

        // stop checking order until the next drain, so one slip gives one error
        if (next_readings.size() == 0) begin
            order_lost = 1'b1;
            wanted = "";
            reading = order_readings[0];
            for (int lane = 0; lane < lanes; lane++) begin
                place = reading[lane];
                group_index = lane_group(lane, place.position);
                if (group_index >= 0)
                    wanted = {wanted, $sformatf(", lane %0d next sends %s", lane,
                              shot_text(pair_shot(group_index,
                                                  place.offset > 0 && !place.pairs[0],
                                                  place.offset)))};
            end
            fail($sformatf("shot %s is out of order%s", shot_text(word), wanted));
        end else if (next_readings.size() > ORDER_READINGS) begin
            order_lost = 1'b1;
            fail($sformatf("shot order has more than %0d readings, check stopped", ORDER_READINGS));
        end else begin
            order_readings = next_readings;
        end
    endtask

    task automatic clear_expected();
        expected_single.delete();
        possible.delete();
        received.delete();
        alternative_groups.delete();
        trapezoid_number.delete();
        expected_minimum = 0;
        received_pending = 0;
        clear_order();
    endtask

    task automatic core_state_cleared();
        clear_expected();
        shots_since_reset = 0;
        expected_polygons = 0;
        expected_malformed = 0;
        expected_trapezoids = 0;
        expected_narrow = 0;
        narrow_ceiling = 0;
        expected_rejects = 0;
        expected_limits = LIMITS_RESET;
        peek_floor.delete();
    endtask

    // reset tracking
    longint core_reset_count;
    longint reg_reset_count;
    int core_release_edges;
    int reg_release_edges;
    int core_low_reg_edges;
    real core_reset_assert_time;
    real core_reset_release_time;
    real reg_reset_assert_time;
    longint reg_quiet_edges;

    task automatic assert_core_reset();
        rst_core_n = 1'b0;
        core_reset_count++;
        core_reset_assert_time = $realtime;
        vertex_valid = 1'b0;
        vertex_queue.delete();
        first_shot_words.delete();
        first_shot_pops.delete();
        core_state_cleared();
    endtask

    task automatic release_core_reset();
        rst_core_n = 1'b1;
        core_reset_release_time = $realtime;
    endtask

    task automatic assert_reg_reset();
        rst_reg_n = 1'b0;
        reg_reset_count++;
        reg_reset_assert_time = $realtime;
        reg_req = 1'b0;
    endtask

    // hold a reset for a number of its own clock's cycles, starting between edges
    task automatic pulse_core_reset(input int cycles);
        assert_core_reset();
        fork
            repeat (cycles) @(posedge clk_core);

            // the core reset must also span 4 clk_reg cycles to clear a crossing read
            #(4.0 * reg_period + 0.1);
        join
        @(posedge clk_core);
        #(core_drive);
        release_core_reset();
    endtask

    task automatic pulse_reg_reset(input int cycles);
        assert_reg_reset();
        repeat (cycles) @(posedge clk_reg);
        #(reg_drive);
        rst_reg_n = 1'b1;
    endtask


    // Outputs are judged only from the second assertion of each reset on,
    // because flops start at random values in gate-level simulation, and a
    // synchronised reset that starts low gives no falling edge on the first.
    int core_reset_edges = 0;
    int reg_reset_edges = 0;
    bit core_reset_seen;
    bit reg_reset_seen;

    always @(negedge rst_core_n)
        core_reset_edges++;

    always @(negedge rst_reg_n)
        reg_reset_edges++;

    assign core_reset_seen = core_reset_edges >= 2;
    assign reg_reset_seen = reg_reset_edges >= 2;

    always @(posedge clk_core) begin
        bit in_reset;
        bit accepted;
        logic [63:0] word;

        in_reset = !core_reset_seen || rst_core_n !== 1'b1 || core_release_edges > 0;
        if (rst_core_n !== 1'b1)
            core_release_edges = 2;
        else if (core_release_edges > 0)
            core_release_edges--;

        // no transfer while the core is in reset
        if (core_reset_seen && in_reset && vertex_ready !== 1'b0)
            fail("vertex_ready is high while the core is in reset");
        if (core_reset_seen && in_reset && shot_valid !== 1'b0)
            fail("shot_valid is high while the core is in reset");
        if (!in_reset && vertex_valid === 1'b1 && vertex_ready !== 1'b0 && vertex_ready !== 1'b1)
            fail("vertex_ready is unknown");
        if (!in_reset && shot_valid !== 1'b0 && shot_valid !== 1'b1)
            fail("shot_valid is unknown");

        if (verbose > 1)
            $display("cycle %0d reset %b vertex %b%b %h shot %b%b %h", core_cycle, rst_core_n,
                     vertex_valid, vertex_ready, vertex_data, shot_valid, shot_ready, shot_data);

        // take the accepted vertex off the queue
        accepted = !in_reset && vertex_valid === 1'b1 && vertex_ready === 1'b1;

        // progress is a transfer, or a shot that waits for the bench
        if (accepted || (shot_valid === 1'b1 && !in_reset))
            last_progress = core_cycle;
        if (accepted) begin
            vertices_accepted++;
            if (window_armed) begin
                window_armed = 1'b0;
                window_open = 1'b1;
                window_start = core_cycle;
                window_shots = 0;
            end
            if (drop_armed) begin
                drop_armed = 1'b0;
                drop_start = core_cycle + drop_start;
                drop_end = drop_start + drop_end;
            end
            if (vertex_data[36]) begin
                last_vertex_cycle = core_cycle;
                latency_armed = 1'b1;
            end
            if (vertex_queue.size() > 0)
                void'(vertex_queue.pop_front());
        end

        // hold valid and data until ready
        if (!in_reset && last_core_reset_count == core_reset_count && last_shot_valid === 1'b1
                && last_shot_ready !== 1'b1) begin
            if (shot_valid !== 1'b1)
                fail($sformatf("shot_valid fell before the transfer of %s",
                               shot_text(last_shot_data)));
            else if (shot_data !== last_shot_data)
                fail($sformatf("shot_data changed from %s to %s while waiting for shot_ready",
                               shot_text(last_shot_data), shot_text(shot_data)));
        end

        // take a shot
        if (!in_reset && shot_valid === 1'b1 && shot_ready === 1'b1) begin
            word = shot_data;
            shots_since_reset++;
            received_pending++;
            last_shot_cycle = core_cycle;
            if (window_open)
                window_shots++;
            if (latency_armed) begin
                latency_armed = 1'b0;
                latency_cycles = core_cycle - last_vertex_cycle;
            end
            if ($isunknown(word))
                fail($sformatf("shot_data is unknown: %h", word));
            else if (word[63] !== 1'b0 || word[62:60] > 3'd4 || word[47:36] == 0
                     || word[59:48] == 0 || (word[62:60] != 0 && word[47:36] != word[59:48]))
                fail($sformatf("shot record breaks its format: %s", shot_text(word)));
            else if (!possible.exists(word))
                fail($sformatf("unexpected shot %s", shot_text(word)));
            else
                check_order(word);
            if (received.exists(word))
                received[word]++;
            else
                received[word] = 1;
        end
        last_shot_valid = shot_valid;
        last_shot_ready = shot_ready;
        last_shot_data = shot_data;
        last_core_reset_count = core_reset_count;

        // drive both streams between edges
        #(core_drive);
        if (rst_core_n !== 1'b1) begin
            vertex_valid = 1'b0;
        end else if (vertex_valid === 1'b1 && !accepted) begin
            vertex_valid = 1'b1;
        end else if (vertex_queue.size() > 0 && random_below(100) >= gap_percent) begin
            vertex_valid = 1'b1;
            vertex_data = vertex_queue[0];
        end else begin
            vertex_valid = 1'b0;
            vertex_data = {next_random(), next_random()};
        end
        case (ready_mode)
            "random":
                shot_ready = random_below(100) >= ready_a;
            "burst": begin
                if (burst_left == 0) begin
                    burst_low = !burst_low;
                    burst_left = 1 + random_below(burst_low ? ready_a : ready_b);
                end
                burst_left--;
                shot_ready = !burst_low;
            end
            "drop":
                shot_ready = drop_armed || core_cycle < drop_start || core_cycle >= drop_end;
            default:
                shot_ready = 1'b1;
        endcase
    end

    // register port monitor
    logic last_reg_ack;
    logic last_reg_req;
    logic [31:0] last_reg_rdata;
    bit last_access_read;

    always @(posedge clk_reg) begin
        bit reg_in_reset;

        reg_in_reset = !reg_reset_seen || rst_reg_n !== 1'b1 || reg_release_edges > 0;
        if (rst_reg_n !== 1'b1)
            reg_release_edges = 2;
        else if (reg_release_edges > 0)
            reg_release_edges--;
        if (reg_reset_seen && reg_in_reset && reg_ack !== 1'b0)
            fail("reg_ack is high while the register side is in reset");
        if (rst_core_n !== 1'b1)
            core_low_reg_edges++;
        else
            core_low_reg_edges = 0;
        if (!reg_in_reset && reg_ack !== 1'b0 && reg_ack !== 1'b1)
            fail("reg_ack is unknown");

        // four-phase handshake
        if (!reg_in_reset && reg_ack === 1'b1 && last_reg_ack !== 1'b1) begin
            if (last_reg_req !== 1'b1)
                fail("reg_ack rose without a request");
            if (core_low_reg_edges > 4)
                fail($sformatf("reg_ack rose while rst_core_n has been low for %0d clk_reg edges",
                               core_low_reg_edges));
        end
        if (!reg_in_reset && reg_quiet_edges > 12) begin
            if (last_reg_ack === 1'b1 && reg_ack !== 1'b1 && last_reg_req === 1'b1)
                fail("reg_ack fell while reg_req was still high");
            if (last_reg_ack === 1'b1 && reg_ack === 1'b1 && last_access_read
                    && reg_rdata !== last_reg_rdata)
                fail("reg_rdata changed while reg_ack was high");
        end
        last_reg_ack = reg_ack;
        last_reg_req = reg_req;
        last_reg_rdata = reg_rdata;
        last_access_read = !reg_write;
        if (rst_reg_n !== 1'b1 || rst_core_n !== 1'b1)
            reg_quiet_edges = 0;
        else
            reg_quiet_edges++;
    end

    // register requester
    real last_ack_time;
    longint accesses;
    longint last_access_end;

    task automatic register_access(input bit write, input logic [5:0] address,
                                   input logic [31:0] data, output logic [31:0] read_data,
                                   output bit completed);
        longint reset_mark;
        int waited;
        bit port_idle;

        completed = 1'b0;
        read_data = 32'hxxxx_xxxx;
        @(posedge clk_reg);
        while (rst_reg_n !== 1'b1)
            @(posedge clk_reg);
        #(reg_drive);
        reset_mark = reg_reset_count;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        accesses++;
        port_idle = reg_cycle - last_access_end >= 8 && reg_quiet_edges >= 16;

        // wait for the acknowledge, within 6 cycles when the port was idle
        waited = 0;
        forever begin
            @(posedge clk_reg);
            if (reg_reset_count != reset_mark)
                return;
            if (reg_ack === 1'b1)
                break;
            waited++;
            if (waited == 7 && port_idle && reg_quiet_edges >= 16)
                fail($sformatf("reg_ack took more than 6 clk_reg cycles on an idle port (%s of %02h)",
                               write ? "write" : "read", address));
            if (waited > 300)
                finish_fail($sformatf("no reg_ack within 300 clk_reg cycles (%s of address %02h)",
                                      write ? "write" : "read", address));
        end
        read_data = reg_rdata;
        last_ack_time = $realtime;
        completed = 1'b1;
        #(reg_drive);
        if (reg_reset_count != reset_mark)
            return;
        reg_req = 1'b0;
        reg_wdata = {next_random()};
        reg_addr = 6'(next_random());

        // wait for the acknowledge to fall, within 2 cycles
        waited = 0;
        forever begin
            @(posedge clk_reg);
            if (reg_reset_count != reset_mark || reg_ack === 1'b0)
                break;
            waited++;
            if (waited == 3 && reg_quiet_edges >= 16)
                fail("reg_ack stayed high for more than 2 clk_reg cycles after reg_req fell");
            if (waited > 300)
                finish_fail("reg_ack stayed high after reg_req fell");
        end
        last_access_end = reg_cycle;
    endtask

    task automatic register_read(input logic [5:0] address, output logic [31:0] data);
        bit completed;
        register_access(1'b0, address, 32'h0, data, completed);
        if (!completed)
            fail($sformatf("read of %02h was cut short", address));
    endtask

    task automatic register_write(input logic [5:0] address, input logic [31:0] data);
        bit completed;
        logic [31:0] ignored;
        register_access(1'b1, address, data, ignored, completed);
        if (!completed)
            fail($sformatf("write of %02h was cut short", address));
    endtask

    function automatic string register_name(input logic [5:0] address);
        case (address)
            ID_ADDRESS: return "ID";
            LIMITS_ADDRESS: return "LIMITS";
            STATUS_ADDRESS: return "STATUS";
            POLYGON_ADDRESS: return "POLYGON_COUNT";
            MALFORMED_ADDRESS: return "MALFORMED_COUNT";
            TRAPEZOID_ADDRESS: return "TRAPEZOID_COUNT";
            SHOT_ADDRESS: return "SHOT_COUNT";
            NARROW_ADDRESS: return "NARROW_COUNT";
            REJECT_ADDRESS: return "LIMIT_REJECT_COUNT";
            default: return $sformatf("address %02h", address);
        endcase
    endfunction

    task automatic expect_register(input logic [5:0] address, input logic [31:0] expected);
        logic [31:0] value;
        register_read(address, value);
        if (value !== expected)
            fail($sformatf("%s reads %08h, expected %08h", register_name(address), value,
                           expected));
    endtask

    // wait for core cycles
    task automatic core_cycles(input longint count);
        repeat (count) @(posedge clk_core);
    endtask

    // compare received shots with the expected multiset
    task automatic resolve_shots();
        int missing;
        int extra;
        int shortfall;
        logic [63:0] word;
        group_t group;
        bit match_a;
        bit match_b;
        int first_b;
        bit lane_switched[int];
        int lane;

        missing = 0;
        extra = 0;
        foreach (expected_single[key]) begin
            word = key;
            shortfall = expected_single[key] - (received.exists(word) ? received[word] : 0);
            if (shortfall > 0) begin
                missing += shortfall;
                if (missing <= 10)
                    fail($sformatf("missing shot %s", shot_text(word)));
                if (received.exists(word))
                    received.delete(word);
            end else if (received.exists(word)) begin
                received[word] -= expected_single[key];
            end
        end

        // take each in-flight trapezoid at one of its two limit pairs
        foreach (alternative_groups[index]) begin
            group = groups[alternative_groups[index]];
            first_b = group.first + group.count_a;
            match_a = 1'b1;
            for (int shot = 0; shot < group.count_a; shot++) begin
                word = shot_words[group.first + shot];
                if (!received.exists(word) || received[word] < 1)
                    match_a = 1'b0;
            end
            match_b = 1'b1;
            for (int shot = 0; shot < group.count_b; shot++) begin
                word = shot_words[first_b + shot];
                if (!received.exists(word) || received[word] < 1)
                    match_b = 1'b0;
            end
            // a lane takes the new pair from the write on, never the old one again
            lane = int'(trapezoid_number[alternative_groups[index]] % lanes);
            if (match_a && lane_switched.exists(lane))
                fail($sformatf("lane %0d cut trapezoid %0d at the old limits after a later one used the new",
                               lane, trapezoid_number[alternative_groups[index]]));
            if (!match_a && match_b)
                lane_switched[lane] = 1'b1;

            if (match_a) begin
                for (int shot = 0; shot < group.count_a; shot++)
                    received[shot_words[group.first + shot]]--;
                expected_narrow += group.narrow_a;
            end else if (match_b) begin
                for (int shot = 0; shot < group.count_b; shot++)
                    received[shot_words[first_b + shot]]--;
                expected_narrow += group.narrow_b;
            end else begin
                missing++;
                fail($sformatf("trapezoid %0d was cut at neither limit pair; first shot %s",
                               alternative_groups[index], shot_text(shot_words[group.first])));
            end
        end
        foreach (received[key]) begin
            if (received[key] > 0) begin
                extra += received[key];
                if (extra <= 10)
                    fail($sformatf("extra shot %s (%0d times)", shot_text(key), received[key]));
            end
        end
        if (missing > 0 || extra > 0)
            fail($sformatf("%0d shots missing, %0d extra", missing, extra));
        narrow_ceiling = expected_narrow;
        clear_expected();
    endtask

    // wait until every queued polygon has gone out and the block is idle
    task automatic drain();
        longint started;
        longint limit;
        longint quiet;
        logic [31:0] status;
        int polls;

        started = core_cycle;
        last_progress = core_cycle;
        limit = 40000 + 8 * expected_minimum;
        while (vertex_queue.size() > 0 || vertex_valid === 1'b1) begin
            @(posedge clk_core);
            if (core_cycle - started > limit)
                finish_fail($sformatf("%0d vertices were not accepted within %0d cycles",
                                      vertex_queue.size(), limit));
        end
        while (received_pending < expected_minimum) begin
            @(posedge clk_core);
            if (core_cycle - started > limit || core_cycle - last_progress > 3000) begin
                fail($sformatf("drain: %0d of at least %0d shots arrived, none since cycle %0d",
                               received_pending, expected_minimum, last_progress));
                break;
            end
        end

        // let late or extra shots arrive before judging
        quiet = 0;
        while (quiet < 64) begin
            @(posedge clk_core);
            quiet = shot_valid === 1'b1 ? 0 : quiet + 1;
        end
        polls = 0;
        forever begin
            register_read(STATUS_ADDRESS, status);
            if (status === STATUS_IDLE)
                break;
            polls++;
            if (polls > 20) begin
                fail($sformatf("STATUS reads %08h after the block drained, expected %08h",
                               status, STATUS_IDLE));
                break;
            end
            core_cycles(100);
        end
        resolve_shots();
        if (verbose)
            $display("drain done at core cycle %0d, %0d shots since reset", core_cycle,
                     shots_since_reset);
    endtask

    task automatic check_counters();
        expect_register(ID_ADDRESS, ID_BASE | 32'(lanes));
        expect_register(LIMITS_ADDRESS, expected_limits);
        expect_register(STATUS_ADDRESS, STATUS_IDLE);
        expect_register(POLYGON_ADDRESS, 32'(expected_polygons));
        expect_register(MALFORMED_ADDRESS, 32'(expected_malformed));
        expect_register(TRAPEZOID_ADDRESS, 32'(expected_trapezoids));
        expect_register(SHOT_ADDRESS, 32'(shots_since_reset));
        expect_register(NARROW_ADDRESS, 32'(expected_narrow));
        expect_register(REJECT_ADDRESS, 32'(expected_rejects));
        expect_register(6'h09, 32'h0);
        expect_register(6'h3f, 32'h0);
        $display("counters at core cycle %0d: polygons %0d, malformed %0d, trapezoids %0d, shots %0d, narrow %0d, rejected limits %0d",
                 core_cycle, expected_polygons, expected_malformed, expected_trapezoids,
                 shots_since_reset, expected_narrow, expected_rejects);
    endtask

    // read a register while traffic runs: exact where it can be, else bounded
    task automatic peek(input logic [5:0] address);
        logic [31:0] value;
        longint ceiling;

        register_read(address, value);
        case (address)
            ID_ADDRESS: ceiling = -1;
            LIMITS_ADDRESS: ceiling = -1;
            STATUS_ADDRESS: begin
                if (value[31:3] !== 0)
                    fail($sformatf("STATUS reads %08h, bits above 2 set", value));
                return;
            end
            POLYGON_ADDRESS: ceiling = expected_polygons;
            MALFORMED_ADDRESS: ceiling = expected_malformed;
            TRAPEZOID_ADDRESS: ceiling = expected_trapezoids;
            SHOT_ADDRESS: ceiling = shots_since_reset;
            NARROW_ADDRESS: ceiling = narrow_ceiling;
            REJECT_ADDRESS: ceiling = -1;
            default: ceiling = -1;
        endcase
        if (ceiling < 0) begin
            if (address == ID_ADDRESS && value !== (ID_BASE | 32'(lanes)))
                fail($sformatf("ID reads %08h", value));
            if (address == LIMITS_ADDRESS && value !== expected_limits)
                fail($sformatf("LIMITS reads %08h, expected %08h", value, expected_limits));
            if (address == REJECT_ADDRESS && value !== 32'(expected_rejects))
                fail($sformatf("LIMIT_REJECT_COUNT reads %0d, expected %0d", value,
                               expected_rejects));
            if (address > REJECT_ADDRESS && value !== 0)
                fail($sformatf("unused %s reads %08h", register_name(address), value));
            return;
        end
        if ($isunknown(value) || longint'(value) > ceiling)
            fail($sformatf("%s reads %0d during traffic, above its bound %0d",
                           register_name(address), value, ceiling));
        if (peek_floor.exists(address) && longint'(value) < peek_floor[address])
            fail($sformatf("%s went down from %0d to %0d", register_name(address),
                           peek_floor[address], value));
        peek_floor[address] = value;
    endtask

    // queue a polygon and add its expected results
    task automatic queue_polygon(input step_t step);
        group_t group;
        logic [63:0] word;

        // a crossing polygon passes the loader and is counted again when the sweep finds it
        if (step.malformed) begin
            expected_malformed++;
        end else begin
            expected_polygons++;
            expected_trapezoids += step.group_count;
        end
        if (step.crossing)
            expected_malformed++;
        for (int index = 0; index < step.group_count; index++) begin
            group = groups[step.group_first + index];
            order_groups.push_back(step.group_first + index);
            if (first_shot_bound > 0)
                first_shot_words.push_back(shot_words[group.first]);
            if (group.count_b < 0) begin
                expected_minimum += group.count_a;
                expected_narrow += group.narrow_a;
                narrow_ceiling += group.narrow_a;
                for (int shot = 0; shot < group.count_a; shot++) begin
                    word = shot_words[group.first + shot];
                    if (expected_single.exists(word))
                        expected_single[word]++;
                    else
                        expected_single[word] = 1;
                    possible[word] = 1;
                end
            end else begin
                alternative_groups.push_back(step.group_first + index);
                trapezoid_number[step.group_first + index] = expected_trapezoids
                                                              - step.group_count + index;
                expected_minimum += group.count_a < group.count_b ? group.count_a : group.count_b;
                narrow_ceiling += group.narrow_a > group.narrow_b ? group.narrow_a : group.narrow_b;
                for (int shot = 0; shot < group.count_a + group.count_b; shot++)
                    possible[shot_words[group.first + shot]] = 1;
            end
        end
        for (int index = 0; index < step.vertex_count; index++)
            vertex_queue.push_back(vertex_words[step.vertex_first + index]);
    endtask

    // judge a register access that a core reset met
    task automatic judge_core_cut(input string what, input bit completed, input real ack_time,
                                  input real assert_time, input real release_time,
                                  input logic [31:0] old_value, input logic [31:0] new_value,
                                  input logic [31:0] seen, inout int count_before,
                                  inout int count_after, inout int count_either);
        real settled;

        // the acknowledge may reach the port up to two clk_reg cycles after the core leaves reset
        settled = release_time + 2.0 * core_period + 2.0 * reg_period;
        if (!completed) begin
            fail($sformatf("%s: the access was not completed", what));
        end else if (ack_time < assert_time) begin
            count_before++;
            if (seen !== old_value)
                fail($sformatf("%s: acknowledged before the core reset, got %08h, expected %08h",
                               what, seen, old_value));
        end else if (ack_time > settled) begin
            count_after++;
            if (seen !== new_value)
                fail($sformatf("%s: acknowledged after the core reset, got %08h, expected %08h",
                               what, seen, new_value));
        end else begin
            count_either++;
            if (seen !== old_value && seen !== new_value)
                fail($sformatf("%s: got %08h, expected %08h or %08h", what, seen, old_value, new_value));
        end
    endtask

    function automatic logic [31:0] sweep_limits(input int index);
        int maximum;
        int minimum;
        maximum = 20 + (index * 37) % 3000;
        minimum = (index * 13) % ((maximum + 1) / 2 + 1);
        return {4'h0, 12'(minimum), 4'h0, 12'(maximum)};
    endfunction

    // rst_core_n asserted in each clk_core cycle of a register write or read
    task automatic sweep_core(input bit write, input int offsets);
        logic [31:0] old_value;
        logic [31:0] value;
        logic [31:0] seen;
        bit completed;
        real ack_time;
        int count_before;
        int count_after;
        int count_either;

        count_before = 0;
        count_after = 0;
        count_either = 0;
        for (int offset = 0; offset < offsets; offset++) begin
            old_value = sweep_limits(2 * offset);
            value = sweep_limits(2 * offset + 1);
            register_write(LIMITS_ADDRESS, old_value);
            fork
                register_access(write, LIMITS_ADDRESS, value, seen, completed);
                begin
                    wait (reg_req === 1'b1);
                    repeat (offset) @(posedge clk_core);
                    #(core_drive);
                    pulse_core_reset(4);
                end
            join
            ack_time = last_ack_time;
            if (write) begin
                register_read(LIMITS_ADDRESS, seen);
                judge_core_cut($sformatf("write with rst_core_n at offset %0d", offset),
                               completed, ack_time, core_reset_assert_time,
                               core_reset_release_time, LIMITS_RESET, value, seen,
                               count_before, count_after, count_either);
            end else begin
                judge_core_cut($sformatf("read with rst_core_n at offset %0d", offset),
                               completed, ack_time, core_reset_assert_time,
                               core_reset_release_time, old_value, LIMITS_RESET, seen,
                               count_before, count_after, count_either);
                register_read(LIMITS_ADDRESS, seen);
                if (seen !== LIMITS_RESET)
                    fail($sformatf("LIMITS reads %08h after a core reset", seen));
            end
            expected_limits = seen;
            if (!write)
                expected_limits = LIMITS_RESET;
        end
        $display("sweep of rst_core_n over a %s: %0d offsets, acknowledged before %0d, after %0d, in the window %0d",
                 write ? "write" : "read", offsets, count_before, count_after, count_either);
        if (count_before == 0 || count_after == 0)
            fail("the sweep did not reach both sides of the access");
        expect_register(REJECT_ADDRESS, 32'h0);
    endtask

    // rst_reg_n asserted in each clk_reg cycle of a register write or read
    task automatic sweep_reg(input bit write, input int offsets);
        logic [31:0] old_value;
        logic [31:0] value;
        logic [31:0] seen;
        logic [31:0] rejects;
        logic [31:0] rejects_after;
        bit completed;
        bit illegal;
        int performed;
        int skipped;
        int either;

        performed = 0;
        skipped = 0;
        either = 0;
        for (int offset = 0; offset < offsets; offset++) begin
            old_value = sweep_limits(4 * offset);
            register_write(LIMITS_ADDRESS, old_value);
            register_read(REJECT_ADDRESS, rejects);
            illegal = write && offset % 2 == 1;
            value = illegal ? 32'h0064_0064 : sweep_limits(4 * offset + 1);
            fork
                register_access(write, LIMITS_ADDRESS, value, seen, completed);
                begin
                    wait (reg_req === 1'b1);
                    repeat (offset) @(posedge clk_reg);
                    #(reg_drive * 0.5);
                    pulse_reg_reset(4);
                end
            join

            // access in the first clk_reg cycle after the reset ends
            register_read(LIMITS_ADDRESS, seen);
            register_read(REJECT_ADDRESS, rejects_after);
            if (!write) begin
                if (seen !== old_value)
                    fail($sformatf("LIMITS reads %08h after a cut read, expected %08h", seen,
                                   old_value));
                if (rejects_after !== rejects)
                    fail("LIMIT_REJECT_COUNT moved after a cut read");
            end else if (illegal) begin
                if (seen !== old_value)
                    fail($sformatf("LIMITS reads %08h after an illegal write, expected %08h",
                                   seen, old_value));
                if (rejects_after - rejects > 1)
                    fail($sformatf("an illegal write with rst_reg_n at offset %0d was counted %0d times",
                                   offset, rejects_after - rejects));
                else if (offset == 0 && rejects_after != rejects)
                    fail("an illegal write cut before clk_reg sampled it was counted");
                else if (completed && rejects_after == rejects)
                    fail($sformatf("an acknowledged illegal write at offset %0d was not counted",
                                   offset));
                expected_rejects += rejects_after - rejects;
            end else begin
                if (seen !== old_value && seen !== value)
                    fail($sformatf("LIMITS reads %08h after a write at offset %0d, expected %08h or %08h",
                                   seen, offset, old_value, value));
                else if (offset == 0 && seen !== old_value)
                    fail("a write cut before clk_reg sampled it took effect");
                else if (completed && seen !== value)
                    fail($sformatf("an acknowledged write at offset %0d did not take effect",
                                   offset));
                if (seen === value)
                    performed++;
                else
                    skipped++;
            end
            if (!completed && offset > 0)
                either++;
            expected_limits = seen;
        end
        $display("sweep of rst_reg_n over a %s: %0d offsets, %0d cut before the acknowledge, writes performed %0d, dropped %0d",
                 write ? "write" : "read", offsets, either, performed, skipped);
    endtask

    // a register read in flight while rst_core_n is pulsed
    task automatic core_reset_with_read(input int cycles, input int delay);
        logic [31:0] old_value;
        logic [31:0] seen;
        bit completed;
        int count_before;
        int count_after;
        int count_either;

        old_value = expected_limits;
        fork
            register_access(1'b0, LIMITS_ADDRESS, 32'h0, seen, completed);
            begin
                wait (reg_req === 1'b1);
                repeat (delay) @(posedge clk_core);
                #(core_drive);
                pulse_core_reset(cycles);
            end
        join
        judge_core_cut($sformatf("read of LIMITS across a core reset of %0d cycles", cycles),
                       completed, last_ack_time, core_reset_assert_time,
                       core_reset_release_time, old_value, LIMITS_RESET, seen, count_before,
                       count_after, count_either);
    endtask

    // either reset, or both, at a random moment and at their minimum length
    task automatic random_reset(input string which, input int delay);
        logic [31:0] seen;
        bit completed;

        core_cycles(delay);
        $display("%s reset at core cycle %0d, %0d shots received since the last core reset",
                 which, core_cycle, shots_since_reset);
        fork
            register_access(1'b0, ID_ADDRESS, 32'h0, seen, completed);
            begin
                repeat (random_below(12)) @(posedge clk_core);
                #(core_drive);
                case (which)
                    "core": pulse_core_reset(4);
                    "reg": pulse_reg_reset(4);
                    default: fork
                        pulse_reg_reset(4);
                        begin
                            repeat (random_below(4)) @(posedge clk_core);
                            #(core_drive * 0.5);
                            pulse_core_reset(4);
                        end
                    join
                endcase
            end
        join
        if (completed && seen !== (ID_BASE | 32'(lanes)))
            fail($sformatf("ID read across a %s reset returned %08h", which, seen));
    endtask

    // run the steps
    task automatic run_steps();
        step_t step;
        logic [31:0] value;
        int polygons_queued;
        int polygon_total;
        longint cycles;
        bit completed;

        polygon_total = 0;
        foreach (steps[index])
            if (steps[index].kind == STEP_POLY)
                polygon_total++;
        polygons_queued = 0;
        foreach (steps[index]) begin
            step = steps[index];
            case (step.kind)
                STEP_LIMITS: begin
                    register_write(LIMITS_ADDRESS, 32'(step.a));
                    if (step.b != 0)
                        expected_limits = 32'(step.a) & 32'h0FFF_0FFF;
                    else
                        expected_rejects++;
                end
                STEP_WRITE:
                    register_write(6'(step.a), 32'(step.b));
                STEP_READ:
                    peek(6'(step.a));
                STEP_PEEK:
                    peek(6'(step.a));
                STEP_POLY: begin
                    queue_polygon(step);
                    polygons_queued++;
                    if (polygons_queued % 25 == 0 || polygons_queued == polygon_total)
                        $display("polygon %0d of %0d queued at core cycle %0d", polygons_queued,
                                 polygon_total, core_cycle);
                    // keep the queue short so that later steps meet the polygon in flight
                    while (vertex_queue.size() > 600)
                        @(posedge clk_core);
                end
                STEP_WAIT:
                    core_cycles(step.a);
                STEP_DRAIN:
                    drain();
                STEP_COUNTERS:
                    check_counters();
                STEP_READY: begin
                    ready_mode = step.mode;
                    if (step.mode == "drop") begin
                        drop_armed = 1'b1;
                        drop_start = step.a;
                        drop_end = step.b;
                    end else begin
                        ready_a = int'(step.a);
                        ready_b = int'(step.b);
                    end
                end
                STEP_GAPS:
                    gap_percent = int'(step.a);
                STEP_MARK: begin
                    window_armed = 1'b1;
                    window_open = 1'b0;
                end
                STEP_FIGURE: begin
                    cycles = last_shot_cycle - window_start + 1;
                    if (!window_open || cycles <= 0 || window_shots == 0)
                        fail("no measurement window for the figure");
                    else if (step.which == "workload") begin
                        $display("workload: %0d shots in %0d core cycles", window_shots, cycles);
                        $display("FIGURE shots_per_kcycle %0d", window_shots * 1000 / cycles);
                        $display("FIGURE cycles %0d", cycles);
                    end else begin
                        $display("%s: %0d shots in %0d core cycles", step.which, window_shots,
                                 cycles);
                        $display("FIGURE %s_shots_per_kcycle %0d", step.which,
                                 window_shots * 1000 / cycles);
                    end
                    window_open = 1'b0;
                end
                STEP_LATENCY:
                    $display("first shot %0d core cycles after the last vertex was accepted",
                             latency_cycles);
                STEP_RESET: begin
                    $display("%s reset of %0d cycles at core cycle %0d", step.which, step.a,
                             core_cycle);
                    if (step.which == "core") begin
                        core_reset_with_read(int'(step.a), random_below(8));
                    end else begin
                        fork
                            register_access(1'b0, SHOT_ADDRESS, 32'h0, value, completed);
                            begin
                                wait (reg_req === 1'b1);
                                repeat (random_below(4)) @(posedge clk_reg);
                                #(reg_drive * 0.5);
                                pulse_reg_reset(int'(step.a));
                            end
                        join
                    end
                end
                STEP_SWEEP: begin
                    if (step.which == "core")
                        sweep_core(step.mode == "write", int'(step.a));
                    else
                        sweep_reg(step.mode == "write", int'(step.a));
                end
                STEP_RANDOM_RESET:
                    random_reset(step.which, int'(step.a));
                STEP_FIRST_SHOT:
                    report_first_shot(int'(step.a));
            endcase
        end
    endtask

    // watchdog
    longint watchdog_cycles;

    initial begin
        wait (watchdog_cycles > 0);
        forever begin
            @(posedge clk_core);
            if (core_cycle > watchdog_cycles)
                finish_fail($sformatf("watchdog: test %s still running after %0d core cycles",
                                      test_name, watchdog_cycles));
        end
    end

    // first-shot time
    // The probe reads lane 0's pop inside the block, so it is built only by tb/run.sh
    // (RTL_PROBES). Every shot that leaves while a timed trapezoid waits must be its first.
`ifdef RTL_PROBES
    always @(posedge clk_core) begin
        longint cycles;

        if (first_shot_bound > 0 && rst_core_n === 1'b1) begin
            // time a transfer against the oldest pop that still waits for its first shot
            if (shot_valid === 1'b1 && shot_ready === 1'b1 && first_shot_pops.size() > 0) begin
                if (first_shot_words.size() == 0 || shot_data !== first_shot_words[0]) begin
                    fail($sformatf("shot %s left before the first shot of the popped trapezoid",
                                   shot_text(shot_data)));
                    first_shot_pops.delete();
                end else begin
                    cycles = core_cycle - first_shot_pops.pop_front();
                    void'(first_shot_words.pop_front());
                    first_shot_timed++;
                    if (cycles > first_shot_worst)
                        first_shot_worst = cycles;
                    $display("first shot %s left %0d core cycles after its trapezoid's pop",
                             shot_text(shot_data), cycles);
                end
            end

            // take the pop only when nothing earlier waits, so that the bound applies
            if (dut.lane[0].pop_valid === 1'b1 && dut.lane[0].pop_ready === 1'b1) begin
                if (first_shot_pops.size() > 0 || shot_valid === 1'b1 || shot_ready !== 1'b1)
                    fail("lane 0 popped a trapezoid while an earlier shot waited or shot_ready was low");
                first_shot_pops.push_back(core_cycle);
            end
        end
    end
`endif

    task automatic report_first_shot(input int bound);
`ifdef RTL_PROBES
        if (lanes != 1)
            fail($sformatf("the first-shot time is measured at one lane, the block has %0d", lanes));
        else if (first_shot_timed == 0 || first_shot_words.size() > 0 || first_shot_pops.size() > 0)
            fail($sformatf("%0d first shots timed, %0d trapezoids not timed", first_shot_timed,
                           first_shot_words.size()));
        else begin
            $display("FIGURE first_shot_cycles %0d", first_shot_worst);
            if (first_shot_worst > bound)
                fail($sformatf("a first shot left %0d core cycles after its trapezoid's pop, above the bound of %0d",
                               first_shot_worst, bound));
        end
`else
        fail("the first-shot time needs the probe of the lane's pop (RTL_PROBES)");
`endif
    endtask

    // write queue fill
    // The probe reads the updater's write_count, so it is built only by tb/run.sh
    // (RTL_PROBES). Sign-off's builds, gate-level ones included, leave it out.
    longint write_queue_cycles [5];

`ifdef RTL_PROBES
    always @(posedge clk_core)
        if (rst_core_n === 1'b1 && dut.u_active_edge_updater.write_count <= 3'd4)
            write_queue_cycles[dut.u_active_edge_updater.write_count]++;
`endif

    task automatic report_write_queue();
`ifdef RTL_PROBES
        for (int level = 1; level <= 4; level++)
            $display("FIGURE write_queue_%0d %0d", level, write_queue_cycles[level]);
        if (test_name == "write_queue" && write_queue_cycles[3] == 0)
            fail("the write queue never held three entries");
`endif
    endtask

    // main sequence
    initial begin
        errors = 0;
        core_cycle = 0;
        reg_cycle = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "review";
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 7.407;
        reg_period = 30.303;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("lanes=%d", lanes))
            lanes = 0;
        if (!$value$plusargs("case=%s", case_path))
            case_path = {"tests/cases/", test_name, ".txt"};
        if (!$value$plusargs("verbose=%d", verbose))
            verbose = 0;
        if (!$value$plusargs("watchdog=%d", watchdog_cycles))
            watchdog_cycles = 400000;
        core_drive = core_period * 0.3;
        reg_drive = reg_period * 0.3;
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
        $display("test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.3f ns, %0d lanes",
                 test_name, seed, core_period, reg_period, lanes);

        // quiet inputs, then both resets asserted with a falling edge for the asynchronous flops
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        vertex_valid = 1'b0;
        vertex_data = 48'h0;
        shot_ready = 1'b0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 6'h0;
        reg_wdata = 32'h0;
        scan_enable = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'h0;
        ready_mode = "on";
        gap_percent = 0;
        core_release_edges = 2;
        reg_release_edges = 2;
        core_state_cleared();
        load_case();
        #1;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;

        // Release and assert both resets once more, because a simulator that starts every
        // flop at 0 gives the synchronised resets no falling edge on the first assertion.
        repeat (5) @(posedge clk_reg);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        repeat (4) @(posedge clk_reg);
        #(reg_drive);
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;

        // release both resets after a few cycles of each clock
        repeat (6) @(posedge clk_reg);
        #(reg_drive);
        rst_reg_n = 1'b1;
        @(posedge clk_core);
        #(core_drive);
        release_core_reset();
        core_cycles(4);

        // learn the lane count from the identification register
        begin
            logic [31:0] identity;
            register_read(6'h00, identity);
            if (identity[31:16] != ID_BASE[31:16] || identity[15:0] < 16'd1 || identity[15:0] > 16'd3)
                fail($sformatf("identification register reads %08h", identity));
            else if (lanes == 0)
                lanes = int'(identity[15:0]);
            $display("the block reports %0d lanes", identity[15:0]);
        end

        run_steps();
        if (vertex_queue.size() > 0 || expected_minimum > 0 || alternative_groups.size() > 0)
            fail("the case ends with polygons whose shots were never checked");
        core_cycles(20);
        report_write_queue();
        $display("test %s done at core cycle %0d: %0d register accesses, %0d vertices accepted, %0d shots checked in lane order",
                 test_name, core_cycle, accesses, vertices_accepted, order_shots);
        if (errors > 0)
            $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
