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

    localparam [1:0] OP_SCRUB_READ  = 2'd0;
    localparam [1:0] OP_REWRITE     = 2'd1;
    localparam [1:0] OP_PROBE_WRITE = 2'd2;
    localparam [1:0] OP_PROBE_READ  = 2'd3;

    localparam [2:0] STATE_IDLE        = 3'd0;
    localparam [2:0] STATE_OFFER       = 3'd1;  // command offered, waiting for the take
    localparam [2:0] STATE_SCRUB_WAIT  = 3'd2;  // both scrub read groups to come back
    localparam [2:0] STATE_INSERT_WAIT = 3'd3;  // insertion to pass the write mux
    localparam [2:0] STATE_PROBE_DRAIN = 3'd4;  // probe read groups to come back

    reg [2:0]  state;
    reg        command_valid;
    reg [39:0] command;
    reg [8:0]  sequence_number;

    wire [1:0]  command_op = command[39:38];
    wire        command_flag = command[35];
    wire [25:0] command_address = command[25:0];
    wire        command_taken = command_valid & sch_scrub_ready;

    assign sch_scrub_valid = command_valid;
    assign sch_scrub_cmd = command;

    // INSERTION, in the cycle the scheduler takes the command
    wire writes_data = (command_op == OP_PROBE_WRITE) | ((command_op == OP_REWRITE) & ~command_flag);

    assign insert_valid = command_taken & writes_data;
    assign insert_probe = command_op[1];
    assign insert_address = command_address;

    // PROBE REGION
    wire       region_empty = probe_first > probe_last;
    wire [6:0] last_column = probe_columns - 7'd1;

    function in_region;
        input [18:0] bank_row;
        begin
            in_region = (bank_row[18:16] == probe_bank) & (bank_row[15:0] >= probe_first) & (bank_row[15:0] <= probe_last);
        end
    endfunction

    // PROBE PASS
    reg        probe_running;
    reg        probe_done;
    reg        probe_clear_reg;
    reg        pass_done_reg;
    reg        probe_empty;                 // the pass started on an empty region
    reg        probe_reading;               // writes of the pass are all taken
    reg        probe_finished;              // reads of the pass are all taken
    reg [15:0] probe_row;
    reg [6:0]  probe_column;
    reg [9:0]  probe_outstanding;           // probe read groups not yet back
    reg        probe_read_counted;

    wire        probe_begin = probe_start & ~probe_running;
    wire [25:0] probe_address = {probe_bank, probe_row, probe_column};
    wire        probe_last_column = probe_column == last_column;
    wire        probe_last_burst = probe_last_column & (probe_row == probe_last);
    wire        probe_group_back = result_valid & result_own & (result_op == OP_PROBE_READ);
    wire        probe_read_taken = command_taken & (command_op == OP_PROBE_READ);
    wire        probe_work = probe_running & ~probe_finished;

    // REBUILD AND PATROL
    reg        rebuild_active;
    reg [18:0] rebuild_bank_row;
    reg [6:0]  rebuild_column;
    reg [25:0] patrol_address;
    reg [23:0] patrol_timer;
    reg        scrub_patrol;                // the scrub in flight is a patrol scrub
    reg        scrub_in_flight;
    reg        scrub_group_seen;
    reg        scrub_cancel;

    wire [23:0] patrol_wait = (patrol_interval == 24'd0) ? 24'd1 : patrol_interval;
    wire        patrol_due = patrol_enable & (patrol_timer >= patrol_wait);
    wire        patrol_skip = in_region(patrol_address[25:7]);
    wire [18:0] region_end = {probe_bank, probe_last} + 19'd1;
    wire        rebuild_pick = ~probe_running & ~rebuild_active & rebuild_valid;

    assign rebuild_take = (state == STATE_IDLE) & rebuild_pick;

    // SCRUB RESULTS
    wire scrub_group_back = result_valid & result_own & (result_op == OP_SCRUB_READ) & (result_id == command[37:26]);
    wire group_lost = (|decoded_uncorrectable) & (|result_missing);

    // SEQUENCER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            command_valid <= 1'b0;
            command <= 40'b0;
            sequence_number <= 9'd0;
            probe_running <= 1'b0;
            probe_done <= 1'b0;
            probe_clear_reg <= 1'b0;
            pass_done_reg <= 1'b0;
            probe_empty <= 1'b0;
            probe_reading <= 1'b0;
            probe_finished <= 1'b0;
            probe_row <= 16'd0;
            probe_column <= 7'd0;
            rebuild_active <= 1'b0;
            rebuild_bank_row <= 19'd0;
            rebuild_column <= 7'd0;
            patrol_address <= 26'd0;
            scrub_patrol <= 1'b0;
            scrub_in_flight <= 1'b0;
            scrub_group_seen <= 1'b0;
            scrub_cancel <= 1'b0;
        end else begin
            probe_clear_reg <= probe_begin;
            pass_done_reg <= 1'b0;

            // Pass start
            if (probe_begin) begin
                probe_running <= 1'b1;
                probe_done <= 1'b0;
                probe_reading <= 1'b0;
                probe_finished <= region_empty;
                probe_empty <= region_empty;
                probe_row <= probe_first;
                probe_column <= 7'd0;
            end

            if (command_taken) begin
                sequence_number <= sequence_number + 9'd1;
            end

            case (state)
                STATE_IDLE: begin
                    if (probe_work) begin
                        command_valid <= 1'b1;
                        command <= {probe_reading ? OP_PROBE_READ : OP_PROBE_WRITE, probe_reading ? OP_PROBE_READ : OP_PROBE_WRITE, 1'b0, sequence_number, probe_address};
                        state <= STATE_OFFER;
                    end else if (probe_running) begin
                        state <= STATE_PROBE_DRAIN;
                    end else if (rebuild_active) begin
                        command_valid <= 1'b1;
                        command <= {OP_SCRUB_READ, OP_SCRUB_READ, 1'b1, sequence_number, rebuild_bank_row, rebuild_column};
                        scrub_patrol <= 1'b0;
                        scrub_in_flight <= 1'b1;
                        state <= STATE_OFFER;
                    end else if (rebuild_pick) begin
                        rebuild_active <= ~in_region(rebuild_row);
                        rebuild_bank_row <= rebuild_row;
                        rebuild_column <= 7'd0;
                    end else if (patrol_due & patrol_skip) begin
                        patrol_address <= {region_end, 7'd0};
                    end else if (patrol_due) begin
                        command_valid <= 1'b1;
                        command <= {OP_SCRUB_READ, OP_SCRUB_READ, 1'b0, sequence_number, patrol_address};
                        scrub_patrol <= 1'b1;
                        scrub_in_flight <= 1'b1;
                        state <= STATE_OFFER;
                    end
                end

                STATE_OFFER: begin
                    if (command_taken) begin
                        command_valid <= 1'b0;
                        case (command_op)
                            OP_SCRUB_READ: begin
                                scrub_group_seen <= 1'b0;
                                scrub_cancel <= 1'b0;
                                state <= STATE_SCRUB_WAIT;
                            end
                            OP_REWRITE: begin
                                state <= STATE_INSERT_WAIT;
                            end
                            OP_PROBE_WRITE: begin
                                probe_column <= probe_last_column ? 7'd0 : probe_column + 7'd1;
                                probe_row <= probe_last_burst ? probe_first : probe_row + {15'd0, probe_last_column};
                                probe_reading <= probe_last_burst;
                                state <= STATE_INSERT_WAIT;
                            end
                            default: begin
                                probe_column <= probe_last_column ? 7'd0 : probe_column + 7'd1;
                                probe_row <= probe_row + {15'd0, probe_last_column};
                                probe_finished <= probe_last_burst;
                                if (!probe_last_burst) begin
                                    command_valid <= 1'b1;
                                    command <= {OP_PROBE_READ, OP_PROBE_READ, 1'b0, sequence_number + 9'd1, probe_bank, probe_row + {15'd0, probe_last_column}, probe_last_column ? 7'd0 : probe_column + 7'd1};
                                end else begin
                                    state <= STATE_PROBE_DRAIN;
                                end
                            end
                        endcase
                    end
                end

                STATE_SCRUB_WAIT: begin
                    if (scrub_group_back) begin
                        scrub_group_seen <= 1'b1;
                        scrub_cancel <= scrub_cancel | group_lost;
                        if (scrub_group_seen) begin
                            command_valid <= 1'b1;
                            command <= {OP_REWRITE, OP_REWRITE, scrub_cancel | group_lost, sequence_number, command_address};
                            state <= STATE_OFFER;
                        end
                    end
                end

                STATE_INSERT_WAIT: begin
                    if (!insert_busy) begin
                        state <= STATE_IDLE;
                        if (scrub_in_flight) begin
                            scrub_in_flight <= 1'b0;
                            if (scrub_patrol) begin
                                patrol_address <= patrol_address + 26'd1;
                            end else begin
                                rebuild_column <= rebuild_column + 7'd1;
                                rebuild_active <= rebuild_column != 7'd127;
                            end
                        end
                    end
                end

                default: begin
                    if ((probe_outstanding == 10'd0) & ~probe_read_counted) begin
                        probe_running <= 1'b0;
                        probe_done <= 1'b1;
                        pass_done_reg <= ~probe_empty;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // PROBE READ GROUPS OUTSTANDING
    // The count takes a probe read one cycle after its take, to keep the
    // scheduler's ready off the adder. The drain waits for that cycle too.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_read_counted <= 1'b0;
            probe_outstanding <= 10'd0;
        end else begin
            probe_read_counted <= probe_read_taken;
            probe_outstanding <= probe_outstanding + (probe_read_counted ? 10'd2 : 10'd0) - {9'd0, probe_group_back};
        end
    end

    // PATROL TIMER, saturating, restarted when a patrol scrub ends
    wire patrol_scrub_end = (state == STATE_INSERT_WAIT) & ~insert_busy & scrub_in_flight & scrub_patrol;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            patrol_timer <= 24'd0;
        end else if (patrol_scrub_end) begin
            patrol_timer <= 24'd0;
        end else if (patrol_timer != 24'hFFFFFF) begin
            patrol_timer <= patrol_timer + 24'd1;
        end
    end

    assign probe_clear = probe_clear_reg;
    assign pass_done = pass_done_reg;
    assign status = {scrub_in_flight, rebuild_active, probe_done, probe_running};

endmodule
