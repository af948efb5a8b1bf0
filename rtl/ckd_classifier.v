// Device state, erasure mask and lane rejoin.
module ckd_classifier (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [9:0]  timeout,
    input  wire [9:0]  lane_overflow,
    input  wire        probe_clear,
    input  wire        probe_group_valid,
    input  wire [39:0] probe_group_mismatch,   // lane d, beat b in bit 4d+b
    input  wire        pass_done,
    input  wire [79:0] toggled,                // lane d in bits 8d+7:8d

    input  wire        override_enable,
    input  wire [9:0]  override_mask,

    input  wire        rejoin_write,           // APB write of LANE_REJOIN
    input  wire [9:0]  rejoin_wdata,
    output wire [9:0]  rejoin_pending,
    input  wire        idle,                   // no read outstanding and every active lane empty
    output wire [9:0]  rejoin_request,
    input  wire [9:0]  rejoin_ack,

    output wire [9:0]  wedged,
    output wire [9:0]  erase_mask,
    output wire [19:0] device_state,           // device d in bits 2d+1:2d
    output wire [79:0] stuck_bits
);

    localparam [1:0] GOOD   = 2'd0;
    localparam [1:0] STUCK  = 2'd1;
    localparam [1:0] WEDGED = 2'd2;

    localparam BALANCE_WIDTH = 16;
    localparam [BALANCE_WIDTH-1:0] BALANCE_MAX = {1'b0, {(BALANCE_WIDTH-1){1'b1}}};
    localparam [BALANCE_WIDTH-1:0] BALANCE_MIN = {1'b1, {(BALANCE_WIDTH-1){1'b0}}};

    // The judgement waits one cycle after pass_done, so that a probe group
    // that leaves the event unit beside pass_done is still counted.
    reg judge;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judge <= 1'b0;
        end else begin
            judge <= pass_done;
        end
    end

    reg [79:0] stuck_bits_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stuck_bits_reg <= 80'b0;
        end else if (judge) begin
            stuck_bits_reg <= ~toggled;
        end
    end

    assign stuck_bits = stuck_bits_reg;

    // PER DEVICE
    wire [19:0] state;
    wire [9:0]  pending;
    wire [9:0]  request;
    reg  [9:0]  auto_mask;

    genvar d;
    // IDLE
    // Registered, because it gathers the tag queue and every lane across the die
    reg idle_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_held <= 1'b0;
        end else begin
            idle_held <= idle;
        end
    end

    generate
        for (d = 0; d < 10; d = d + 1) begin : g_device

            // Mismatch balance: each probe beat adds one half when it mismatched and
            // takes one half away when it matched, so a positive balance means that
            // more than half of the beats mismatched. One signed counter replaces a
            // beat counter and a mismatch counter.
            wire [3:0] beat_mismatch = probe_group_mismatch[4*d+3:4*d];
            wire [2:0] mismatch_count = {2'b0, beat_mismatch[0]} + {2'b0, beat_mismatch[1]} + {2'b0, beat_mismatch[2]} + {2'b0, beat_mismatch[3]};
            wire [BALANCE_WIDTH-1:0] step = {{(BALANCE_WIDTH-3){1'b0}}, mismatch_count} - {{(BALANCE_WIDTH-2){1'b0}}, 2'd2};
            reg  [BALANCE_WIDTH-1:0] balance;
            wire [BALANCE_WIDTH-1:0] balance_sum = balance + step;
            wire                     overflow_up = ~balance[BALANCE_WIDTH-1] & ~step[BALANCE_WIDTH-1] & balance_sum[BALANCE_WIDTH-1];
            wire                     overflow_down = balance[BALANCE_WIDTH-1] & step[BALANCE_WIDTH-1] & ~balance_sum[BALANCE_WIDTH-1];
            wire                     mostly_mismatched = ~balance[BALANCE_WIDTH-1] & (balance != {BALANCE_WIDTH{1'b0}});

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    balance <= {BALANCE_WIDTH{1'b0}};
                end else if (probe_clear) begin
                    balance <= {BALANCE_WIDTH{1'b0}};
                end else if (probe_group_valid) begin
                    if (overflow_up) begin
                        balance <= BALANCE_MAX;
                    end else if (overflow_down) begin
                        balance <= BALANCE_MIN;
                    end else begin
                        balance <= balance_sum;
                    end
                end
            end

            // State
            reg  [1:0] current;
            reg        device_pending;
            reg        device_request;
            wire       is_wedged = current == WEDGED;
            wire       fail = timeout[d] | (lane_overflow[d] & ~is_wedged);
            wire       accept = device_request & rejoin_ack[d];
            wire [1:0] judged = mostly_mismatched ? WEDGED : ((toggled[8*d+7:8*d] != 8'hFF) ? STUCK : GOOD);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    current <= GOOD;
                end else if (fail) begin
                    current <= WEDGED;
                end else if (accept) begin
                    current <= GOOD;
                end else if (judge & ~is_wedged) begin
                    current <= judged;
                end
            end

            // Rejoin, for wedged devices only
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    device_pending <= 1'b0;
                end else if (accept) begin
                    device_pending <= 1'b0;
                end else if (rejoin_write) begin
                    device_pending <= rejoin_wdata[d] & is_wedged;
                end
            end

            // The request is not raised again until the lane has dropped its acknowledge
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    device_request <= 1'b0;
                end else if (accept | ~device_pending) begin
                    device_request <= 1'b0;
                end else if (idle_held & ~rejoin_ack[d]) begin
                    device_request <= 1'b1;
                end
            end

            assign state[2*d+1:2*d] = current;
            assign pending[d] = device_pending;
            assign request[d] = device_request;
            assign wedged[d] = is_wedged;
        end
    endgenerate

    // AUTO ERASURE MASK
    // A device keeps its place until it is good again. A free place goes to
    // the lowest failed device outside the mask, so the earlier failure wins
    // and a tie goes to the lower device.
    reg  [9:0] failed;
    reg  [9:0] kept;
    reg  [9:0] fill;
    reg  [1:0] free_places;
    integer    k;

    always @* begin
        for (k = 0; k < 10; k = k + 1) begin
            failed[k] = state[2*k +: 2] != GOOD;
        end
        kept = auto_mask & failed;
        free_places = 2'd2;
        for (k = 0; k < 10; k = k + 1) begin
            if (kept[k]) begin
                free_places = free_places - 2'd1;
            end
        end
        fill = 10'b0;
        for (k = 0; k < 10; k = k + 1) begin
            if (failed[k] & ~kept[k] & (free_places != 2'd0)) begin
                fill[k] = 1'b1;
                free_places = free_places - 2'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            auto_mask <= 10'b0;
        end else begin
            auto_mask <= kept | fill;
        end
    end

    assign erase_mask = override_enable ? override_mask : auto_mask;
    assign device_state = state;
    assign rejoin_pending = pending;
    assign rejoin_request = request;

endmodule
