// ---------------------------------------------------------------------
// mqm_lane_fifo.v
// Four-write one-read FIFO with optional bypass
// ---------------------------------------------------------------------

module mqm_lane_fifo #(
    parameter WIDTH  = 52,
    parameter DEPTH  = 12,
    parameter BYPASS = 1
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               test_mode,
    input  wire [3:0]         write_valid,
    input  wire               write_enable,
    input  wire [4*WIDTH-1:0] write_data,
    input  wire               pop,
    output wire               head_valid,
    output wire [WIDTH-1:0]   head_data,
    output reg  [4:0]         count
);

    // DEPTH is 4, 8, 12 or 16. Entry e sits in bank e % 4, so the j-th
    // write of a cycle lands in bank (write_pointer + j) % 4 and each bank
    // needs one four-way write mux instead of one for every entry.

    localparam integer LAST_ROW_NUMBER = DEPTH / 4 - 1;
    localparam integer LAST_ENTRY_NUMBER = DEPTH - 1;
    localparam [1:0]   LAST_ROW = LAST_ROW_NUMBER[1:0];
    localparam [3:0]   LAST_ENTRY = LAST_ENTRY_NUMBER[3:0];
    localparam [4:0]   DEPTH_COUNT = DEPTH[4:0];

    reg  [3:0] write_pointer;
    reg  [3:0] read_pointer;

    // ------------------------------------------------------------------
    // Write compaction
    // ------------------------------------------------------------------

    wire [1:0] prefix0 = 2'd0;
    wire [1:0] prefix1 = {1'b0, write_valid[0]};
    wire [1:0] prefix2 = {1'b0, write_valid[0]} + {1'b0, write_valid[1]};
    wire [1:0] prefix3 = {1'b0, write_valid[0]} + {1'b0, write_valid[1]} + {1'b0, write_valid[2]};
    wire [2:0] valid_count = {2'b0, write_valid[0]} + {2'b0, write_valid[1]} + {2'b0, write_valid[2]} + {2'b0, write_valid[3]};
    wire [2:0] write_count = write_enable ? valid_count : 3'd0;

    wire [1:0] bank0 = write_pointer[1:0] + prefix0;
    wire [1:0] bank1 = write_pointer[1:0] + prefix1;
    wire [1:0] bank2 = write_pointer[1:0] + prefix2;
    wire [1:0] bank3 = write_pointer[1:0] + prefix3;

    reg  [WIDTH-1:0] bank_data [0:3];
    reg  [3:0]       bank_write;
    reg  [1:0]       bank_row [0:3];
    integer          bank;

    // A bank below the write pointer's bank takes its write in the next row
    wire [1:0] base_row = write_pointer[3:2];
    wire [1:0] next_row = (base_row == LAST_ROW) ? 2'd0 : base_row + 2'd1;

    always @* begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            bank_data[bank] = {WIDTH{1'b0}};
            bank_write[bank] = 1'b0;
            bank_row[bank] = (bank[1:0] < write_pointer[1:0]) ? next_row : base_row;
            if (write_valid[0] && bank0 == bank[1:0]) begin
                bank_data[bank] = bank_data[bank] | write_data[0 +: WIDTH];
                bank_write[bank] = 1'b1;
            end
            if (write_valid[1] && bank1 == bank[1:0]) begin
                bank_data[bank] = bank_data[bank] | write_data[WIDTH +: WIDTH];
                bank_write[bank] = 1'b1;
            end
            if (write_valid[2] && bank2 == bank[1:0]) begin
                bank_data[bank] = bank_data[bank] | write_data[2*WIDTH +: WIDTH];
                bank_write[bank] = 1'b1;
            end
            if (write_valid[3] && bank3 == bank[1:0]) begin
                bank_data[bank] = bank_data[bank] | write_data[3*WIDTH +: WIDTH];
                bank_write[bank] = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------

    wire [DEPTH*WIDTH-1:0] stored;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : storage
            localparam integer BANK = entry % 4;
            localparam integer ROW_NUMBER = entry / 4;
            localparam [1:0]   ROW = ROW_NUMBER[1:0];

            wire             entry_write = write_enable & bank_write[BANK] & (bank_row[BANK] == ROW);
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (entry_write),
                .test_mode (test_mode),
                .gclk      (entry_clk)
            );

            // An entry holds its data across cycles, so it loads only with
            // its write even when test_mode opens the gate
            always @(posedge entry_clk) begin
                if (entry_write) begin
                    data <= bank_data[BANK];
                end
            end

            assign stored[entry*WIDTH +: WIDTH] = data;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------

    wire             empty = (count == 5'd0);
    reg  [WIDTH-1:0] stored_head;
    integer          slot;

    always @* begin
        stored_head = {WIDTH{1'b0}};
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            if (read_pointer == slot[3:0]) begin
                stored_head = stored_head | stored[slot*WIDTH +: WIDTH];
            end
        end
    end

    // A bypassed write is also stored and then read past in the same cycle,
    // which keeps the write positions independent of pop.
    generate
        if (BYPASS != 0) begin : with_bypass
            wire [WIDTH-1:0] first_write = write_valid[0] ? write_data[0 +: WIDTH] :
                                           write_valid[1] ? write_data[WIDTH +: WIDTH] :
                                           write_valid[2] ? write_data[2*WIDTH +: WIDTH] :
                                                            write_data[3*WIDTH +: WIDTH];

            assign head_valid = ~empty | (write_enable & (|write_valid));
            assign head_data = empty ? first_write : stored_head;
        end else begin : without_bypass
            assign head_valid = ~empty;
            assign head_data = stored_head;
        end
    endgenerate

    wire take = head_valid & pop;

    // ------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------

    wire [4:0] write_sum = {1'b0, write_pointer} + {2'b0, write_count};
    wire [3:0] write_wrap = write_sum[3:0] - DEPTH_COUNT[3:0];
    wire [3:0] write_pointer_next = (write_sum >= DEPTH_COUNT) ? write_wrap : write_sum[3:0];
    wire [3:0] read_pointer_next = (read_pointer == LAST_ENTRY) ? 4'd0 : read_pointer + 4'd1;

    wire control_clk;

    mqm_clock_gate u_control_gate (
        .clk       (clk),
        .enable    (reset | ~empty | (write_enable & (|write_valid))),
        .test_mode (test_mode),
        .gclk      (control_clk)
    );

    always @(posedge control_clk) begin
        if (reset) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            write_pointer <= write_pointer_next;
            if (take) begin
                read_pointer <= read_pointer_next;
            end
            count <= count + {2'b0, write_count} - {4'b0, take};
        end
    end

endmodule
