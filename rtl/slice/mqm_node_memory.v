// ---------------------------------------------------------------------
// mqm_node_memory.v
// Eight node banks and their read multiplexer
// ---------------------------------------------------------------------

module mqm_node_memory (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [9:0]  read_node,
    output reg  [63:0] read_data,
    input  wire        write_enable,
    input  wire [9:0]  write_node,
    input  wire [63:0] write_data
);

    wire [7:0]  bank_read;
    wire [7:0]  bank_write;
    wire [63:0] bank_data0;
    wire [63:0] bank_data1;
    wire [63:0] bank_data2;
    wire [63:0] bank_data3;
    wire [63:0] bank_data4;
    wire [63:0] bank_data5;
    wire [63:0] bank_data6;
    wire [63:0] bank_data7;
    reg  [2:0]  data_bank;

    // Bank is node[2:0], row is node[9:3]
    assign bank_read  = read_enable ? (8'd1 << read_node[2:0]) : 8'd0;
    assign bank_write = write_enable ? (8'd1 << write_node[2:0]) : 8'd0;

    always @(posedge clk) begin
        if (read_enable) begin
            data_bank <= read_node[2:0];
        end
    end

    always @* begin
        case (data_bank)
            3'd0:    read_data = bank_data0;
            3'd1:    read_data = bank_data1;
            3'd2:    read_data = bank_data2;
            3'd3:    read_data = bank_data3;
            3'd4:    read_data = bank_data4;
            3'd5:    read_data = bank_data5;
            3'd6:    read_data = bank_data6;
            default: read_data = bank_data7;
        endcase
    end

    // -----------------------------------------------------------------
    // Banks
    // -----------------------------------------------------------------

    mqm_node_bank u_bank0 (
        .clk          (clk),
        .read_enable  (bank_read[0]),
        .read_row     (read_node[9:3]),
        .read_data    (bank_data0),
        .write_enable (bank_write[0]),
        .write_row    (write_node[9:3]),
        .write_data   (write_data)
    );

    mqm_node_bank u_bank1 (
        .clk          (clk),
        .read_enable  (bank_read[1]),
        .read_row     (read_node[9:3]),
        .read_data    (bank_data1),
        .write_enable (bank_write[1]),
        .write_row    (write_node[9:3]),
        .write_data   (write_data)
    );

    mqm_node_bank u_bank2 (
        .clk          (clk),
        .read_enable  (bank_read[2]),
        .read_row     (read_node[9:3]),
        .read_data    (bank_data2),
        .write_enable (bank_write[2]),
        .write_row    (write_node[9:3]),
        .write_data   (write_data)
    );

    mqm_node_bank u_bank3 (
        .clk          (clk),
        .read_enable  (bank_read[3]),
        .read_row     (read_node[9:3]),
        .read_data    (bank_data3),
        .write_enable (bank_write[3]),
        .write_row    (write_node[9:3]),
        .write_data   (write_data)
    );

    mqm_node_bank u_bank4 (
        .clk          (clk),
        .read_enable  (bank_read[4]),
        .read_row     (read_node[9:3]),
        .read_data    (bank_data4),
        .write_enable (bank_write[4]),
        .write_row    (write_node[9:3]),
        .write_data   (write_data)
    );

    mqm_node_bank u_bank5 (
        .clk          (clk),
        .read_enable  (bank_read[5]),
        .read_row     (read_node[9:3]),
        .read_data    (bank_data5),
        .write_enable (bank_write[5]),
        .write_row    (write_node[9:3]),
        .write_data   (write_data)
    );

    mqm_node_bank u_bank6 (
        .clk          (clk),
        .read_enable  (bank_read[6]),
        .read_row     (read_node[9:3]),
        .read_data    (bank_data6),
        .write_enable (bank_write[6]),
        .write_row    (write_node[9:3]),
        .write_data   (write_data)
    );

    mqm_node_bank u_bank7 (
        .clk          (clk),
        .read_enable  (bank_read[7]),
        .read_row     (read_node[9:3]),
        .read_data    (bank_data7),
        .write_enable (bank_write[7]),
        .write_row    (write_node[9:3]),
        .write_data   (write_data)
    );

endmodule
