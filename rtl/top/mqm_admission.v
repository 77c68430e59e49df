// ---------------------------------------------------------------------
// mqm_admission.v
// Admission lanes, classification and fan-out tag check
// ---------------------------------------------------------------------

module mqm_admission (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_mode,
    input  wire [3:0]   adm_valid,
    input  wire [255:0] adm_desc,
    output reg  [3:0]   adm_ready,
    output reg  [7:0]   adm_node_low,
    input  wire [7:0]   slice_node_low,
    input  wire         core_ready,
    input  wire         dispatch_room,
    input  wire [255:0] pending,
    output wire [247:0] lane_fields,
    output wire [3:0]   lane_unicast,
    output wire [3:0]   lane_multicast,
    output wire [3:0]   lane_accept,
    output wire [31:0]  lane_tag,
    output reg  [15:0]  tag_errors
);

    // ------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------

    wire [3:0] handshake = adm_valid & adm_ready;
    reg  [3:0] lane_valid;
    wire [7:0] reserved_unused = {adm_desc[211:210], adm_desc[147:146], adm_desc[83:82], adm_desc[19:18]};

    always @(posedge clk) begin
        if (reset) begin
            lane_valid <= 4'd0;
        end else begin
            lane_valid <= handshake;
        end
    end

    // A lane keeps the descriptor without its reserved bits 19:18, so
    // field bit b is descriptor bit b + 2 from bit 18 up.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : input_lane
            wire        lane_clk;
            reg  [61:0] fields;

            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (handshake[lane]),
                .test_mode (test_mode),
                .gclk      (lane_clk)
            );

            always @(posedge lane_clk) begin
                fields <= {adm_desc[64*lane+20 +: 44], adm_desc[64*lane +: 18]};
            end

            assign lane_fields[62*lane +: 62] = fields;
            assign lane_tag[8*lane +: 8] = fields[39:32];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Classification and tag check
    // ------------------------------------------------------------------

    wire [3:0] tag_pending;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : classify
            assign lane_multicast[lane] = lane_valid[lane] & lane_fields[62*lane+61];
            assign lane_unicast[lane] = lane_valid[lane] & ~lane_fields[62*lane+61];
            assign tag_pending[lane] = pending[lane_tag[8*lane +: 8]];
        end
    endgenerate

    // A repeat of a lower lane's tag in the same cycle is dropped
    wire [3:0] tag_repeat;

    assign tag_repeat[0] = 1'b0;
    assign tag_repeat[1] = lane_multicast[0] & (lane_tag[7:0] == lane_tag[15:8]);
    assign tag_repeat[2] = (lane_multicast[0] & (lane_tag[7:0] == lane_tag[23:16])) |
                           (lane_multicast[1] & (lane_tag[15:8] == lane_tag[23:16]));
    assign tag_repeat[3] = (lane_multicast[0] & (lane_tag[7:0] == lane_tag[31:24])) |
                           (lane_multicast[1] & (lane_tag[15:8] == lane_tag[31:24])) |
                           (lane_multicast[2] & (lane_tag[23:16] == lane_tag[31:24]));

    assign lane_accept = lane_multicast & ~tag_pending & ~tag_repeat;

    wire [3:0] lane_drop = lane_multicast & ~lane_accept;

    // ------------------------------------------------------------------
    // Tag error counter
    // ------------------------------------------------------------------

    reg  [2:0]  drop_count;
    wire [16:0] tag_errors_sum = {1'b0, tag_errors} + {14'd0, drop_count};

    always @(posedge clk) begin
        if (reset) begin
            drop_count <= 3'd0;
            tag_errors <= 16'd0;
        end else begin
            drop_count <= {2'b0, lane_drop[0]} + {2'b0, lane_drop[1]} + {2'b0, lane_drop[2]} + {2'b0, lane_drop[3]};
            tag_errors <= tag_errors_sum[16] ? 16'hFFFF : tag_errors_sum[15:0];
        end
    end

    // ------------------------------------------------------------------
    // Ready and node-low flags
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            adm_ready <= 4'd0;
            adm_node_low <= 8'd0;
        end else begin
            adm_ready <= {4{core_ready & dispatch_room}};
            adm_node_low <= slice_node_low;
        end
    end

endmodule
