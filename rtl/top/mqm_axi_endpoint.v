// ---------------------------------------------------------------------
// mqm_axi_endpoint.v
// AXI4-Lite slave on the divided clock
// ---------------------------------------------------------------------

module mqm_axi_endpoint (
    input  wire        axi_clk,
    input  wire        reset,
    input  wire        axi_awvalid,
    output reg         axi_awready,
    input  wire [17:0] axi_awaddr,
    input  wire        axi_wvalid,
    output reg         axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output reg         axi_arready,
    input  wire [17:0] axi_araddr,
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output reg  [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    input  wire        core_ready,
    input  wire        core_reset_soon,
    input  wire        core_idle,
    input  wire        response_valid,
    input  wire [31:0] response_rdata,
    output reg         request_valid,
    output reg         request_write,
    output wire [17:0] request_addr,
    output reg  [31:0] request_wdata,
    output reg  [3:0]  request_wstrb
);


    // ------------------------------------------------------------------
    // Address and data holding
    // ------------------------------------------------------------------

    reg        write_address_held;
    reg        write_data_held;
    reg        read_address_held;
    reg [17:0] write_address;
    reg [17:0] read_address;

    wire write_address_take = axi_awvalid & axi_awready;
    wire write_data_take = axi_wvalid & axi_wready;
    wire read_address_take = axi_arvalid & axi_arready;
    wire write_finish = axi_bvalid & axi_bready;
    wire read_finish = axi_rvalid & axi_rready;

    wire write_address_next = (write_address_held | write_address_take) & ~write_finish;
    wire write_data_next = (write_data_held | write_data_take) & ~write_finish;
    wire read_address_next = (read_address_held | read_address_take) & ~read_finish;

    // The readies also fall two core cycles ahead of a core reset, because
    // they are sampled only on the AXI edges.
    wire core_open = core_ready & ~core_reset_soon;

    always @(posedge axi_clk) begin
        if (reset) begin
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            read_address_held <= 1'b0;
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_arready <= 1'b0;
        end else begin
            write_address_held <= write_address_next;
            write_data_held <= write_data_next;
            read_address_held <= read_address_next;
            axi_awready <= ~write_address_next & core_open;
            axi_wready <= ~write_data_next & core_open;
            axi_arready <= ~read_address_next & core_open;
        end
    end

    always @(posedge axi_clk) begin
        if (write_address_take) begin
            write_address <= axi_awaddr;
        end
        if (write_data_take) begin
            request_wdata <= axi_wdata;
            request_wstrb <= axi_wstrb;
        end
        if (read_address_take) begin
            read_address <= axi_araddr;
        end
    end

    assign request_addr = request_write ? write_address : read_address;

    // ------------------------------------------------------------------
    // Issue to the core
    // ------------------------------------------------------------------

    reg busy;
    reg prefer_read;

    wire write_waiting = write_address_held & write_data_held & ~axi_bvalid;
    wire read_waiting = read_address_held & ~axi_rvalid;
    wire start_read = ~busy & read_waiting & (~write_waiting | prefer_read);
    wire start_write = ~busy & write_waiting & ~start_read;
    wire start = start_read | start_write;
    wire issue = start & core_open & core_idle;
    wire refuse = start & ~core_open;

    // An access in flight when the core leaves ready ends with SLVERR
    wire abort = busy & ~core_ready;
    wire complete = busy & core_ready & response_valid;
    wire write_response = (refuse & start_write) | ((abort | complete) & request_write);
    wire read_response = (refuse & start_read) | ((abort | complete) & ~request_write);
    wire response_okay = complete;

    always @(posedge axi_clk) begin
        if (reset) begin
            busy <= 1'b0;
            prefer_read <= 1'b0;
            request_valid <= 1'b0;
            request_write <= 1'b0;
        end else begin
            busy <= issue | (busy & ~abort & ~complete);
            request_valid <= issue;
            if (issue | refuse) begin
                prefer_read <= start_write;
            end
            if (issue) begin
                request_write <= start_write;
            end
        end
    end

    // ------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------

    // Only OKAY (00) and SLVERR (10) are returned, so bit 0 is tied low
    reg write_error;
    reg read_error;

    always @(posedge axi_clk) begin
        if (reset) begin
            axi_bvalid <= 1'b0;
            write_error <= 1'b0;
            axi_rvalid <= 1'b0;
            read_error <= 1'b0;
            axi_rdata <= 32'd0;
        end else begin
            if (write_response) begin
                axi_bvalid <= 1'b1;
                write_error <= ~response_okay;
            end else if (write_finish) begin
                axi_bvalid <= 1'b0;
            end
            if (read_response) begin
                axi_rvalid <= 1'b1;
                read_error <= ~response_okay;
                axi_rdata <= response_okay ? response_rdata : 32'd0;
            end else if (read_finish) begin
                axi_rvalid <= 1'b0;
            end
        end
    end

    assign axi_bresp = {write_error, 1'b0};
    assign axi_rresp = {read_error, 1'b0};

endmodule
