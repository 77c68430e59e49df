// ---------------------------------------------------------------------
// mqm_queue_state.v
// Head, tail and depth of the 32 local queues
// ---------------------------------------------------------------------

module mqm_queue_state (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        append_valid,
    input  wire [4:0]  append_queue,
    input  wire [9:0]  append_node,
    output wire [9:0]  append_tail,
    input  wire        dequeue_valid,
    input  wire [31:0] dequeue_select,
    output reg  [9:0]  dequeue_head,
    output wire        dequeue_ready,
    input  wire        head_write,
    input  wire [4:0]  head_queue,
    input  wire [9:0]  head_value
);

    wire [319:0] heads;
    wire [319:0] tails;
    wire [319:0] depths;

    integer index;

    // Append read port
    wire [9:0] append_depth = depths[10 * append_queue +: 10];
    wire [9:0] depth_up     = append_depth + 10'd1;

    assign append_tail = tails[10 * append_queue +: 10];

    // Dequeue read port, selected one-hot
    reg [9:0] dequeue_depth;

    always @* begin
        dequeue_head  = 10'd0;
        dequeue_depth = 10'd0;
        for (index = 0; index < 32; index = index + 1) begin
            dequeue_head  = dequeue_head | (heads[10 * index +: 10] & {10{dequeue_select[index]}});
            dequeue_depth = dequeue_depth | (depths[10 * index +: 10] & {10{dequeue_select[index]}});
        end
    end

    wire [9:0] depth_down = dequeue_depth - 10'd1;

    assign dequeue_ready = dequeue_depth != 10'd0;

    // Per-queue registers
    genvar queue;
    generate
        for (queue = 0; queue < 32; queue = queue + 1) begin : g_queue
            localparam [4:0] QUEUE = queue;

            reg  [9:0] head;
            reg  [9:0] tail;
            reg  [9:0] depth;
            wire       queue_clk;

            wire increment = append_valid && append_queue == QUEUE;
            wire decrement = dequeue_valid && dequeue_select[queue] && depth != 10'd0;
            wire advance   = head_write && head_queue == QUEUE;

            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (!rst_n || increment || decrement || advance),
                .test_mode (test_mode),
                .gclk      (queue_clk)
            );

            // Queue q starts with node q as its empty tail node
            always @(posedge queue_clk) begin
                if (!rst_n) begin
                    head  <= {5'd0, QUEUE};
                    tail  <= {5'd0, QUEUE};
                    depth <= 10'd0;
                end else begin
                    if (increment) begin
                        tail <= append_node;
                    end
                    if (advance) begin
                        head <= head_value;
                    end
                    if (increment && !decrement) begin
                        depth <= depth_up;
                    end else if (decrement && !increment) begin
                        depth <= depth_down;
                    end
                end
            end

            assign heads[10 * queue +: 10]  = head;
            assign tails[10 * queue +: 10]  = tail;
            assign depths[10 * queue +: 10] = depth;
        end
    endgenerate

endmodule
