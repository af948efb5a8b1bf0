// APB3 slave with a four-phase handshake into the core domain.
module ckd_apb_bridge (
    // BUS SIDE
    input  wire        pclk,
    input  wire        raw_presetn,
    input  wire        scan_mode,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,

    // CORE SIDE
    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire        req_valid,              // one-cycle pulse
    output wire        req_write,
    output wire [11:0] req_address,
    output wire [31:0] req_wdata,
    input  wire        rsp_valid,              // one-cycle pulse
    input  wire [31:0] rsp_rdata,
    input  wire        rsp_error
);

    // BUS SIDE RESET
    wire bus_rst_n;

    ckd_reset_sync u_apb_rst_sync (
        .clk       (pclk),
        .raw_rst_n (raw_presetn),
        .scan_mode (scan_mode),
        .rst_n     (bus_rst_n)
    );

    // CROSSINGS
    // The request synchronizer is not reset, so that the core side sees the
    // real request level as soon as a core reset ends. A synchronizer that
    // restarted at 0 would turn a request held across the reset into a rise.
    reg  req;
    reg  ack;
    wire req_synced;
    wire ack_synced;
    wire core_running;

    ckd_sync u_req_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (req),
        .q     (req_synced)
    );

    ckd_sync u_ack_sync (
        .clk   (pclk),
        .rst_n (bus_rst_n),
        .d     (ack),
        .q     (ack_synced)
    );

    ckd_sync u_core_reset_sync (
        .clk   (pclk),
        .rst_n (bus_rst_n),
        .d     (core_rst_n),
        .q     (core_running)
    );

    // After an APB reset the synchronized core reset state shows "in reset"
    // until the synchronizer has refilled, so accesses wait two cycles for it.
    reg [1:0] view_settle;

    always @(posedge pclk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            view_settle <= 2'b00;
        end else begin
            view_settle <= {view_settle[0], 1'b1};
        end
    end

    wire core_in_reset = ~core_running;

    // BUS SIDE
    localparam [1:0] BUS_IDLE = 2'd0;
    localparam [1:0] BUS_WAIT = 2'd1;           // waiting for the last acknowledge to fall
    localparam [1:0] BUS_REQ  = 2'd2;           // request raised

    reg [1:0]  bus_state;
    reg        pready_reg;
    reg        pslverr_reg;
    reg [31:0] prdata_reg;
    reg        held_write;                      // crosses to the core, stable while req is high
    reg [11:0] held_address;
    reg [31:0] held_wdata;
    reg        rsp_error_held;                  // crosses to the bus, stable while ack is high
    reg [31:0] rsp_rdata_held;

    wire bus_start = (bus_state == BUS_IDLE) & psel & ~pready_reg & view_settle[1];

    always @(posedge pclk) begin
        if (bus_start) begin
            held_write <= pwrite;
            held_address <= paddr;
            held_wdata <= pwdata;
        end
    end

    always @(posedge pclk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            bus_state <= BUS_IDLE;
            req <= 1'b0;
            pready_reg <= 1'b0;
            pslverr_reg <= 1'b0;
            prdata_reg <= 32'b0;
        end else begin
            pready_reg <= 1'b0;
            pslverr_reg <= 1'b0;
            case (bus_state)
                BUS_IDLE: begin
                    if (bus_start) begin
                        if (core_in_reset) begin
                            pready_reg <= 1'b1;
                            pslverr_reg <= 1'b1;
                            prdata_reg <= 32'b0;
                        end else if (!ack_synced) begin
                            req <= 1'b1;
                            bus_state <= BUS_REQ;
                        end else begin
                            bus_state <= BUS_WAIT;
                        end
                    end
                end

                BUS_WAIT: begin
                    if (core_in_reset) begin
                        pready_reg <= 1'b1;
                        pslverr_reg <= 1'b1;
                        prdata_reg <= 32'b0;
                        bus_state <= BUS_IDLE;
                    end else if (!ack_synced) begin
                        req <= 1'b1;
                        bus_state <= BUS_REQ;
                    end
                end

                default: begin
                    if (core_in_reset) begin
                        req <= 1'b0;
                        pready_reg <= 1'b1;
                        pslverr_reg <= 1'b1;
                        prdata_reg <= 32'b0;
                        bus_state <= BUS_IDLE;
                    end else if (ack_synced) begin
                        req <= 1'b0;
                        pready_reg <= 1'b1;
                        pslverr_reg <= rsp_error_held;
                        prdata_reg <= rsp_rdata_held;
                        bus_state <= BUS_IDLE;
                    end
                end
            endcase
        end
    end

    assign pready = pready_reg;
    assign pslverr = pslverr_reg;
    assign prdata = prdata_reg;

    // CORE SIDE
    // req_history is 1 while the request has not been low since the last
    // access started, and after a reset. An access starts only on a request
    // that was seen low first, and an access whose request fell while it ran
    // was abandoned by the bus side and gets no acknowledge.
    localparam [1:0] CORE_IDLE = 2'd0;
    localparam [1:0] CORE_BUSY = 2'd1;
    localparam [1:0] CORE_ACK  = 2'd2;

    reg [1:0]  core_state;
    reg        req_history;
    reg        req_valid_reg;
    reg        req_write_reg;
    reg [11:0] req_address_reg;
    reg [31:0] req_wdata_reg;

    wire core_start = (core_state == CORE_IDLE) & req_synced & ~req_history;
    wire abandoned = ~req_history | ~req_synced;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            req_history <= 1'b1;
        end else if (!req_synced) begin
            req_history <= 1'b0;
        end else if (core_start) begin
            req_history <= 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (core_start) begin
            req_write_reg <= held_write;
            req_address_reg <= held_address;
            req_wdata_reg <= held_wdata;
        end
    end

    always @(posedge core_clk) begin
        if (rsp_valid) begin
            rsp_rdata_held <= rsp_rdata;
            rsp_error_held <= rsp_error;
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_state <= CORE_IDLE;
            req_valid_reg <= 1'b0;
            ack <= 1'b0;
        end else begin
            req_valid_reg <= core_start;
            case (core_state)
                CORE_IDLE: begin
                    if (core_start) begin
                        core_state <= CORE_BUSY;
                    end
                end

                CORE_BUSY: begin
                    if (rsp_valid) begin
                        if (abandoned) begin
                            core_state <= CORE_IDLE;
                        end else begin
                            ack <= 1'b1;
                            core_state <= CORE_ACK;
                        end
                    end
                end

                default: begin
                    if (!req_synced) begin
                        ack <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    assign req_valid = req_valid_reg;
    assign req_write = req_write_reg;
    assign req_address = req_address_reg;
    assign req_wdata = req_wdata_reg;

endmodule
