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

endmodule
