// One device lane: strobe-domain capture, elastic buffer, probe compare and write output.
module ckd_lane #(
    parameter DEVICE = 0,
    parameter DEPTH  = 16
) (
    // STROBE DOMAIN
    input  wire        rd_clk,
    input  wire        raw_rst_n,         // core_rst_n from the port, synchronized here onto rd_clk
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire        slice_valid,
    input  wire [31:0] slice_data,

    // CORE DOMAIN
    input  wire        core_clk,
    input  wire        core_rst_n,        // synchronized core reset
    input  wire [1:0]  beat_offset,       // quasi-static configuration

    input  wire        pop,               // common pop from ckd_align
    output wire        ready,             // occupancy 1 to DEPTH
    output wire        overflow,          // occupancy DEPTH-3 to DEPTH
    output wire        empty,             // occupancy 0 or behind
    output reg  [31:0] group_data,        // entry popped at the last pop edge, beat b in bits 8b+7:8b

    input  wire        rejoin_request,    // level from the classifier
    output wire        rejoin_ack,        // level, synchronized into the core domain

    input  wire        probe_valid,       // group_data holds a probe read group
    input  wire [25:0] probe_address,
    input  wire        probe_half,
    input  wire        probe_clear,       // start of a probe pass
    output reg  [3:0]  probe_mismatch,    // per beat, one cycle after probe_valid
    output wire [7:0]  toggled,           // bits seen at 0 and at 1 since probe_clear

    input  wire        write_valid,
    input  wire        write_probe,
    input  wire [25:0] write_address,
    input  wire        write_half,
    input  wire [31:0] write_data,        // this device's byte of beats 0 to 3, beat b in bits 8b+7:8b
    output reg  [31:0] phy_write_data     // registered, beat b in bits 8b+7:8b
);

`include "ckd_prbs.vh"

    localparam INDEX_WIDTH   = $clog2(DEPTH);
    localparam POINTER_WIDTH = INDEX_WIDTH + 1;
    localparam [3:0] DEVICE_CODE = DEVICE;
    localparam [POINTER_WIDTH-1:0] FULL_LEVEL = DEPTH;
    localparam [POINTER_WIDTH-1:0] OVERFLOW_LEVEL = DEPTH - 3;

    function [POINTER_WIDTH-1:0] gray_to_binary;
        input [POINTER_WIDTH-1:0] gray;
        integer                   k;
        begin
            gray_to_binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
            for (k = POINTER_WIDTH - 2; k >= 0; k = k - 1) begin
                gray_to_binary[k] = gray_to_binary[k+1] ^ gray[k];
            end
        end
    endfunction

    // STROBE DOMAIN RESET
    wire lane_rst_n;

    ckd_reset_sync u_rst_sync (
        .clk       (rd_clk),
        .raw_rst_n (raw_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (lane_rst_n)
    );

    // CAPTURE AND HOLDING REGISTER
    reg        capture_valid;
    reg [31:0] capture_data;
    reg        held_valid;
    reg [31:0] held_data;

    // Both valid flags reset high, so the writer arms only on a slice that was really captured
    always @(posedge rd_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            capture_valid <= 1'b1;
            held_valid <= 1'b1;
        end else begin
            capture_valid <= slice_valid;
            held_valid <= capture_valid;
        end
    end

    always @(posedge rd_clk) begin
        capture_data <= slice_data;
        held_data <= capture_data;
    end

    // BEAT ALIGNMENT
    // Offset k takes beats from positions k to 3 of the valid slice and 0 to k-1 of the next.
    // Every offset writes its group in the strobe cycle after the next slice is captured,
    // offset 0 too, so that the lanes' writes lag the slices at the pins alike.
    reg [31:0] aligned_data;

    always @* begin
        case (beat_offset)
            2'd0:    aligned_data = held_data;
            2'd1:    aligned_data = {capture_data[7:0], held_data[31:8]};
            2'd2:    aligned_data = {capture_data[15:0], held_data[31:16]};
            default: aligned_data = {capture_data[23:0], held_data[31:24]};
        endcase
    end

    wire group_complete = held_valid;

    // WRITER
    wire                     rejoin_seen;
    wire [POINTER_WIDTH-1:0] rptr_synced;
    reg                      armed;
    reg                      rejoin_loaded;
    reg                      ack_flag;
    reg  [POINTER_WIDTH-1:0] write_pointer;
    reg  [POINTER_WIDTH-1:0] wptr_gray;

    wire                     write_enable = armed & group_complete;
    wire                     rejoin_load = rejoin_seen & ~rejoin_loaded & ~capture_valid & ~group_complete;
    wire [POINTER_WIDTH-1:0] write_pointer_next = write_pointer + 1'b1;

    // Arm only between groups, so the first write starts on a group boundary
    always @(posedge rd_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            armed <= 1'b0;
        end else if (!capture_valid) begin
            armed <= 1'b1;
        end
    end

    always @(posedge rd_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
            wptr_gray <= {POINTER_WIDTH{1'b0}};
        end else if (rejoin_load) begin
            write_pointer <= gray_to_binary(rptr_synced);
            wptr_gray <= rptr_synced;
        end else if (write_enable) begin
            write_pointer <= write_pointer_next;
            wptr_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // REJOIN
    // The acknowledge rises one strobe cycle after the pointer load. The loaded Gray value
    // may change several bits at once, so this keeps the core from seeing the acknowledge
    // before its synchronized write pointer has settled.
    ckd_sync u_rejoin_sync (
        .clk   (rd_clk),
        .rst_n (lane_rst_n),
        .d     (rejoin_request),
        .q     (rejoin_seen)
    );

    always @(posedge rd_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            rejoin_loaded <= 1'b0;
            ack_flag <= 1'b0;
        end else begin
            rejoin_loaded <= rejoin_seen & (rejoin_loaded | rejoin_load);
            ack_flag <= rejoin_seen & rejoin_loaded;
        end
    end

    ckd_sync u_ack_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (ack_flag),
        .q     (rejoin_ack)
    );

    // BUFFER ENTRIES
    wire [32*DEPTH-1:0] entry_words;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire       entry_clk;
            reg [31:0] word;

            ckd_clock_gate u_gate (
                .clk         (rd_clk),
                .enable      (write_enable & (write_pointer[INDEX_WIDTH-1:0] == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= aligned_data;
            end

            assign entry_words[32*entry+31:32*entry] = word;
        end
    endgenerate

    // POINTER CROSSINGS
    reg [POINTER_WIDTH-1:0] read_pointer;
    reg [POINTER_WIDTH-1:0] rptr_gray;
    wire [POINTER_WIDTH-1:0] wptr_synced;

    ckd_sync #(
        .WIDTH (POINTER_WIDTH)
    ) u_wptr_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (wptr_gray),
        .q     (wptr_synced)
    );

    ckd_sync #(
        .WIDTH (POINTER_WIDTH)
    ) u_rptr_sync (
        .clk   (rd_clk),
        .rst_n (lane_rst_n),
        .d     (rptr_gray),
        .q     (rptr_synced)
    );

    // OCCUPANCY
    // The flags are registered for both outcomes of this cycle's pop, so that they
    // leave the lane straight from flops and the late pop only drives a 2:1 mux.
    wire [POINTER_WIDTH-1:0] write_binary = gray_to_binary(wptr_synced);
    wire [POINTER_WIDTH-1:0] read_pointer_next = read_pointer + 1'b1;
    wire [POINTER_WIDTH-1:0] occupancy_stay = write_binary - read_pointer;
    wire [POINTER_WIDTH-1:0] occupancy_popped = write_binary - read_pointer_next;
    wire ready_stay = (occupancy_stay != {POINTER_WIDTH{1'b0}}) & (occupancy_stay <= FULL_LEVEL);
    wire ready_popped = (occupancy_popped != {POINTER_WIDTH{1'b0}}) & (occupancy_popped <= FULL_LEVEL);
    wire overflow_stay = (occupancy_stay >= OVERFLOW_LEVEL) & (occupancy_stay <= FULL_LEVEL);
    wire overflow_popped = (occupancy_popped >= OVERFLOW_LEVEL) & (occupancy_popped <= FULL_LEVEL);
    reg  ready_flag;
    reg  overflow_flag;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ready_flag <= 1'b0;
            overflow_flag <= 1'b0;
        end else begin
            ready_flag <= pop ? ready_popped : ready_stay;
            overflow_flag <= pop ? overflow_popped : overflow_stay;
        end
    end

    assign ready = ready_flag;
    assign overflow = overflow_flag;
    assign empty = ~ready_flag;

    // READ SIDE
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_pointer <= {POINTER_WIDTH{1'b0}};
            rptr_gray <= {POINTER_WIDTH{1'b0}};
        end else if (pop) begin
            read_pointer <= read_pointer_next;
            rptr_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    always @(posedge core_clk) begin
        if (pop) begin
            group_data <= entry_words[32*read_pointer[INDEX_WIDTH-1:0] +: 32];
        end
    end

    // PROBE COMPARE
    wire [31:0] probe_expected = probe_pattern(probe_address, DEVICE_CODE, probe_half);
    wire [31:0] probe_difference = group_data ^ probe_expected;
    wire [7:0]  group_ones = group_data[7:0] | group_data[15:8] | group_data[23:16] | group_data[31:24];
    wire [7:0]  group_zeros = ~(group_data[7:0] & group_data[15:8] & group_data[23:16] & group_data[31:24]);
    reg  [7:0]  seen_one;
    reg  [7:0]  seen_zero;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            probe_mismatch <= 4'b0;
        end else begin
            probe_mismatch[0] <= probe_valid & (|probe_difference[7:0]);
            probe_mismatch[1] <= probe_valid & (|probe_difference[15:8]);
            probe_mismatch[2] <= probe_valid & (|probe_difference[23:16]);
            probe_mismatch[3] <= probe_valid & (|probe_difference[31:24]);
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            seen_one <= 8'b0;
            seen_zero <= 8'b0;
        end else if (probe_clear) begin
            seen_one <= 8'b0;
            seen_zero <= 8'b0;
        end else if (probe_valid) begin
            seen_one <= seen_one | group_ones;
            seen_zero <= seen_zero | group_zeros;
        end
    end

    assign toggled = seen_one & seen_zero;

    // WRITE OUTPUT
    wire [31:0] write_pattern = probe_pattern(write_address, DEVICE_CODE, write_half);

    always @(posedge core_clk) begin
        if (write_valid) begin
            phy_write_data <= write_probe ? write_pattern : write_data;
        end
    end

endmodule
