// Histogram events, error log entries and rebuild pushes from each decoded group.
module ckd_event_select (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         freeze,

    input  wire         result_valid,
    input  wire         result_own,
    input  wire [1:0]   result_op,
    input  wire [11:0]  result_id,
    input  wire [25:0]  result_address,
    input  wire         result_half,
    input  wire [9:0]   result_missing,
    input  wire [63:0]  decoded_syndrome,   // beat b in bits 16b+15:16b
    input  wire [3:0]   decoded_error,
    input  wire [3:0]   decoded_filled,
    input  wire [3:0]   decoded_uncorrectable,
    input  wire [15:0]  decoded_device,     // beat b in bits 4b+3:4b
    input  wire [39:0]  probe_mismatch,     // lane d, beat b in bit 4d+b, one cycle ahead of result_valid

    output reg  [3:0]   hist_valid,         // bank p
    output reg  [31:0]  hist_address,       // bank p in bits 8p+7:8p
    output reg          log_valid,
    output reg  [63:0]  log_entry,
    output reg          rebuild_valid,
    output reg  [18:0]  rebuild_row,
    output reg          probe_group_valid,  // a probe read group's mismatches, beside result_valid
    output reg  [39:0]  probe_group_mismatch
);

    localparam KIND_CORRECTED = 3'd0;
    localparam KIND_FILLED = 3'd1;
    localparam KIND_UNCORRECTABLE = 3'd2;
    localparam KIND_PROBE = 3'd3;
    localparam KIND_MISSING = 3'd4;

    // Lowest set lane, 15 when none
    function [3:0] lowest_device;
        input [9:0] lanes;
        integer     k;
        begin
            lowest_device = 4'd15;
            for (k = 9; k >= 0; k = k - 1) begin
                if (lanes[k]) begin
                    lowest_device = k[3:0];
                end
            end
        end
    endfunction

    // PROBE MISMATCH ALIGNMENT
    reg [39:0] probe_aligned;

    always @(posedge clk) begin
        probe_aligned <= probe_mismatch;
    end

    // READ CLASS
    wire data_read = ~result_own | (result_op == 2'd0);
    wire probe_read = result_own & (result_op == 2'd3);
    wire patrol_or_front = ~result_own | ((result_op == 2'd0) & ~result_id[9]);
    wire [3:0] missing_device = lowest_device(result_missing);
    wire       missing_any = |result_missing;

    // EVENT PER BEAT
    reg [3:0]  beat_event;
    reg [31:0] beat_word;
    reg [9:0]  beat_lanes;
    reg [2:0]  beat_kind;
    reg [3:0]  beat_device;
    reg        beat_hit;
    integer    b;
    integer    d;

    always @* begin
        for (b = 0; b < 4; b = b + 1) begin
            for (d = 0; d < 10; d = d + 1) begin
                beat_lanes[d] = probe_aligned[4 * d + b];
            end

            if (probe_read) begin
                beat_hit = |beat_lanes;
                beat_kind = KIND_PROBE;
                beat_device = lowest_device(beat_lanes);
            end else if (decoded_uncorrectable[b]) begin
                beat_hit = data_read;
                beat_kind = KIND_UNCORRECTABLE;
                beat_device = 4'd15;
            end else if (decoded_error[b]) begin
                beat_hit = data_read;
                beat_kind = KIND_CORRECTED;
                beat_device = decoded_device[4 * b +: 4];
            end else if (decoded_filled[b]) begin
                beat_hit = data_read;
                beat_kind = KIND_FILLED;
                beat_device = decoded_device[4 * b +: 4];
            end else begin
                beat_hit = data_read & missing_any;
                beat_kind = KIND_MISSING;
                beat_device = missing_device;
            end

            beat_event[b] = result_valid & ~freeze & beat_hit;
            beat_word[8 * b +: 8] = {beat_kind, result_half, beat_device};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_valid <= 4'd0;
        end else begin
            hist_valid <= beat_event;
        end
    end

    always @(posedge clk) begin
        hist_address <= beat_word;
    end

    // LOG ENTRY
    // Lowest beat that was corrected or uncorrectable
    wire [3:0] log_beats = decoded_error | decoded_uncorrectable;
    wire [1:0] log_beat = log_beats[0] ? 2'd0 : (log_beats[1] ? 2'd1 : (log_beats[2] ? 2'd2 : 2'd3));
    wire       log_uncorrectable = decoded_uncorrectable[log_beat];
    wire [15:0] log_syndrome = decoded_syndrome[16 * log_beat +: 16];
    wire [3:0]  log_device = decoded_device[4 * log_beat +: 4] | {4{log_uncorrectable}};

    // Core cycles since reset; the entry keeps bits 21:8
    reg [21:0] cycle_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 22'd0;
        end else begin
            cycle_count <= cycle_count + 22'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log_valid <= 1'b0;
        end else begin
            log_valid <= result_valid & data_read & (|log_beats);
        end
    end

    always @(posedge clk) begin
        log_entry <= {result_address, log_syndrome, log_device, log_beat, 1'b0, log_uncorrectable, cycle_count[21:8]};
    end

    // REBUILD PUSH
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rebuild_valid <= 1'b0;
        end else begin
            rebuild_valid <= result_valid & patrol_or_front & (|decoded_error);
        end
    end

    always @(posedge clk) begin
        rebuild_row <= result_address[25:7];
    end

    // PROBE GROUP
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_group_valid <= 1'b0;
        end else begin
            probe_group_valid <= result_valid & probe_read;
        end
    end

    always @(posedge clk) begin
        probe_group_mismatch <= probe_aligned;
    end

endmodule
