// Patrol, row rebuild and probe passes, issued as scrub commands.
module ckd_scrub_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    // SCHEDULER
    output wire        sch_scrub_valid,
    input  wire        sch_scrub_ready,
    output wire [39:0] sch_scrub_cmd,

    // CONFIGURATION
    input  wire        patrol_enable,
    input  wire [23:0] patrol_interval,
    input  wire [2:0]  probe_bank,
    input  wire [15:0] probe_first,
    input  wire [15:0] probe_last,
    input  wire [6:0]  probe_columns,
    input  wire        probe_start,

    // REBUILD QUEUE
    input  wire        rebuild_valid,
    input  wire [18:0] rebuild_row,
    output wire        rebuild_take,

    // RESULTS beside the decoder output
    input  wire        result_valid,
    input  wire        result_own,
    input  wire [1:0]  result_op,
    input  wire [11:0] result_id,
    input  wire [9:0]  result_missing,
    input  wire [3:0]  decoded_uncorrectable,

    // WRITE PATH
    output wire        insert_valid,
    output wire        insert_probe,
    output wire [25:0] insert_address,
    input  wire        insert_busy,

    // PROBE PASS AND STATUS
    output wire        probe_clear,         // pulse at the start of a pass
    output wire        pass_done,           // pulse when the last probe read has left the decoder
    output wire [3:0]  status               // running, done, rebuild running, scrub in flight
);

endmodule
