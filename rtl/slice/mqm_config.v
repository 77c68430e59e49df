// ---------------------------------------------------------------------
// mqm_config.v
// Configuration access, head clear and status registers
// ---------------------------------------------------------------------

module mqm_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         request,
    input  wire         request_write,
    input  wire [11:0]  request_address,
    input  wire [31:0]  request_data,
    input  wire [3:0]   request_strobes,
    input  wire         lookup_issue,
    input  wire         lookup_valid,
    input  wire         walker_idle,
    output wire         head_enable,
    output wire         head_write,
    output wire [7:0]   head_address,
    output wire [127:0] head_write_data,
    input  wire [127:0] head_read_data,
    output wire         replica_enable,
    output wire         replica_write,
    output wire         replica_select,
    output wire [7:0]   replica_address,
    output wire [63:0]  replica_write_data,
    input  wire [63:0]  replica_read_data0,
    input  wire [63:0]  replica_read_data1,
    input  wire [10:0]  free_count,
    input  wire         mc_drop,
    input  wire         uc_drop,
    output reg          cfg_done,
    output reg  [31:0]  cfg_rdata,
    output reg          cfg_ready,
    output wire         busy
);

    localparam [2:0] CLEAR         = 3'd0;
    localparam [2:0] IDLE          = 3'd1;
    localparam [2:0] HEAD_READ     = 3'd2;
    localparam [2:0] HEAD_MERGE    = 3'd3;
    localparam [2:0] REPLICA_READ  = 3'd4;
    localparam [2:0] REPLICA_MERGE = 3'd5;

    reg [2:0]  state;
    reg        pending;
    reg [7:0]  clear_address;
    reg [15:0] mc_drops;
    reg [15:0] uc_drops;

    integer index;

    // =================================================================
    // Address decode
    // =================================================================

    // Words 0 to 2047 are group heads, 2048 to 3071 replica words and
    // 3072 up the status registers
    wire       head_access    = !request_address[11];
    wire       replica_access = request_address[11:10] == 2'b10;
    wire [2:0] head_lane      = request_address[2:0];
    wire       replica_half   = request_address[0];

    reg [31:0] register_data;

    always @* begin
        case (request_address)
            12'hC00: register_data = {21'd0, free_count};
            12'hC01: register_data = {16'd0, mc_drops};
            12'hC02: register_data = {16'd0, uc_drops};
            default: register_data = 32'd0;
        endcase
    end

    // =================================================================
    // Read-modify-write data
    // =================================================================

    wire [15:0] head_old  = head_read_data[16 * head_lane +: 16];
    wire [15:0] head_new  = {request_strobes[1] ? request_data[15:8] : head_old[15:8],
                             request_strobes[0] ? request_data[7:0] : head_old[7:0]};
    reg  [127:0] head_merged;

    // Lanes are merged by constant selects, because a variable-index write
    // turns into an out-of-range part-select that some simulators misread.
    always @* begin
        for (index = 0; index < 8; index = index + 1) begin
            head_merged[16 * index +: 16] = head_lane == index[2:0] ? head_new : head_read_data[16 * index +: 16];
        end
    end

    wire [63:0] replica_old = replica_select ? replica_read_data1 : replica_read_data0;
    wire [31:0] replica_word_old = replica_old[32 * replica_half +: 32];
    reg  [31:0] replica_word_new;
    reg  [63:0] replica_merged;

    always @* begin
        for (index = 0; index < 4; index = index + 1) begin
            replica_word_new[8 * index +: 8] = request_strobes[index] ? request_data[8 * index +: 8] : replica_word_old[8 * index +: 8];
        end
        replica_merged[31:0]  = replica_half ? replica_old[31:0] : replica_word_new;
        replica_merged[63:32] = replica_half ? replica_word_new : replica_old[63:32];
    end

    // =================================================================
    // Memory ports
    // =================================================================

    // The head memory is used only in cycles without a lookup. A write that
    // loses its cycle to a lookup reads the word again.
    wire head_turn = state == CLEAR || state == HEAD_READ || (state == HEAD_MERGE && request_write);

    assign head_enable     = head_turn && !lookup_issue;
    assign head_write      = state != HEAD_READ;
    assign head_address    = state == CLEAR ? clear_address : request_address[10:3];
    assign head_write_data = state == CLEAR ? 128'd0 : head_merged;

    // Replica words are touched only while no walk is queued or running
    wire replica_free = walker_idle && !lookup_issue && !lookup_valid;

    assign replica_enable     = (state == REPLICA_READ && replica_free) || (state == REPLICA_MERGE && request_write);
    assign replica_write      = state == REPLICA_MERGE;
    assign replica_select     = request_address[9];
    assign replica_address    = request_address[8:1];
    assign replica_write_data = replica_merged;

    // =================================================================
    // Sequence
    // =================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= CLEAR;
            pending       <= 1'b0;
            clear_address <= 8'd0;
            cfg_done      <= 1'b0;
            cfg_rdata     <= 32'd0;
            cfg_ready     <= 1'b0;
        end else begin
            cfg_done <= 1'b0;
            if (request) begin
                pending <= 1'b1;
            end
            case (state)
                CLEAR: begin
                    if (!lookup_issue) begin
                        clear_address <= clear_address + 8'd1;
                        if (clear_address == 8'd255) begin
                            state     <= IDLE;
                            cfg_ready <= 1'b1;
                        end
                    end
                end
                IDLE: begin
                    if (pending) begin
                        pending <= 1'b0;
                        if (head_access) begin
                            state <= HEAD_READ;
                        end else if (replica_access) begin
                            state <= REPLICA_READ;
                        end else begin
                            cfg_done  <= 1'b1;
                            cfg_rdata <= request_write ? 32'd0 : register_data;
                        end
                    end
                end
                HEAD_READ: begin
                    if (!lookup_issue) begin
                        state <= HEAD_MERGE;
                    end
                end
                HEAD_MERGE: begin
                    if (!request_write || !lookup_issue) begin
                        state     <= IDLE;
                        cfg_done  <= 1'b1;
                        cfg_rdata <= request_write ? 32'd0 : {16'd0, head_old};
                    end else begin
                        state <= HEAD_READ;
                    end
                end
                REPLICA_READ: begin
                    if (replica_free) begin
                        state <= REPLICA_MERGE;
                    end
                end
                default: begin
                    state     <= IDLE;
                    cfg_done  <= 1'b1;
                    cfg_rdata <= request_write ? 32'd0 : replica_word_old;
                end
            endcase
        end
    end

    // =================================================================
    // Drop counters
    // =================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            mc_drops <= 16'd0;
            uc_drops <= 16'd0;
        end else begin
            if (mc_drop && mc_drops != 16'hFFFF) begin
                mc_drops <= mc_drops + 16'd1;
            end
            if (uc_drop && uc_drops != 16'hFFFF) begin
                uc_drops <= uc_drops + 16'd1;
            end
        end
    end

    assign busy = state != IDLE || pending || cfg_done;

endmodule
