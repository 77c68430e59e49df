// ---------------------------------------------------------------------
// mqm_dequeue.v
// Dequeue pipeline, head forwarding and response registers
// ---------------------------------------------------------------------

module mqm_dequeue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        request_valid,
    input  wire [4:0]  request_queue,
    input  wire [5:0]  request_tag,
    input  wire [9:0]  queue_head,
    input  wire        queue_ready,
    output wire        read_enable,
    output wire [9:0]  read_node,
    input  wire [63:0] read_data,
    output wire        head_write,
    output wire [4:0]  head_queue,
    output wire [9:0]  head_value,
    output wire        freed_valid,
    output wire [9:0]  freed_node,
    output reg         rsp_valid,
    output reg  [4:0]  rsp_queue,
    output reg  [5:0]  rsp_tag,
    output reg         rsp_empty,
    output reg  [53:0] rsp_payload,
    output wire        busy
);

    reg       pending_valid;
    reg       pending_empty;
    reg [4:0] pending_queue;
    reg [5:0] pending_tag;
    reg [9:0] pending_node;

    wire request_clk;
    wire response_clk;

    // -----------------------------------------------------------------
    // Select head and read
    // -----------------------------------------------------------------

    // A queue dequeued in the previous cycle has not had its head register
    // written yet, so its new head is taken from the node read arriving now.
    wire forward = pending_valid && !pending_empty && pending_queue == request_queue;

    assign read_node   = forward ? read_data[63:54] : queue_head;
    assign read_enable = request_valid && queue_ready;

    mqm_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (request_valid),
        .test_mode (test_mode),
        .gclk      (request_clk)
    );

    always @(posedge request_clk) begin
        pending_empty <= !queue_ready;
        pending_queue <= request_queue;
        pending_tag   <= request_tag;
        pending_node  <= read_node;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            rsp_valid     <= 1'b0;
        end else begin
            pending_valid <= request_valid;
            rsp_valid     <= pending_valid;
        end
    end

    // -----------------------------------------------------------------
    // Advance head, free node, respond
    // -----------------------------------------------------------------

    assign head_write  = pending_valid && !pending_empty;
    assign head_queue  = pending_queue;
    assign head_value  = read_data[63:54];
    assign freed_valid = head_write;
    assign freed_node  = pending_node;

    mqm_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (!rst_n || pending_valid),
        .test_mode (test_mode),
        .gclk      (response_clk)
    );

    always @(posedge response_clk) begin
        if (!rst_n) begin
            rsp_queue   <= 5'd0;
            rsp_tag     <= 6'd0;
            rsp_empty   <= 1'b0;
            rsp_payload <= 54'd0;
        end else begin
            rsp_queue   <= pending_queue;
            rsp_tag     <= pending_tag;
            rsp_empty   <= pending_empty;
            rsp_payload <= pending_empty ? 54'd0 : read_data[53:0];
        end
    end

    assign busy = pending_valid || rsp_valid;

endmodule
