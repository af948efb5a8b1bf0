// Register file in the core domain.
module ckd_apb_regs (
    input  wire         clk,
    input  wire         rst_n,

    // ACCESS FROM THE BRIDGE
    input  wire         req_valid,
    input  wire         req_write,
    input  wire [11:0]  req_address,
    input  wire [31:0]  req_wdata,
    output reg          rsp_valid,
    output reg  [31:0]  rsp_rdata,
    output reg          rsp_error,

    // CONFIGURATION
    output wire         freeze,
    output wire         patrol_enable,
    output wire         probe_start,
    output wire         hist_clear,
    output wire         log_clear,
    output wire [19:0]  lane_offset,
    output wire         override_enable,
    output wire [9:0]   override_mask,
    output wire [2:0]   probe_bank,
    output wire [15:0]  probe_first,
    output wire [15:0]  probe_last,
    output wire [6:0]   probe_columns,
    output wire [23:0]  patrol_interval,
    output wire         rejoin_write,
    output wire [9:0]   rejoin_wdata,

    // STATUS
    input  wire         read_drop,
    input  wire         tag_overflow,
    input  wire         no_record,
    input  wire         lane_overflow,
    input  wire [9:0]   mask_in_use,
    input  wire [19:0]  device_state,
    input  wire [9:0]   rejoin_pending,
    input  wire [79:0]  stuck_bits,
    input  wire [3:0]   scrub_status,
    input  wire         hist_clearing,
    input  wire [9:0]   log_count,
    input  wire [31:0]  log_lost,
    input  wire [9:0]   rebuild_count,
    input  wire [31:0]  rebuild_lost,
    input  wire [127:0] hist_lost,             // bank p in bits 32p+31:32p

    // HISTOGRAM ACCESS
    output wire [3:0]   hist_access_valid,
    output wire         hist_access_write,
    output wire [7:0]   hist_access_address,
    output wire [31:0]  hist_access_wdata,
    input  wire [3:0]   hist_access_done,
    input  wire [127:0] hist_access_rdata,

    // ERROR LOG ACCESS
    output wire         log_read_valid,
    output wire [8:0]   log_read_index,
    input  wire         log_read_done,
    input  wire         log_read_error,
    input  wire [63:0]  log_read_data
);

    // REGISTER MAP, word offsets
    localparam [9:0] ID_WORD              = 10'h000;
    localparam [9:0] CTRL_WORD            = 10'h001;
    localparam [9:0] COMMAND_WORD         = 10'h002;
    localparam [9:0] ERROR_WORD           = 10'h003;
    localparam [9:0] LANE_OFFSET_WORD     = 10'h004;
    localparam [9:0] ERASE_OVERRIDE_WORD  = 10'h005;
    localparam [9:0] ERASE_MASK_WORD      = 10'h006;
    localparam [9:0] DEVICE_STATE_WORD    = 10'h007;
    localparam [9:0] LANE_REJOIN_WORD     = 10'h008;
    localparam [9:0] STUCK_LOW_WORD       = 10'h009;
    localparam [9:0] STUCK_MID_WORD       = 10'h00A;
    localparam [9:0] STUCK_HIGH_WORD      = 10'h00B;
    localparam [9:0] PROBE_FIRST_WORD     = 10'h00C;
    localparam [9:0] PROBE_LAST_WORD      = 10'h00D;
    localparam [9:0] PROBE_COLUMNS_WORD   = 10'h00E;
    localparam [9:0] PATROL_INTERVAL_WORD = 10'h00F;
    localparam [9:0] SCRUB_STATUS_WORD    = 10'h010;
    localparam [9:0] LOG_COUNT_WORD       = 10'h011;
    localparam [9:0] LOG_LOST_WORD        = 10'h012;
    localparam [9:0] LOG_INDEX_WORD       = 10'h013;
    localparam [9:0] LOG_DATA_LOW_WORD    = 10'h014;
    localparam [9:0] LOG_DATA_HIGH_WORD   = 10'h015;
    localparam [9:0] REBUILD_COUNT_WORD   = 10'h016;
    localparam [9:0] REBUILD_LOST_WORD    = 10'h017;
    localparam [9:0] HIST_INDEX_WORD      = 10'h018;
    localparam [9:0] HIST_DATA_WORD       = 10'h019;
    localparam [9:0] HIST_LOST0_WORD      = 10'h01C;
    localparam [9:0] HIST_LOST1_WORD      = 10'h01D;
    localparam [9:0] HIST_LOST2_WORD      = 10'h01E;
    localparam [9:0] HIST_LOST3_WORD      = 10'h01F;

    localparam [31:0] ID_VALUE = 32'h434B4401;

    wire [9:0] word = req_address[11:2];

    // STORAGE
    reg [1:0]  ctrl;
    reg [3:0]  error;
    reg [19:0] lane_offset_reg;
    reg [9:0]  override_mask_reg;
    reg        override_enable_reg;
    reg [2:0]  probe_bank_reg;
    reg [15:0] probe_first_reg;
    reg [15:0] probe_last_reg;
    reg [6:0]  probe_columns_reg;
    reg [23:0] patrol_interval_reg;
    reg [8:0]  log_index;
    reg [9:0]  hist_index;
    reg [2:0]  command_pulse;               // probe pass, histogram clear, log clear
    reg        rejoin_write_reg;
    reg [9:0]  rejoin_wdata_reg;

    // ACCESS DECODE
    wire write = req_valid & req_write;
    wire hist_start = req_valid & (word == HIST_DATA_WORD);
    wire log_start = req_valid & ~req_write & ((word == LOG_DATA_LOW_WORD) | (word == LOG_DATA_HIGH_WORD));

    reg [3:0] override_count;
    integer   k;

    always @* begin
        override_count = 4'd0;
        for (k = 0; k < 10; k = k + 1) begin
            override_count = override_count + {3'd0, req_wdata[k]};
        end
    end

    wire override_refused = req_wdata[16] & (override_count > 4'd2);

    // READ MUX
    reg [31:0] read_data;
    reg        mapped;

    always @* begin
        read_data = 32'b0;
        mapped = 1'b1;
        case (word)
            ID_WORD:              read_data = ID_VALUE;
            CTRL_WORD:            read_data = {30'b0, ctrl};
            COMMAND_WORD:         read_data = 32'b0;
            ERROR_WORD:           read_data = {28'b0, error};
            LANE_OFFSET_WORD:     read_data = {12'b0, lane_offset_reg};
            ERASE_OVERRIDE_WORD:  read_data = {15'b0, override_enable_reg, 6'b0, override_mask_reg};
            ERASE_MASK_WORD:      read_data = {15'b0, override_enable_reg, 6'b0, mask_in_use};
            DEVICE_STATE_WORD:    read_data = {12'b0, device_state};
            LANE_REJOIN_WORD:     read_data = {22'b0, rejoin_pending};
            STUCK_LOW_WORD:       read_data = stuck_bits[31:0];
            STUCK_MID_WORD:       read_data = stuck_bits[63:32];
            STUCK_HIGH_WORD:      read_data = {16'b0, stuck_bits[79:64]};
            PROBE_FIRST_WORD:     read_data = {13'b0, probe_bank_reg, probe_first_reg};
            PROBE_LAST_WORD:      read_data = {16'b0, probe_last_reg};
            PROBE_COLUMNS_WORD:   read_data = {25'b0, probe_columns_reg};
            PATROL_INTERVAL_WORD: read_data = {8'b0, patrol_interval_reg};
            SCRUB_STATUS_WORD:    read_data = {27'b0, hist_clearing, scrub_status};
            LOG_COUNT_WORD:       read_data = {22'b0, log_count};
            LOG_LOST_WORD:        read_data = log_lost;
            LOG_INDEX_WORD:       read_data = {23'b0, log_index};
            LOG_DATA_LOW_WORD:    read_data = 32'b0;
            LOG_DATA_HIGH_WORD:   read_data = 32'b0;
            REBUILD_COUNT_WORD:   read_data = {22'b0, rebuild_count};
            REBUILD_LOST_WORD:    read_data = rebuild_lost;
            HIST_INDEX_WORD:      read_data = {22'b0, hist_index};
            HIST_DATA_WORD:       read_data = 32'b0;
            HIST_LOST0_WORD:      read_data = hist_lost[31:0];
            HIST_LOST1_WORD:      read_data = hist_lost[63:32];
            HIST_LOST2_WORD:      read_data = hist_lost[95:64];
            HIST_LOST3_WORD:      read_data = hist_lost[127:96];
            default:              mapped = 1'b0;
        endcase
    end

    // CONFIGURATION WRITES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl <= 2'b0;
            lane_offset_reg <= 20'b0;
            override_mask_reg <= 10'b0;
            override_enable_reg <= 1'b0;
            probe_bank_reg <= 3'b0;
            probe_first_reg <= 16'd1;
            probe_last_reg <= 16'b0;
            probe_columns_reg <= 7'b0;
            patrol_interval_reg <= 24'd4096;
            log_index <= 9'b0;
            hist_index <= 10'b0;
        end else if (write) begin
            case (word)
                CTRL_WORD: begin
                    ctrl <= req_wdata[1:0];
                end
                LANE_OFFSET_WORD: begin
                    lane_offset_reg <= req_wdata[19:0];
                end
                ERASE_OVERRIDE_WORD: begin
                    if (!override_refused) begin
                        override_mask_reg <= req_wdata[9:0];
                        override_enable_reg <= req_wdata[16];
                    end
                end
                PROBE_FIRST_WORD: begin
                    probe_first_reg <= req_wdata[15:0];
                    probe_bank_reg <= req_wdata[18:16];
                end
                PROBE_LAST_WORD: begin
                    probe_last_reg <= req_wdata[15:0];
                end
                PROBE_COLUMNS_WORD: begin
                    probe_columns_reg <= req_wdata[6:0];
                end
                PATROL_INTERVAL_WORD: begin
                    patrol_interval_reg <= req_wdata[23:0];
                end
                LOG_INDEX_WORD: begin
                    log_index <= req_wdata[8:0];
                end
                HIST_INDEX_WORD: begin
                    hist_index <= req_wdata[9:0];
                end
                default: begin
                end
            endcase
        end
    end

    // PULSES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_pulse <= 3'b0;
            rejoin_write_reg <= 1'b0;
            rejoin_wdata_reg <= 10'b0;
        end else begin
            command_pulse <= (write & (word == COMMAND_WORD)) ? req_wdata[2:0] : 3'b0;
            rejoin_write_reg <= write & (word == LANE_REJOIN_WORD);
            if (write & (word == LANE_REJOIN_WORD)) begin
                rejoin_wdata_reg <= req_wdata[9:0];
            end
        end
    end

    // STICKY ERRORS, a new event wins over a clear in the same cycle
    wire [3:0] error_set = {lane_overflow, no_record, tag_overflow, read_drop};
    wire [3:0] error_clear = (write & (word == ERROR_WORD)) ? req_wdata[3:0] : 4'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= 4'b0;
        end else begin
            error <= (error & ~error_clear) | error_set;
        end
    end

    // HISTOGRAM AND LOG ACCESSES
    // The bridge holds req_* for the whole access, so the bank and the word
    // are decoded from them and from the index registers while the unit works.
    reg hist_busy;
    reg log_busy;

    wire [3:0] hist_bank_select = 4'b0001 << hist_index[9:8];
    wire       hist_done = |(hist_access_done & hist_bank_select);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_busy <= 1'b0;
        end else if (hist_start) begin
            hist_busy <= 1'b1;
        end else if (hist_done) begin
            hist_busy <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log_busy <= 1'b0;
        end else if (log_start) begin
            log_busy <= 1'b1;
        end else if (log_read_done) begin
            log_busy <= 1'b0;
        end
    end

    assign hist_access_valid = hist_busy ? hist_bank_select : 4'b0;
    assign hist_access_write = req_write;
    assign hist_access_address = hist_index[7:0];
    assign hist_access_wdata = req_wdata;
    assign log_read_valid = log_busy;
    assign log_read_index = log_index;

    // HISTOGRAM READ DATA
    reg [31:0] hist_rdata;

    always @* begin
        case (hist_index[9:8])
            2'd0:    hist_rdata = hist_access_rdata[31:0];
            2'd1:    hist_rdata = hist_access_rdata[63:32];
            2'd2:    hist_rdata = hist_access_rdata[95:64];
            default: hist_rdata = hist_access_rdata[127:96];
        endcase
    end

    // RESPONSE
    wire immediate = req_valid & ~hist_start & ~log_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_rdata <= 32'b0;
            rsp_error <= 1'b0;
        end else begin
            rsp_valid <= 1'b0;
            if (immediate) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= req_write ? 32'b0 : read_data;
                rsp_error <= ~mapped | (req_write & (word == ERASE_OVERRIDE_WORD) & override_refused);
            end else if (hist_busy & hist_done) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= req_write ? 32'b0 : hist_rdata;
                rsp_error <= 1'b0;
            end else if (log_busy & log_read_done) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= (word == LOG_DATA_HIGH_WORD) ? log_read_data[63:32] : log_read_data[31:0];
                rsp_error <= log_read_error;
            end
        end
    end

    assign freeze = ctrl[0];
    assign patrol_enable = ctrl[1];
    assign probe_start = command_pulse[0];
    assign hist_clear = command_pulse[1];
    assign log_clear = command_pulse[2];
    assign lane_offset = lane_offset_reg;
    assign override_enable = override_enable_reg;
    assign override_mask = override_mask_reg;
    assign probe_bank = probe_bank_reg;
    assign probe_first = probe_first_reg;
    assign probe_last = probe_last_reg;
    assign probe_columns = probe_columns_reg;
    assign patrol_interval = patrol_interval_reg;
    assign rejoin_write = rejoin_write_reg;
    assign rejoin_wdata = rejoin_wdata_reg;

endmodule
