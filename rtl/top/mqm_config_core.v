// ---------------------------------------------------------------------
// mqm_config_core.v
// Register decode and slice configuration requests
// ---------------------------------------------------------------------

module mqm_config_core (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_mode,
    input  wire         axi_edge,
    input  wire         core_reset_soon,
    input  wire         request_valid,
    input  wire         request_write,
    input  wire [17:0]  request_addr,
    input  wire [31:0]  request_wdata,
    input  wire [3:0]   request_wstrb,
    output reg          response_valid,
    output reg  [31:0]  response_rdata,
    output wire         core_idle,
    output reg          core_ready,
    output reg          hold,
    input  wire [1:0]   pipe_id_port,
    output reg  [1:0]   pipe_id,
    input  wire [15:0]  tag_errors,
    input  wire [8:0]   pending_count,
    input  wire [7:0]   slice_cfg_ready,
    input  wire [7:0]   slice_cfg_done,
    input  wire [255:0] slice_cfg_rdata,
    output reg  [7:0]   cfg_valid,
    output reg          cfg_write,
    output reg  [11:0]  cfg_addr,
    output reg  [31:0]  cfg_wdata,
    output reg  [3:0]   cfg_wstrb
);

    localparam [31:0] DEVICE_ID = 32'h4D514D01;

    // ------------------------------------------------------------------
    // Slice status registers
    // ------------------------------------------------------------------

    reg  [7:0]  slice_ready;
    reg  [7:0]  slice_done;
    reg  [31:0] slice_rdata;
    reg  [31:0] done_rdata;
    integer     slice;

    always @(posedge clk) begin
        pipe_id <= pipe_id_port;
    end

    always @(posedge clk) begin
        if (reset) begin
            slice_ready <= 8'd0;
            slice_done <= 8'd0;
            core_ready <= 1'b0;
        end else begin
            slice_ready <= slice_cfg_ready;
            slice_done <= slice_cfg_done;
            core_ready <= ~core_reset_soon & (&slice_ready);
        end
    end

    // One access is outstanding at a time, so the eight read buses can
    // share one register behind an AND-OR with their done bits.
    always @* begin
        done_rdata = 32'd0;
        for (slice = 0; slice < 8; slice = slice + 1) begin
            if (slice_cfg_done[slice]) begin
                done_rdata = done_rdata | slice_cfg_rdata[32*slice +: 32];
            end
        end
    end

    wire rdata_clk;

    mqm_clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (|slice_cfg_done),
        .test_mode (test_mode),
        .gclk      (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        slice_rdata <= done_rdata;
    end

    // ------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------

    // The AXI side changes its request only on AXI edges and holds it for
    // a whole AXI cycle, so the core samples it in the cycle that ends on
    // the next AXI edge and sees each request once.
    reg        busy;
    reg  [2:0] target;

    wire [3:0] window = request_addr[17:14];
    wire [1:0] byte_offset_unused = request_addr[1:0];
    wire       slice_access = (window[3:2] == 2'b01) | (window[3:2] == 2'b10);
    wire [2:0] slice_index = {window[3], window[1:0]};
    wire       head_or_replica = (request_addr[13:12] != 2'b11);
    wire       top_access = (request_addr[17:16] == 2'b00);

    assign core_idle = ~busy & ~response_valid;

    wire capture = axi_edge & request_valid & core_idle;
    wire slice_capture = capture & slice_access;
    wire local_capture = capture & ~slice_access;
    wire slice_finish = busy & slice_done[target];

    reg [31:0] top_rdata;

    always @* begin
        top_rdata = 32'd0;
        if (top_access && !request_write && request_addr[15:4] == 12'd0) begin
            case (request_addr[3:2])
                2'd0: top_rdata = DEVICE_ID;
                2'd1: top_rdata = {22'd0, pipe_id, 7'd0, core_ready};
                2'd2: top_rdata = {16'd0, tag_errors};
                default: top_rdata = {23'd0, pending_count};
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Slice requests
    // ------------------------------------------------------------------

    wire request_clk;

    mqm_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (slice_capture),
        .test_mode (test_mode),
        .gclk      (request_clk)
    );

    // cfg_write is read again when the slice finishes, so it keeps its own
    // enable for test_mode. The slice takes the other fields with cfg_valid.
    always @(posedge request_clk) begin
        if (slice_capture) begin
            cfg_write <= request_write;
        end
        cfg_addr <= request_addr[13:2];
        cfg_wdata <= request_wdata;
        cfg_wstrb <= request_wstrb;
    end

    always @(posedge clk) begin
        if (reset) begin
            cfg_valid <= 8'd0;
            busy <= 1'b0;
            target <= 3'd0;
            hold <= 1'b0;
        end else begin
            cfg_valid <= slice_capture ? (8'd1 << slice_index) : 8'd0;
            if (slice_capture) begin
                busy <= 1'b1;
                target <= slice_index;
                hold <= head_or_replica;
            end else if (slice_finish) begin
                busy <= 1'b0;
                hold <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Response to the AXI side
    // ------------------------------------------------------------------

    // The response stays up until an AXI edge has sampled it
    always @(posedge clk) begin
        if (reset) begin
            response_valid <= 1'b0;
            response_rdata <= 32'd0;
        end else begin
            if (local_capture) begin
                response_valid <= 1'b1;
                response_rdata <= top_rdata;
            end else if (slice_finish) begin
                response_valid <= 1'b1;
                response_rdata <= cfg_write ? 32'd0 : slice_rdata;
            end else if (axi_edge) begin
                response_valid <= 1'b0;
            end
        end
    end

endmodule
