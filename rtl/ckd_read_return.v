// Tag queue, record pipeline, status and the front-end read return.
module ckd_read_return (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // SCHEDULER ISSUE
    input  wire         issue_valid,
    input  wire [15:0]  issue_tag,
    input  wire [25:0]  issue_address,
    output wire         outstanding_empty,  // no issued read waits for its data

    // POP AND GROUP STAGE
    input  wire         pop,
    input  wire         pop_half,
    input  wire         group_valid,
    input  wire         group_half,
    input  wire [9:0]   group_missing,
    input  wire [9:0]   group_erased,
    output wire         group_probe,        // group stage holds a probe read group with a record
    output wire [25:0]  group_address,

    // DECODER OUTPUT STAGE
    input  wire         decoded_valid,
    input  wire [319:0] decoded_symbols,    // beat b, device d in bits 80b+8d+7:80b+8d
    input  wire [3:0]   decoded_error,
    input  wire [3:0]   decoded_filled,
    input  wire [3:0]   decoded_uncorrectable,

    // RESULT, beside the decoder output
    output wire         result_valid,       // a group with a record left the decoder
    output wire         result_own,         // one of the block's own reads
    output wire [1:0]   result_op,          // for own reads
    output wire [11:0]  result_id,
    output wire [25:0]  result_address,
    output wire         result_half,
    output wire [9:0]   result_missing,
    output wire [9:0]   result_erased,

    // FRONT END
    output wire         fe_rd_valid,
    input  wire         fe_rd_ready,
    output wire [255:0] fe_rd_data,
    output wire [15:0]  fe_rd_tag,
    output wire [7:0]   fe_rd_status,

    // ERROR PULSES
    output wire         read_drop,
    output wire         tag_overflow,
    output wire         no_record
);

endmodule
