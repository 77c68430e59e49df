// ---------------------------------------------------------------------
// mqm_walker.v
// Replica list walker and replica append candidate
// ---------------------------------------------------------------------

module mqm_walker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        walk_valid,
    input  wire [65:0] walk_entry,
    output wire        walk_pop,
    output wire        fetch_enable,
    output wire        fetch_select,
    output wire [7:0]  fetch_address,
    input  wire [63:0] replica_data0,
    input  wire [63:0] replica_data1,
    input  wire        unicast_pending,
    input  wire        node_ready,
    output wire        replica_append,
    output reg  [4:0]  replica_queue,
    output reg  [53:0] replica_payload,
    output wire        idle
);

    wire [4:0]  walk_count   = walk_entry[65:61];
    wire [10:0] walk_start   = walk_entry[60:50];
    wire [2:0]  walk_class   = walk_entry[49:47];
    wire [46:0] walk_payload = walk_entry[46:0];

    reg         fetch_started;
    reg  [8:0]  fetch_word;
    reg  [4:0]  fetch_remaining;

    reg  [1:0]  segment_count;
    reg  [1:0]  write_index;
    reg  [1:0]  read_index;
    reg  [2:0]  filled;
    reg         fill_valid;
    reg  [1:0]  fill_index;
    reg         fill_select;

    reg         head_started;
    reg  [2:0]  byte_pointer;
    reg         candidate_valid;

    wire [191:0] segment_words;
    wire [8:0]   segment_first;
    wire [8:0]   segment_last;
    wire [8:0]   segment_class;
    wire [140:0] segment_payload;

    wire walker_clk;
    wire candidate_clk;

    // =================================================================
    // Fetch: one replica word a cycle
    // =================================================================

    // Record r of the list is byte r[2:0] of word r[10:3] in memory r[11]
    wire [11:0] record    = fetch_started ? {fetch_word, 3'd0} : {walk_start, 1'b0};
    wire [4:0]  remaining = fetch_started ? fetch_remaining : walk_count;
    wire [3:0]  word_room = 4'd8 - {1'b0, record[2:0]};
    wire        walk_last = remaining <= {1'b0, word_room};
    wire [2:0]  last_byte = walk_last ? record[2:0] + remaining[2:0] - 3'd1 : 3'd7;

    wire issue = walk_valid && segment_count != 2'd3;

    assign walk_pop      = issue && walk_last;
    assign fetch_enable  = issue;
    assign fetch_select  = record[11];
    assign fetch_address = record[10:3];

    // =================================================================
    // Segment buffer: the records of one word that belong to one walk
    // =================================================================

    genvar segment;
    generate
        for (segment = 0; segment < 3; segment = segment + 1) begin : g_segment
            localparam [1:0] SEGMENT = segment;

            reg  [63:0] word;
            reg  [2:0]  first;
            reg  [2:0]  last;
            reg  [2:0]  queue_class;
            reg  [46:0] payload;
            wire        segment_clk;

            wire allocate_here = issue && write_index == SEGMENT;
            wire fill_here     = fill_valid && fill_index == SEGMENT;

            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (allocate_here || fill_here),
                .test_mode (test_mode),
                .gclk      (segment_clk)
            );

            always @(posedge segment_clk) begin
                if (allocate_here) begin
                    first       <= record[2:0];
                    last        <= last_byte;
                    queue_class <= walk_class;
                    payload     <= walk_payload;
                end
                if (fill_here) begin
                    word <= fill_select ? replica_data1 : replica_data0;
                end
            end

            assign segment_words[64 * segment +: 64]   = word;
            assign segment_first[3 * segment +: 3]     = first;
            assign segment_last[3 * segment +: 3]      = last;
            assign segment_class[3 * segment +: 3]     = queue_class;
            assign segment_payload[47 * segment +: 47] = payload;
        end
    endgenerate

    // =================================================================
    // Candidate: next replica, one record a cycle
    // =================================================================

    reg  [63:0] head_word;
    reg  [2:0]  head_first;
    reg  [2:0]  head_last;
    reg  [2:0]  head_class;
    reg  [46:0] head_payload;
    reg         head_filled;

    always @* begin
        case (read_index)
            2'd0: begin
                head_word    = segment_words[63:0];
                head_first   = segment_first[2:0];
                head_last    = segment_last[2:0];
                head_class   = segment_class[2:0];
                head_payload = segment_payload[46:0];
                head_filled  = filled[0];
            end
            2'd1: begin
                head_word    = segment_words[127:64];
                head_first   = segment_first[5:3];
                head_last    = segment_last[5:3];
                head_class   = segment_class[5:3];
                head_payload = segment_payload[93:47];
                head_filled  = filled[1];
            end
            default: begin
                head_word    = segment_words[191:128];
                head_first   = segment_first[8:6];
                head_last    = segment_last[8:6];
                head_class   = segment_class[8:6];
                head_payload = segment_payload[140:94];
                head_filled  = filled[2];
            end
        endcase
    end

    wire head_ready = segment_count != 2'd0 && head_filled;

    wire [2:0] byte_index  = head_started ? byte_pointer : head_first;
    wire [7:0] head_record = head_word[8 * byte_index +: 8];
    wire       head_done   = byte_index == head_last;

    // Append decision. The candidate holds the replica's port in
    // replica_queue[4:3] and its source port in replica_payload[46:40].
    assign replica_append = candidate_valid && !unicast_pending && node_ready;

    wire load  = head_ready && (!candidate_valid || replica_append);
    wire drain = load && head_done;

    mqm_clock_gate u_candidate_gate (
        .clk       (clk),
        .enable    (load),
        .test_mode (test_mode),
        .gclk      (candidate_clk)
    );

    always @(posedge candidate_clk) begin
        if (load) begin
            replica_queue   <= {head_record[7:6], head_class};
            replica_payload <= {1'b1, head_record[5:0], head_payload};
        end
    end

    // =================================================================
    // Walker state
    // =================================================================

    function [1:0] next_index;
        input [1:0] index;
        begin
            next_index = index == 2'd2 ? 2'd0 : index + 2'd1;
        end
    endfunction

    assign idle = !walk_valid && segment_count == 2'd0 && !candidate_valid;

    mqm_clock_gate u_walker_gate (
        .clk       (clk),
        .enable    (!rst_n || !idle),
        .test_mode (test_mode),
        .gclk      (walker_clk)
    );

    always @(posedge walker_clk) begin
        if (!rst_n) begin
            fetch_started   <= 1'b0;
            segment_count   <= 2'd0;
            write_index     <= 2'd0;
            read_index      <= 2'd0;
            filled          <= 3'd0;
            fill_valid      <= 1'b0;
            head_started    <= 1'b0;
            candidate_valid <= 1'b0;
        end else begin
            // Fetch position
            if (issue) begin
                fetch_started   <= !walk_last;
                fetch_word      <= record[11:3] + 9'd1;
                fetch_remaining <= remaining - {1'b0, word_room};
                write_index     <= next_index(write_index);
            end

            // Word arrives one cycle after its read
            fill_valid  <= issue;
            fill_index  <= write_index;
            fill_select <= record[11];
            if (fill_valid) begin
                filled[fill_index] <= 1'b1;
            end

            // Segment consumption
            if (load) begin
                head_started <= !head_done;
                byte_pointer <= byte_index + 3'd1;
            end
            if (drain) begin
                filled[read_index] <= 1'b0;
                read_index         <= next_index(read_index);
            end
            segment_count <= segment_count + {1'b0, issue} - {1'b0, drain};

            if (load) begin
                candidate_valid <= 1'b1;
            end else if (replica_append) begin
                candidate_valid <= 1'b0;
            end
        end
    end

endmodule
