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

    localparam RECORD_WIDTH = 42;           // {tag, address}
    localparam RETURN_WIDTH = 277;          // {status[4:0], tag, data}

    // ISSUE REGISTER
    // The scheduler port is registered first, because its input budget leaves too little
    // of the cycle for the queue count and the clock gate enables.
    reg         report_valid;
    reg  [15:0] report_tag;
    reg  [25:0] report_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_valid <= 1'b0;
        end else begin
            report_valid <= issue_valid;
        end
    end

    always @(posedge clk) begin
        report_tag <= issue_tag;
        report_address <= issue_address;
    end

    // TAG QUEUE
    reg  [3:0]  queue_head;
    reg  [3:0]  queue_tail;
    reg  [4:0]  queue_count;
    reg         tag_overflow_pulse;
    reg         no_record_pulse;

    wire        queue_full = queue_count[4];
    wire        queue_holds = |queue_count;
    wire        enqueue = report_valid & ~queue_full;
    wire        dequeue = pop & pop_half & queue_holds;

    wire [16*RECORD_WIDTH-1:0] queue_words;

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_queue
            wire                    slot_clk;
            reg  [RECORD_WIDTH-1:0] record;

            ckd_clock_gate u_gate (
                .clk         (clk),
                .enable      (enqueue & (queue_tail == slot)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                record <= {report_tag, report_address};
            end

            assign queue_words[RECORD_WIDTH*slot+RECORD_WIDTH-1:RECORD_WIDTH*slot] = record;
        end
    endgenerate

    wire [RECORD_WIDTH-1:0] head_record = queue_words[RECORD_WIDTH*queue_head +: RECORD_WIDTH];

    // Own probe read, tag {4'hF, op 3, id[9:0]}
    wire                    head_probe = (head_record[41:36] == 6'h3f);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 4'd0;
            queue_tail <= 4'd0;
            queue_count <= 5'd0;
        end else begin
            if (enqueue) begin
                queue_tail <= queue_tail + 4'd1;
            end
            if (dequeue) begin
                queue_head <= queue_head + 4'd1;
            end
            if (enqueue & ~dequeue) begin
                queue_count <= queue_count + 5'd1;
            end else if (dequeue & ~enqueue) begin
                queue_count <= queue_count - 5'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_overflow_pulse <= 1'b0;
            no_record_pulse <= 1'b0;
        end else begin
            tag_overflow_pulse <= report_valid & queue_full;
            no_record_pulse <= pop & ~queue_holds;
        end
    end

    assign outstanding_empty = ~queue_holds & ~report_valid;
    assign tag_overflow = tag_overflow_pulse;
    assign no_record = no_record_pulse;

    // GROUP STAGE RECORD
    wire                    group_clk;
    reg                     group_record_valid;
    reg                     group_probe_flag;
    reg  [RECORD_WIDTH-1:0] group_record;

    ckd_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_record_valid <= 1'b0;
            group_probe_flag <= 1'b0;
        end else begin
            group_record_valid <= pop & queue_holds;
            group_probe_flag <= pop & queue_holds & head_probe;
        end
    end

    always @(posedge group_clk) begin
        group_record <= head_record;
    end

    assign group_probe = group_probe_flag;
    assign group_address = group_record[25:0];

    // RECORD BESIDE DECODER STAGE 1
    wire        stage1_clk;
    reg         stage1_record_valid;
    reg  [15:0] stage1_tag;
    reg  [25:0] stage1_address;
    reg         stage1_half;
    reg  [9:0]  stage1_missing;
    reg  [9:0]  stage1_erased;

    ckd_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (group_record_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_record_valid <= 1'b0;
        end else begin
            stage1_record_valid <= group_record_valid & group_valid;
        end
    end

    always @(posedge stage1_clk) begin
        stage1_tag <= group_record[41:26];
        stage1_address <= group_record[25:0];
        stage1_half <= group_half;
        stage1_missing <= group_missing;
        stage1_erased <= group_erased;
    end

    // RECORD BESIDE DECODER STAGE 2
    wire        stage2_clk;
    reg         stage2_record_valid;
    reg  [15:0] stage2_tag;
    reg  [25:0] stage2_address;
    reg         stage2_half;
    reg  [9:0]  stage2_missing;
    reg  [9:0]  stage2_erased;

    ckd_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_record_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_record_valid <= 1'b0;
        end else begin
            stage2_record_valid <= stage1_record_valid;
        end
    end

    always @(posedge stage2_clk) begin
        stage2_tag <= stage1_tag;
        stage2_address <= stage1_address;
        stage2_half <= stage1_half;
        stage2_missing <= stage1_missing;
        stage2_erased <= stage1_erased;
    end

    // RESULT
    assign result_valid = decoded_valid & stage2_record_valid;
    assign result_own = (stage2_tag[15:12] == 4'hf);
    assign result_op = stage2_tag[11:10];
    assign result_id = stage2_tag[11:0];
    assign result_address = stage2_address;
    assign result_half = stage2_half;
    assign result_missing = stage2_missing;
    assign result_erased = stage2_erased;

    // FRONT-END GROUP
    wire [255:0] result_data;

    genvar beat;
    genvar device;
    generate
        for (beat = 0; beat < 4; beat = beat + 1) begin : g_beat
            for (device = 0; device < 8; device = device + 1) begin : g_device
                assign result_data[64*beat+8*device+7:64*beat+8*device] = decoded_symbols[80*beat+8*device+7:80*beat+8*device];
            end
        end
    endgenerate

    wire [4:0] result_status;

    assign result_status[0] = |decoded_error;
    assign result_status[1] = |decoded_uncorrectable;
    assign result_status[2] = |stage2_erased;
    assign result_status[3] = |stage2_missing;
    assign result_status[4] = stage2_half;

    wire                    result_front = result_valid & ~result_own;
    wire [RETURN_WIDTH-1:0] result_word = {result_status, stage2_tag, result_data};

    // RETURN BUFFER CONTROL
    reg  [1:0] buffer_head;
    reg  [1:0] buffer_tail;
    reg  [2:0] buffer_count;
    reg        output_valid;
    reg        read_drop_pulse;

    wire       output_free = ~output_valid | fe_rd_ready;
    wire       buffer_holds = |buffer_count;
    wire       buffer_full = buffer_count[2];
    wire       buffer_take = output_free & buffer_holds;
    wire       buffer_put = result_front & (buffer_holds | ~output_free) & (~buffer_full | buffer_take);
    wire       drop = result_front & ~output_free & buffer_full;
    wire       output_load = output_free & (buffer_holds | result_front);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_head <= 2'd0;
            buffer_tail <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            if (buffer_put) begin
                buffer_tail <= buffer_tail + 2'd1;
            end
            if (buffer_take) begin
                buffer_head <= buffer_head + 2'd1;
            end
            if (buffer_put & ~buffer_take) begin
                buffer_count <= buffer_count + 3'd1;
            end else if (buffer_take & ~buffer_put) begin
                buffer_count <= buffer_count - 3'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_drop_pulse <= 1'b0;
        end else begin
            read_drop_pulse <= drop;
        end
    end

    assign read_drop = read_drop_pulse;

    // RETURN BUFFER ENTRIES
    wire [4*RETURN_WIDTH-1:0] buffer_words;

    genvar place;
    generate
        for (place = 0; place < 4; place = place + 1) begin : g_buffer
            wire                    place_clk;
            reg  [RETURN_WIDTH-1:0] word;

            ckd_clock_gate u_gate (
                .clk         (clk),
                .enable      (buffer_put & (buffer_tail == place)),
                .test_enable (scan_en),
                .gated_clk   (place_clk)
            );

            always @(posedge place_clk) begin
                word <= result_word;
            end

            assign buffer_words[RETURN_WIDTH*place+RETURN_WIDTH-1:RETURN_WIDTH*place] = word;
        end
    endgenerate

    wire [RETURN_WIDTH-1:0] buffer_head_word = buffer_words[RETURN_WIDTH*buffer_head +: RETURN_WIDTH];

    // FRONT-END OUTPUT REGISTER
    wire                    output_clk;
    reg  [RETURN_WIDTH-1:0] output_word;

    ckd_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
        end else if (output_free) begin
            output_valid <= buffer_holds | result_front;
        end
    end

    always @(posedge output_clk) begin
        output_word <= buffer_holds ? buffer_head_word : result_word;
    end

    assign fe_rd_valid = output_valid;
    assign fe_rd_data = output_word[255:0];
    assign fe_rd_tag = output_word[271:256];
    assign fe_rd_status = {3'b000, output_word[276:272]};

endmodule
