// Small register FIFO

module register_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 2
) (
    input  logic             clk,
    input  logic             unit_clk,
    input  logic             unit_enable,
    input  logic             rst_n,
    input  logic             scan_enable,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic             not_empty,
    output logic             full,
    output logic [$clog2(DEPTH+1)-1:0] count
);

    // Hold the oldest entry in its own register, so the head leaves through no
    // multiplexer. The other DEPTH - 1 entries form a ring behind it, so DEPTH must be 2 or more.
    localparam int RING = DEPTH - 1;
    localparam int POINTER_WIDTH = (RING > 1) ? $clog2(RING) : 1;

    logic [WIDTH-1:0] ring [RING];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic             ring_empty;
    logic             head_load;
    logic             ring_push;
    logic             ring_pop;
    logic [WIDTH-1:0] head_next;

    // advance a pointer with wrap
    function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
        if (pointer == POINTER_WIDTH'(RING - 1)) begin
            return '0;
        end
        return pointer + 1'b1;
    endfunction

    // refill the head from the ring, or from the push when the ring is empty
    assign ring_empty = (count <= ($clog2(DEPTH+1))'(1));
    assign head_load = (pop || !not_empty) && (push || !ring_empty);
    assign ring_pop = pop && !ring_empty;
    assign ring_push = push && !(ring_empty && (pop || !not_empty));
    assign head_next = ring_empty ? push_data : ring[read_pointer];

    // pointers and count
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (ring_push) begin
                write_pointer <= next_pointer(write_pointer);
            end
            if (ring_pop) begin
                read_pointer <= next_pointer(read_pointer);
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

    // Clock each entry through its own gate: the kit has no enable flop, and a gate per
    // entry costs far less than a multiplexer per bit. The entry and head gates take the
    // ungated clk and fold in unit_enable, the enable of the gate that makes unit_clk, so
    // that no register sits behind two gates in series.
    for (genvar index = 0; index < RING; index++) begin : slots
        logic             slot_clk;
        logic [WIDTH-1:0] value;

        clock_gate gate (
            .clk(clk),
            .enable(unit_enable && ring_push && (write_pointer == POINTER_WIDTH'(index))),
            .scan_enable(scan_enable),
            .gated_clk(slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            value <= push_data;
        end

        assign ring[index] = value;
    end

    // head register
    logic head_clk;

    clock_gate head_gate (
        .clk(clk),
        .enable(unit_enable && head_load),
        .scan_enable(scan_enable),
        .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
        head <= head_next;
    end

    assign not_empty = (count != '0);
    assign full = (count == ($clog2(DEPTH+1))'(DEPTH));

endmodule
