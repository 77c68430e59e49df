// ---------------------------------------------------------------------
// mqm_fanout_table.v
// Fan-out counts, pending tags and buffer release
// ---------------------------------------------------------------------

module mqm_fanout_table (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_mode,
    input  wire [3:0]   accept_valid,
    input  wire [31:0]  accept_tag,
    output wire [255:0] pending,
    input  wire         broadcast_valid,
    input  wire [7:0]   broadcast_tag,
    input  wire [39:0]  slice_cnt_count,
    input  wire [3:0]   copy_valid,
    input  wire [31:0]  copy_tag,
    input  wire         skip_valid,
    input  wire [7:0]   skip_tag,
    output reg          rel_valid,
    output reg  [7:0]   rel_tag,
    output reg  [8:0]   pending_count
);

    integer lane;

    // ------------------------------------------------------------------
    // Count pipeline
    // ------------------------------------------------------------------

    // The slices put cnt_count on their pins three cycles after mc_valid,
    // which is the cycle in which stage 2 holds the broadcast's tag.
    reg  [3:0]  stage_valid;
    reg  [7:0]  stage_tag [0:3];
    wire        stage_clk;

    mqm_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (broadcast_valid | (|stage_valid)),
        .test_mode (test_mode),
        .gclk      (stage_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= 4'd0;
        end else begin
            stage_valid <= {stage_valid[2:0], broadcast_valid};
        end
    end

    always @(posedge stage_clk) begin
        stage_tag[0] <= broadcast_tag;
        stage_tag[1] <= stage_tag[0];
        stage_tag[2] <= stage_tag[1];
        stage_tag[3] <= stage_tag[2];
    end

    // Replica counts from the slices
    wire       count_clk;
    reg  [4:0] slice_count [0:7];
    integer    slice;

    mqm_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (stage_valid[2]),
        .test_mode (test_mode),
        .gclk      (count_clk)
    );

    always @(posedge count_clk) begin
        for (slice = 0; slice < 8; slice = slice + 1) begin
            slice_count[slice] <= slice_cnt_count[5*slice +: 5];
        end
    end

    // Sum of the eight counts
    wire [7:0] count_sum = ({3'b0, slice_count[0]} + {3'b0, slice_count[1]}) +
                           ({3'b0, slice_count[2]} + {3'b0, slice_count[3]}) +
                           ({3'b0, slice_count[4]} + {3'b0, slice_count[5]}) +
                           ({3'b0, slice_count[6]} + {3'b0, slice_count[7]});

    reg        set_valid;
    reg  [7:0] set_tag;
    reg  [7:0] set_value;
    wire       set_clk;

    mqm_clock_gate u_set_gate (
        .clk       (clk),
        .enable    (stage_valid[3]),
        .test_mode (test_mode),
        .gclk      (set_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            set_valid <= 1'b0;
        end else begin
            set_valid <= stage_valid[3];
        end
    end

    always @(posedge set_clk) begin
        set_tag <= stage_tag[3];
        set_value <= count_sum;
    end

    // ------------------------------------------------------------------
    // Decrement stage
    // ------------------------------------------------------------------

    reg  [3:0]  decrement_valid;
    reg  [31:0] decrement_tag;
    wire        decrement_clk;

    mqm_clock_gate u_decrement_gate (
        .clk       (clk),
        .enable    (|copy_valid),
        .test_mode (test_mode),
        .gclk      (decrement_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            decrement_valid <= 4'd0;
        end else begin
            decrement_valid <= copy_valid;
        end
    end

    always @(posedge decrement_clk) begin
        decrement_tag <= copy_tag;
    end

    // ------------------------------------------------------------------
    // Release pipeline registers
    // ------------------------------------------------------------------

    // A released tag clears its count flag one cycle after rel_valid is
    // registered and its pending bit one cycle later, so a multicast
    // accepted in the cycle of rel_valid still finds the tag pending.
    reg        issued_valid;
    reg  [7:0] issued_tag;
    reg        cleared_valid;
    reg  [7:0] cleared_tag;

    // ------------------------------------------------------------------
    // Tag decoders
    // ------------------------------------------------------------------

    reg [15:0] set_group;
    reg [15:0] set_low;
    reg [15:0] issued_group;
    reg [15:0] issued_low;
    reg [15:0] cleared_group;
    reg [15:0] cleared_low;
    reg [63:0] decrement_group;
    reg [63:0] decrement_low;
    reg [63:0] accept_group;
    reg [63:0] accept_low;
    reg [15:0] skip_group;
    reg [15:0] skip_low;
    integer    value;

    always @* begin
        for (value = 0; value < 16; value = value + 1) begin
            set_group[value] = set_valid & (set_tag[7:4] == value[3:0]);
            set_low[value] = (set_tag[3:0] == value[3:0]);
            issued_group[value] = issued_valid & (issued_tag[7:4] == value[3:0]);
            issued_low[value] = (issued_tag[3:0] == value[3:0]);
            cleared_group[value] = cleared_valid & (cleared_tag[7:4] == value[3:0]);
            cleared_low[value] = (cleared_tag[3:0] == value[3:0]);
            skip_group[value] = skip_valid & (skip_tag[7:4] == value[3:0]);
            skip_low[value] = (skip_tag[3:0] == value[3:0]);
            for (lane = 0; lane < 4; lane = lane + 1) begin
                decrement_group[16*lane+value] = decrement_valid[lane] & (decrement_tag[8*lane+4 +: 4] == value[3:0]);
                decrement_low[16*lane+value] = (decrement_tag[8*lane +: 4] == value[3:0]);
                accept_group[16*lane+value] = accept_valid[lane] & (accept_tag[8*lane+4 +: 4] == value[3:0]);
                accept_low[16*lane+value] = (accept_tag[8*lane +: 4] == value[3:0]);
            end
        end
    end

    // ------------------------------------------------------------------
    // Table, gated in groups of 16 tags
    // ------------------------------------------------------------------

    wire [255:0] candidate;

    genvar group;
    genvar entry;
    generate
        for (group = 0; group < 16; group = group + 1) begin : table_group
            wire group_clk;
            wire group_enable = reset |
                                set_group[group] |
                                issued_group[group] |
                                cleared_group[group] |
                                decrement_group[group] |
                                decrement_group[16+group] |
                                decrement_group[32+group] |
                                decrement_group[48+group] |
                                skip_group[group] |
                                accept_group[group] |
                                accept_group[16+group] |
                                accept_group[32+group] |
                                accept_group[48+group];

            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (group_enable),
                .test_mode (test_mode),
                .gclk      (group_clk)
            );

            for (entry = 0; entry < 16; entry = entry + 1) begin : table_entry
                reg  [7:0] count;
                reg        counted;
                reg        pending_bit;

                wire [3:0] decrement_hit;
                wire [3:0] accept_hit;

                assign decrement_hit[0] = decrement_group[group] & decrement_low[entry];
                assign decrement_hit[1] = decrement_group[16+group] & decrement_low[16+entry];
                assign decrement_hit[2] = decrement_group[32+group] & decrement_low[32+entry];
                assign decrement_hit[3] = decrement_group[48+group] & decrement_low[48+entry];

                assign accept_hit[0] = accept_group[group] & accept_low[entry];
                assign accept_hit[1] = accept_group[16+group] & accept_low[16+entry];
                assign accept_hit[2] = accept_group[32+group] & accept_low[32+entry];
                assign accept_hit[3] = accept_group[48+group] & accept_low[48+entry];

                wire [2:0] amount = ({2'b0, decrement_hit[0]} + {2'b0, decrement_hit[1]}) +
                                    ({2'b0, decrement_hit[2]} + {2'b0, decrement_hit[3]});

                wire skip_hit = skip_group[group] & skip_low[entry];
                wire set_hit = set_group[group] & set_low[entry];
                wire issued_hit = issued_group[group] & issued_low[entry];
                wire cleared_hit = cleared_group[group] & cleared_low[entry];

                // A count is read only while its tag is counted, and the
                // set that raises the flag writes it, so it takes no reset.
                always @(posedge group_clk) begin
                    if (set_hit) begin
                        count <= set_value;
                    end else begin
                        count <= count - {5'b0, amount} - {7'b0, skip_hit};
                    end
                end

                always @(posedge group_clk) begin
                    if (reset) begin
                        counted <= 1'b0;
                        pending_bit <= 1'b0;
                    end else begin
                        counted <= set_hit | (counted & ~issued_hit);
                        pending_bit <= (|accept_hit) | (pending_bit & ~cleared_hit);
                    end
                end

                assign candidate[16*group+entry] = counted & (count == 8'd0) & ~issued_hit;
                assign pending[16*group+entry] = pending_bit;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Round-robin release scan
    // ------------------------------------------------------------------

    reg  [7:0] scan_pointer;
    reg  [15:0] above_group;
    reg  [15:0] pointer_group;
    reg  [15:0] above_low;

    always @* begin
        for (value = 0; value < 16; value = value + 1) begin
            above_group[value] = (value[3:0] > scan_pointer[7:4]);
            pointer_group[value] = (value[3:0] == scan_pointer[7:4]);
            above_low[value] = (value[3:0] >= scan_pointer[3:0]);
        end
    end

    wire [255:0] masked;

    generate
        for (group = 0; group < 16; group = group + 1) begin : scan_mask
            assign masked[16*group +: 16] = candidate[16*group +: 16] &
                                            ({16{above_group[group]}} | ({16{pointer_group[group]}} & above_low));
        end
    endgenerate

    wire [7:0] masked_first;
    wire       masked_found;
    wire [7:0] candidate_first;
    wire       candidate_found;

    mqm_first_one u_masked_first (
        .vector (masked),
        .found  (masked_found),
        .index  (masked_first)
    );

    mqm_first_one u_candidate_first (
        .vector (candidate),
        .found  (candidate_found),
        .index  (candidate_first)
    );

    wire [7:0] release_pick = masked_found ? masked_first : candidate_first;

    always @(posedge clk) begin
        if (reset) begin
            rel_valid <= 1'b0;
            rel_tag <= 8'd0;
            issued_valid <= 1'b0;
            issued_tag <= 8'd0;
            cleared_valid <= 1'b0;
            cleared_tag <= 8'd0;
            scan_pointer <= 8'd0;
        end else begin
            rel_valid <= candidate_found;
            issued_valid <= candidate_found;
            if (candidate_found) begin
                rel_tag <= release_pick;
                issued_tag <= release_pick;
                scan_pointer <= release_pick + 8'd1;
            end
            cleared_valid <= issued_valid;
            cleared_tag <= issued_tag;
        end
    end

    // ------------------------------------------------------------------
    // Pending tag counter
    // ------------------------------------------------------------------

    reg [2:0] accept_count;

    always @(posedge clk) begin
        if (reset) begin
            accept_count <= 3'd0;
            pending_count <= 9'd0;
        end else begin
            accept_count <= {2'b0, accept_valid[0]} + {2'b0, accept_valid[1]} + {2'b0, accept_valid[2]} + {2'b0, accept_valid[3]};
            pending_count <= pending_count + {6'd0, accept_count} - {8'd0, cleared_valid};
        end
    end

endmodule
