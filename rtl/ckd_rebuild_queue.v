// Rebuild queue of 512 rows in one 512x32 SRAM, with a last-row filter.
module ckd_rebuild_queue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        push_valid,
    input  wire [18:0] push_row,            // {bank, row}

    output wire        pop_valid,
    output wire [18:0] pop_row,
    input  wire        pop_take,

    output reg  [9:0]  count,
    output reg  [31:0] lost
);

    // LAST-ROW FILTER
    reg        last_valid;
    reg [18:0] last_row;
    reg        head_valid;
    reg [18:0] head_row;

    wire take = pop_take & head_valid;
    wire repeated = push_valid & last_valid & (push_row == last_row);
    wire full = count[9];
    wire accept = push_valid & ~repeated & ~full;
    wire overflow = push_valid & ~repeated & full;
    wire last_taken = take & (head_row == last_row);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
        end else if (accept) begin
            last_valid <= 1'b1;
        end else if (last_taken) begin
            last_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            last_row <= push_row;
        end
    end

    // COUNT AND LOSS
    // count includes rows in flight to the SRAM and the prefetched head
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 10'd0;
        end else if (accept && !take) begin
            count <= count + 10'd1;
        end else if (take && !accept) begin
            count <= count - 10'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost <= 32'd0;
        end else if (overflow && (lost != 32'hffffffff)) begin
            lost <= lost + 32'd1;
        end
    end

    // PUSH
    reg [9:0]  write_pointer;
    reg [9:0]  commit_pointer;
    reg        write_valid;
    reg [8:0]  write_address;
    reg [18:0] write_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 10'd0;
            commit_pointer <= 10'd0;
            write_valid <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {9'd0, accept};
            commit_pointer <= write_pointer;
            write_valid <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            write_address <= write_pointer[8:0];
            write_row <= push_row;
        end
    end

    // PREFETCH
    // commit_pointer trails the write by one edge, so a row is fetched no
    // earlier than the edge after port 0 latched it and never meets its write.
    reg [9:0] read_pointer;
    reg       fetch_pending;

    wire stored = (commit_pointer != read_pointer);
    wire head_free = (~head_valid | take) & ~fetch_pending;
    wire fetch = stored & head_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 10'd0;
            fetch_pending <= 1'b0;
        end else begin
            read_pointer <= read_pointer + {9'd0, fetch};
            fetch_pending <= fetch;
        end
    end

    // MEMORY
    wire [31:0] sram_data;

    ckd_sram_512x32 u_sram (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (write_address),
        .write_data    ({13'd0, write_row}),
        .read_enable   (fetch),
        .read_address  (read_pointer[8:0]),
        .read_data     (sram_data)
    );

    // HEAD
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (fetch_pending) begin
            head_valid <= 1'b1;
        end else if (take) begin
            head_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (fetch_pending) begin
            head_row <= sram_data[18:0];
        end
    end

    assign pop_valid = head_valid;
    assign pop_row = head_row;

endmodule
