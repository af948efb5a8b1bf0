// Error log of 512 64-bit entries in two 512x32 SRAMs.
module ckd_error_log (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        entry_valid,
    input  wire [63:0] entry,
    input  wire        clear,

    output reg  [9:0]  count,
    output reg  [31:0] lost,

    input  wire        read_valid,          // level until read_done
    input  wire [8:0]  read_index,
    output reg         read_done,
    output reg         read_error,          // read_index not below count
    output reg  [63:0] read_data
);

    // ENTRY ACCEPT
    // The pointer runs ahead of count by the two cycles an entry takes to land.
    reg [9:0] write_pointer;

    wire full = write_pointer[9];
    wire accept = entry_valid & ~full & ~clear;
    wire overflow = entry_valid & full & ~clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 10'd0;
        end else if (clear) begin
            write_pointer <= 10'd0;
        end else if (accept) begin
            write_pointer <= write_pointer + 10'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost <= 32'd0;
        end else if (clear) begin
            lost <= 32'd0;
        end else if (overflow && (lost != 32'hffffffff)) begin
            lost <= lost + 32'd1;
        end
    end

    // WRITE STAGE beside the SRAMs
    reg        write_valid;
    reg [8:0]  write_address;
    reg [63:0] write_entry;
    reg        write_landed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_landed <= 1'b0;
        end else begin
            write_valid <= accept;
            write_landed <= write_valid & ~clear;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            write_address <= write_pointer[8:0];
            write_entry <= entry;
        end
    end

    // An entry is counted on the edge after its write lands, so a read issued
    // against the new count never meets the write at the SRAM.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 10'd0;
        end else if (clear) begin
            count <= 10'd0;
        end else if (write_landed) begin
            count <= count + 10'd1;
        end
    end

    // READ ISSUE
    // A read is taken again only after read_valid has been seen low.
    reg read_taken;
    reg read_pending;
    reg read_outside;

    wire read_start = read_valid & ~read_taken;
    wire index_outside = ({1'b0, read_index} >= count);
    wire sram_read = read_start & ~index_outside;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_taken <= 1'b0;
        end else if (read_start) begin
            read_taken <= 1'b1;
        end else if (!read_valid) begin
            read_taken <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_outside <= 1'b0;
        end else begin
            read_pending <= read_start;
            read_outside <= index_outside;
        end
    end

    // MEMORIES
    wire [31:0] low_data;
    wire [31:0] high_data;

    ckd_sram_512x32 u_sram_low (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (write_address),
        .write_data    (write_entry[31:0]),
        .read_enable   (sram_read),
        .read_address  (read_index),
        .read_data     (low_data)
    );

    ckd_sram_512x32 u_sram_high (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (write_address),
        .write_data    (write_entry[63:32]),
        .read_enable   (sram_read),
        .read_address  (read_index),
        .read_data     (high_data)
    );

    // READ RESPONSE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
            read_error <= 1'b0;
        end else begin
            read_done <= read_pending;
            read_error <= read_pending & read_outside;
        end
    end

    always @(posedge clk) begin
        if (read_pending && !read_outside) begin
            read_data <= {high_data, low_data};
        end
    end

endmodule
