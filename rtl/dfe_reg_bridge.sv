// Register port bridge

module dfe_reg_bridge (
    input  logic        reg_clk,
    input  logic        reg_rst,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        clk,
    input  logic        rst,
    output logic        access_start,
    output logic        access_write,
    output logic [15:0] access_address,
    output logic [31:0] access_write_data,
    input  logic        access_done,
    input  logic [31:0] access_read_data
);

    localparam logic [1:0] PORT_IDLE = 2'd0;
    localparam logic [1:0] PORT_WAIT = 2'd1;
    localparam logic [1:0] PORT_ACK = 2'd2;
    localparam logic [1:0] PORT_RELEASE = 2'd3;

    localparam logic [1:0] CORE_IDLE = 2'd0;
    localparam logic [1:0] CORE_BUSY = 2'd1;
    localparam logic [1:0] CORE_ACK = 2'd2;

    logic        port_request;
    logic        hold_write;
    logic [15:0] hold_address;
    logic [31:0] hold_data;
    logic [1:0]  port_state;
    logic        release_wait;
    logic        request;
    logic        acknowledge_sync;

    logic        request_sync;
    logic [1:0]  core_state;
    logic        acknowledge;
    logic        abandoned;
    logic [31:0] read_data;

    // register port inputs
    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            port_request <= 1'b0;
        end else begin
            port_request <= reg_req;
        end
    end

    // Hold the command from the start of a request until it is acknowledged,
    // so that the core can sample it without a synchronizer.
    always_ff @(posedge reg_clk) begin
        if (port_state == PORT_IDLE) begin
            hold_write <= reg_we;
            hold_address <= reg_addr;
            hold_data <= reg_wdata;
        end
    end

    dfe_sync u_acknowledge_sync (
        .clk(reg_clk),
        .rst(reg_rst),
        .async_in(acknowledge),
        .sync_out(acknowledge_sync)
    );

    // Withdraw the request in the cycle that raises reg_ack, so that a core
    // reset after that edge finds no request to serve again, while reg_ack
    // stays high until reg_req falls. Keep the request low for two cycles
    // after an access, and start a new one only with the acknowledge low.
    // After a core reset a repeated access can still send a late
    // acknowledge.
    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            port_state <= PORT_IDLE;
            request <= 1'b0;
            release_wait <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            case (port_state)
                PORT_IDLE: begin
                    if (port_request && !acknowledge_sync) begin
                        port_state <= PORT_WAIT;
                        request <= 1'b1;
                    end
                end
                PORT_WAIT: begin
                    if (acknowledge_sync) begin
                        port_state <= PORT_ACK;
                        request <= 1'b0;
                        reg_ack <= 1'b1;
                        reg_rdata <= read_data;
                    end
                end
                PORT_ACK: begin
                    if (!port_request) begin
                        port_state <= PORT_RELEASE;
                        release_wait <= 1'b1;
                        reg_ack <= 1'b0;
                        reg_rdata <= 32'd0;
                    end
                end
                default: begin
                    release_wait <= 1'b0;
                    if (!release_wait) begin
                        port_state <= PORT_IDLE;
                    end
                end
            endcase
        end
    end

    dfe_sync u_request_sync (
        .clk(clk),
        .rst(rst),
        .async_in(request),
        .sync_out(request_sync)
    );

    // serve the access in the core
    always_ff @(posedge clk) begin
        if (rst) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
            access_start <= 1'b0;
            abandoned <= 1'b0;
        end else begin
            access_start <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (request_sync) begin
                        core_state <= CORE_BUSY;
                        access_start <= 1'b1;
                        abandoned <= 1'b0;
                    end
                end
                CORE_BUSY: begin
                    if (!request_sync) begin
                        abandoned <= 1'b1;
                    end
                    if (access_done) begin
                        if (abandoned || !request_sync) begin
                            core_state <= CORE_IDLE;
                        end else begin
                            core_state <= CORE_ACK;
                            acknowledge <= 1'b1;
                        end
                    end
                end
                default: begin
                    if (!request_sync) begin
                        core_state <= CORE_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (core_state == CORE_IDLE && request_sync) begin
            access_write <= hold_write;
            access_address <= hold_address;
            access_write_data <= hold_data;
        end
    end

    // Leave the read data without reset, so that an acknowledge already on
    // its way to the register side still finds its data after a core reset.
    always_ff @(posedge clk) begin
        if (access_done) begin
            read_data <= access_read_data;
        end
    end

endmodule
