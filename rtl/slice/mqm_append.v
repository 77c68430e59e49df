// ---------------------------------------------------------------------
// mqm_append.v
// Append arbitration, node write and enqueue events
// ---------------------------------------------------------------------

module mqm_append (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        uc_valid,
    input  wire [4:0]  uc_queue,
    input  wire        unicast_valid,
    input  wire [4:0]  unicast_queue,
    input  wire [46:0] unicast_payload,
    input  wire        replica_valid,
    input  wire [4:0]  replica_queue,
    input  wire [53:0] replica_payload,
    input  wire        node_ready,
    input  wire [9:0]  node,
    input  wire        spare_nonzero,
    output wire        append_valid,
    output wire [4:0]  append_queue,
    output wire [63:0] append_data,
    output wire        unicast_drop,
    output reg         enq_valid,
    output reg  [4:0]  enq_queue
);

    reg       held_valid;
    reg [4:0] held_queue;

    // -----------------------------------------------------------------
    // Append
    // -----------------------------------------------------------------

    // A registered unicast always takes the append slot. It is dropped when
    // every free node is already promised to accepted multicasts.
    wire unicast_fits = node_ready && spare_nonzero;

    assign append_valid = unicast_valid ? unicast_fits : replica_valid;
    assign append_queue = unicast_valid ? unicast_queue : replica_queue;
    assign unicast_drop = unicast_valid && !unicast_fits;

    wire [53:0] payload = unicast_valid ? {7'd0, unicast_payload} : replica_payload;

    // The old tail is written with the payload and the new tail as next
    assign append_data = {node, payload};

    // -----------------------------------------------------------------
    // Enqueue events
    // -----------------------------------------------------------------

    // A unicast on the pins sends its event at once. A replica event that
    // meets it waits in held_queue, and no replica can append while a
    // unicast is registered, so one entry is enough.
    always @(posedge clk) begin
        if (!rst_n) begin
            enq_valid  <= 1'b0;
            enq_queue  <= 5'd0;
            held_valid <= 1'b0;
            held_queue <= 5'd0;
        end else begin
            enq_valid <= uc_valid || held_valid || replica_valid;
            if (uc_valid) begin
                enq_queue <= uc_queue;
            end else if (held_valid) begin
                enq_queue <= held_queue;
            end else if (replica_valid) begin
                enq_queue <= replica_queue;
            end
            held_valid <= uc_valid && (held_valid || replica_valid);
            if (uc_valid && replica_valid) begin
                held_queue <= replica_queue;
            end
        end
    end

endmodule
