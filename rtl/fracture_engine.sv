// Trapezoid fracturing engine

module fracture_engine #(
    parameter int LANES = 1
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_reg,
    input  logic        rst_reg_n,

    // vertex stream
    input  logic        vertex_valid,
    input  logic [47:0] vertex_data,
    output logic        vertex_ready,

    // shot stream
    output logic        shot_valid,
    output logic [63:0] shot_data,
    input  logic        shot_ready,

    // register port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [5:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // scan
    input  logic        scan_enable,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        test_mode
);

    logic core_rst_n;
    logic reg_rst_n;

    // resets
    reset_sync core_reset (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    reset_sync reg_reset (
        .clk(clk_reg),
        .rst_n(rst_reg_n),
        .test_mode(test_mode),
        .rst_n_out(reg_rst_n)
    );

    // The chains are stitched after placement and drive scan_out then.
    assign scan_out = '0;

    // vertex buffers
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

    vertex_loader u_vertex_loader (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_enable(scan_enable),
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

    // event list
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

    edge_sorter u_edge_sorter (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_enable(scan_enable),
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

    // active-edge table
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

    active_edge_updater u_active_edge_updater (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_enable(scan_enable),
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

    // former
    logic [LANES-1:0] push_valid;
    logic [LANES-1:0] push_ready;
    logic [47:0]      push_data;
    logic             trapezoid_queued;
    logic             former_busy;

    trapezoid_former #(.LANES(LANES)) u_trapezoid_former (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_enable(scan_enable),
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

    // cutter lanes
    logic [23:0]             limits;
    logic [LANES-1:0]        lane_valid;
    logic [LANES-1:0]        lane_ready;
    logic [LANES-1:0][63:0]  lane_data;
    logic [LANES-1:0]        lane_narrow;
    logic [LANES-1:0]        lane_first;
    logic [LANES-1:0]        lane_enter;
    logic [LANES-1:0]        lane_idle;
    logic [LANES-1:0]        queue_empty;

    for (genvar index = 0; index < LANES; index++) begin : lane
        logic        pop_valid;
        logic        pop_ready;
        logic [95:0] pop_data;

        lane_queue u_lane_queue (
            .clk(clk_core),
            .rst_n(core_rst_n),
            .scan_enable(scan_enable),
            .push_valid(push_valid[index]),
            .push_ready(push_ready[index]),
            .push_data(push_data),
            .pop_valid(pop_valid),
            .pop_ready(pop_ready),
            .pop_data(pop_data),
            .empty(queue_empty[index])
        );

        cutter_lane u_cutter_lane (
            .clk(clk_core),
            .rst_n(core_rst_n),
            .scan_enable(scan_enable),
            .limits(limits),
            .pop_valid(pop_valid),
            .pop_ready(pop_ready),
            .pop_data(pop_data),
            .shot_valid(lane_valid[index]),
            .shot_ready(lane_ready[index]),
            .shot_data(lane_data[index]),
            .shot_narrow(lane_narrow[index]),
            .shot_first(lane_first[index]),
            .enter(lane_enter[index]),
            .idle(lane_idle[index])
        );
    end

    // shot output
    logic shot_sent;
    logic narrow_sent;
    logic fifo_empty;
    logic output_quiet;

    shot_output #(.LANES(LANES)) u_shot_output (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_enable(scan_enable),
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
        .quiet(output_quiet)
    );

    // registers
    logic        request;
    logic        request_write;
    logic [5:0]  request_addr;
    logic [31:0] request_wdata;
    logic        core_ack;
    logic [31:0] core_rdata;
    logic        busy;

    register_port u_register_port (
        .clk(clk_reg),
        .rst_n(reg_rst_n),
        .scan_enable(scan_enable),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .request(request),
        .request_write(request_write),
        .request_addr(request_addr),
        .request_wdata(request_wdata),
        .core_ack(core_ack),
        .core_rdata(core_rdata)
    );

    assign busy = loader_busy | sorter_busy | updater_busy | former_busy | ~(&lane_idle) | ~(&queue_empty) | ~output_quiet;

    control_registers #(.LANES(LANES)) u_control_registers (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_enable(scan_enable),
        .request(request),
        .request_write(request_write),
        .request_addr(request_addr),
        .request_wdata(request_wdata),
        .core_ack(core_ack),
        .core_rdata(core_rdata),
        .polygon_accepted(polygon_accepted),
        .polygon_malformed(polygon_malformed),
        .polygon_crossed(polygon_crossed),
        .trapezoid_queued(trapezoid_queued),
        .shot_sent(shot_sent),
        .narrow_sent(narrow_sent),
        .busy(busy),
        .buffer_full(buffer_holds_polygon),
        .fifo_empty(fifo_empty),
        .limits(limits)
    );

endmodule
