// ---------------------------------------------------------------------
// mqm_response_merge.v
// Slice responses onto the four egress lanes
// ---------------------------------------------------------------------

module mqm_response_merge (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_mode,
    input  wire [7:0]   slice_rsp_valid,
    input  wire [39:0]  slice_rsp_queue,
    input  wire [47:0]  slice_rsp_tag,
    input  wire [7:0]   slice_rsp_empty,
    input  wire [431:0] slice_rsp_payload,
    output reg  [3:0]   eg_rsp_valid,
    output wire [255:0] eg_rsp_desc,
    output wire [23:0]  eg_rsp_tag,
    output wire [3:0]   eg_rsp_empty,
    output wire [3:0]   copy_valid,
    output wire [31:0]  copy_tag
);

    // ------------------------------------------------------------------
    // Boundary registers
    // ------------------------------------------------------------------

    // A response is {empty, tag[5:0], queue[4:0], payload[53:0]}
    reg  [7:0]   boundary_valid;
    wire [527:0] boundary_data;

    always @(posedge clk) begin
        if (reset) begin
            boundary_valid <= 8'd0;
        end else begin
            boundary_valid <= slice_rsp_valid;
        end
    end

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : response
            wire        boundary_clk;
            reg  [65:0] data;

            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (slice_rsp_valid[slice]),
                .test_mode (test_mode),
                .gclk      (boundary_clk)
            );

            always @(posedge boundary_clk) begin
                data <= {slice_rsp_empty[slice],
                         slice_rsp_tag[6*slice +: 6],
                         slice_rsp_queue[5*slice +: 5],
                         slice_rsp_payload[54*slice +: 54]};
            end

            assign boundary_data[66*slice +: 66] = data;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Lane assignment
    // ------------------------------------------------------------------

    // The dequeue route sends to at most four slices a cycle, so at most
    // four responses arrive together, and each takes the lane numbered by
    // the responses of lower slices.
    reg [2:0]  lower [0:7];
    reg [31:0] lane_select;
    integer    source;
    integer    lane;

    always @* begin
        lower[0] = 3'd0;
        for (source = 1; source < 8; source = source + 1) begin
            lower[source] = lower[source-1] + {2'b0, boundary_valid[source-1]};
        end
        for (lane = 0; lane < 4; lane = lane + 1) begin
            for (source = 0; source < 8; source = source + 1) begin
                lane_select[8*lane+source] = boundary_valid[source] & (lower[source] == lane[2:0]);
            end
        end
    end

    // ------------------------------------------------------------------
    // Lane muxes, descriptor rebuild and eg_rsp registers
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            eg_rsp_valid <= 4'd0;
        end else begin
            eg_rsp_valid <= {|lane_select[31:24], |lane_select[23:16], |lane_select[15:8], |lane_select[7:0]};
        end
    end

    genvar out;
    generate
        for (out = 0; out < 4; out = out + 1) begin : output_lane
            reg  [65:0] chosen;
            reg  [2:0]  chosen_slice;
            integer     pick;

            always @* begin
                chosen = 66'd0;
                chosen_slice = 3'd0;
                for (pick = 0; pick < 8; pick = pick + 1) begin
                    if (lane_select[8*out+pick]) begin
                        chosen = chosen | boundary_data[66*pick +: 66];
                        chosen_slice = chosen_slice | pick[2:0];
                    end
                end
            end

            wire        empty = chosen[65];
            wire [5:0]  tag = chosen[64:59];
            wire [4:0]  queue = chosen[58:54];
            wire [53:0] payload = chosen[53:0];

            // The slice zeroes the payload of an empty response, so only
            // the fields taken from the queue number need masking here.
            // Descriptor bits 59:55 are zero for both kinds and are not
            // stored.
            wire [2:0]  queue_class = empty ? 3'd0 : queue[2:0];
            wire [5:0]  destination = payload[53] ? payload[52:47] :
                                      empty       ? 6'd0 :
                                                    {1'b0, chosen_slice, queue[4:3]};
            wire [56:0] fields = {payload[53], queue_class, destination, payload[46:0]};

            wire        lane_clk;
            reg  [63:0] data;

            // The port registers are reset too, so no output is unknown
            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (reset | (|lane_select[8*out +: 8])),
                .test_mode (test_mode),
                .gclk      (lane_clk)
            );

            always @(posedge lane_clk) begin
                if (reset) begin
                    data <= 64'd0;
                end else begin
                    data <= {empty, tag, fields};
                end
            end

            assign eg_rsp_desc[64*out +: 64] = {data[56:53], 5'd0, data[52:18], 2'b00, data[17:0]};
            assign eg_rsp_tag[6*out +: 6] = data[62:57];
            assign eg_rsp_empty[out] = data[63];

            assign copy_valid[out] = eg_rsp_valid[out] & ~data[63] & data[56];
            assign copy_tag[8*out +: 8] = data[39:32];
        end
    endgenerate

endmodule
