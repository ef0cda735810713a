module dseq_axi_slave (
    input  wire        axi_clk,
    input  wire        rst_n,
    input  wire        rst_clocked_n,
    input  wire        core_rst_clocked_n,
    input  wire        core_ready,

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output reg  [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,

    output reg         request_toggle,
    output reg         request_write,
    output reg  [9:0]  request_address,
    output reg  [31:0] request_data,
    output reg  [3:0]  request_strobe,
    input  wire        acknowledge_toggle,
    input  wire [31:0] response_data,
    input  wire        response_error
);

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    reg live;
    reg open;
    reg address_held;
    reg data_held;
    reg read_granted;
    reg busy;
    reg caught;
    reg bvalid;
    reg rvalid;

    // live trails the clocked reset by one cycle, so the output gate below is
    // always open by the time the handshake logic starts to accept
    always @(posedge axi_clk) begin
        live <= rst_clocked_n;
    end

    always @(posedge axi_clk) begin
        open <= core_ready & core_rst_clocked_n;
    end

    // handshakes
    wire free = open & ~busy & ~bvalid & ~rvalid;
    wire idle = live & free;
    wire awready = idle & ~address_held & ~read_granted;
    wire wready = idle & ~data_held & ~read_granted;
    wire arready = idle & read_granted;

    wire take_address = s_axi_awvalid & awready;
    wire take_data = s_axi_wvalid & wready;
    wire take_read = s_axi_arvalid & arready;
    wire write_complete = (address_held | take_address) & (data_held | take_data);
    wire grant_read = free & ~address_held & ~data_held & ~read_granted & s_axi_arvalid & ~s_axi_awvalid & ~s_axi_wvalid;
    wire issue_write = write_complete & ~caught;
    wire issue = issue_write | take_read;
    wire answered = busy & (acknowledge_toggle == request_toggle);
    wire answer_error = response_error | ~open;

    // state
    always @(posedge axi_clk) begin
        if (!rst_clocked_n) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            read_granted <= 1'b0;
            busy <= 1'b0;
            caught <= 1'b0;
            request_toggle <= 1'b0;
        end else begin
            if (write_complete) begin
                address_held <= 1'b0;
                data_held <= 1'b0;
                caught <= 1'b0;
            end else begin
                address_held <= address_held | take_address;
                data_held <= data_held | take_data;
                caught <= caught | ((address_held | data_held) & ~open);
            end
            if (grant_read) begin
                read_granted <= 1'b1;
            end else if (take_read) begin
                read_granted <= 1'b0;
            end
            if (issue) begin
                request_toggle <= ~request_toggle;
                busy <= 1'b1;
            end else if (answered) begin
                busy <= 1'b0;
            end
        end
    end

    // payload for the clk side
    always @(posedge axi_clk) begin
        if (take_address) begin
            request_address <= s_axi_awaddr[11:2];
        end else if (take_read) begin
            request_address <= s_axi_araddr[11:2];
        end
        if (take_data) begin
            request_data <= s_axi_wdata;
            request_strobe <= s_axi_wstrb;
        end
        if (issue) begin
            request_write <= issue_write;
        end
    end

    // responses
    always @(posedge axi_clk) begin
        if (!rst_clocked_n) begin
            bvalid <= 1'b0;
            rvalid <= 1'b0;
            s_axi_bresp <= OKAY;
            s_axi_rresp <= OKAY;
            s_axi_rdata <= 32'd0;
        end else begin
            if (write_complete & caught) begin
                bvalid <= 1'b1;
                s_axi_bresp <= SLVERR;
            end else if (answered & request_write) begin
                bvalid <= 1'b1;
                s_axi_bresp <= answer_error ? SLVERR : OKAY;
            end else if (s_axi_bready) begin
                bvalid <= 1'b0;
            end
            if (answered & ~request_write) begin
                rvalid <= 1'b1;
                s_axi_rresp <= answer_error ? SLVERR : OKAY;
                s_axi_rdata <= response_data;
            end else if (s_axi_rready) begin
                rvalid <= 1'b0;
            end
        end
    end

    // the outputs fall at once when axi_rst_n is asserted
    assign s_axi_awready = awready & rst_n;
    assign s_axi_wready = wready & rst_n;
    assign s_axi_arready = arready & rst_n;
    assign s_axi_bvalid = bvalid & rst_n;
    assign s_axi_rvalid = rvalid & rst_n;

endmodule
