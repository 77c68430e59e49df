// ---------------------------------------------------------------------
// mqm_response_merge.v
// Response buffers and eight-to-four response merge
// ---------------------------------------------------------------------

module mqm_response_merge #(
    parameter BUFFER_DEPTH = 6
) (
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
    output reg  [7:0]   credit_return,
    output wire [3:0]   copy_valid,
    output wire [31:0]  copy_tag
);

    // ------------------------------------------------------------------
    // Boundary registers and response buffers
    // ------------------------------------------------------------------

    // A response is {empty, tag[5:0], queue[4:0], payload[53:0]}
    reg  [7:0]   boundary_valid;
    wire [7:0]   source_valid;
    wire [527:0] source_data;
    wire [7:0]   granted;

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
            reg  [65:0] boundary_data;

            mqm_clock_gate u_boundary_gate (
                .clk       (clk),
                .enable    (slice_rsp_valid[slice]),
                .test_mode (test_mode),
                .gclk      (boundary_clk)
            );

            always @(posedge boundary_clk) begin
                boundary_data <= {slice_rsp_empty[slice],
                                  slice_rsp_tag[6*slice +: 6],
                                  slice_rsp_queue[5*slice +: 5],
                                  slice_rsp_payload[54*slice +: 54]};
            end

            mqm_response_buffer #(
                .WIDTH (66),
                .DEPTH (BUFFER_DEPTH)
            ) u_buffer (
                .clk         (clk),
                .reset       (reset),
                .test_mode   (test_mode),
                .write_valid (boundary_valid[slice]),
                .write_data  (boundary_data),
                .pop         (granted[slice]),
                .head_valid  (source_valid[slice]),
                .head_data   (source_data[66*slice +: 66])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Round-robin merge onto four lanes
    // ------------------------------------------------------------------

    // Each source counts the valid sources ahead of it in round-robin
    // order from the pointer, and that count is its lane when below four.
    reg  [2:0]  merge_pointer;
    reg  [2:0]  rank [0:7];
    reg  [3:0]  ahead [0:7];
    reg  [31:0] lane_select;
    integer     source;
    integer     other;
    integer     lane;

    always @* begin
        for (source = 0; source < 8; source = source + 1) begin
            rank[source] = source[2:0] - merge_pointer;
        end
        for (source = 0; source < 8; source = source + 1) begin
            ahead[source] = 4'd0;
            for (other = 0; other < 8; other = other + 1) begin
                if (source_valid[other] && rank[other] < rank[source]) begin
                    ahead[source] = ahead[source] + 4'd1;
                end
            end
        end
        for (lane = 0; lane < 4; lane = lane + 1) begin
            for (source = 0; source < 8; source = source + 1) begin
                lane_select[8*lane+source] = source_valid[source] & (ahead[source] == lane[3:0]);
            end
        end
    end

    assign granted = lane_select[7:0] | lane_select[15:8] | lane_select[23:16] | lane_select[31:24];

    // The pointer moves past the fourth grant only when lanes ran out
    reg [2:0] last_source;

    always @* begin
        last_source = 3'd0;
        for (source = 0; source < 8; source = source + 1) begin
            if (lane_select[24+source]) begin
                last_source = source[2:0];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            merge_pointer <= 3'd0;
            credit_return <= 8'd0;
        end else begin
            if (|lane_select[31:24]) begin
                merge_pointer <= last_source + 3'd1;
            end
            credit_return <= granted;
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
                        chosen = chosen | source_data[66*pick +: 66];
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
            wire [2:0]  queue_class = empty ? 3'd0 : queue[2:0];
            wire [10:0] destination = payload[53] ? {5'd0, payload[52:47]} :
                                      empty       ? 11'd0 :
                                                    {6'd0, chosen_slice, queue[4:3]};
            wire [61:0] fields = {payload[53], queue_class, destination, payload[46:18], payload[17:0]};

            wire        lane_clk;
            reg  [68:0] data;

            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (|lane_select[8*out +: 8]),
                .test_mode (test_mode),
                .gclk      (lane_clk)
            );

            always @(posedge lane_clk) begin
                data <= {empty, tag, fields};
            end

            assign eg_rsp_desc[64*out +: 64] = {data[61:18], 2'b00, data[17:0]};
            assign eg_rsp_tag[6*out +: 6] = data[67:62];
            assign eg_rsp_empty[out] = data[68];

            assign copy_valid[out] = eg_rsp_valid[out] & ~data[68] & data[61];
            assign copy_tag[8*out +: 8] = data[39:32];
        end
    endgenerate

endmodule
