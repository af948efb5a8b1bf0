// One histogram bank: saturating read-modify-write with forwarding around a 256x32 SRAM.
module ckd_histogram_bank (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        event_valid,
    input  wire [7:0]  event_address,

    input  wire        clear_start,         // pulse; a clear also runs after reset
    output wire        clearing,

    input  wire        access_valid,        // level until access_done
    input  wire        access_write,
    input  wire [7:0]  access_address,
    input  wire [31:0] access_wdata,
    output reg         access_done,         // one-cycle pulse
    output reg  [31:0] access_rdata,

    output reg  [31:0] lost_count
);

    // CLEAR SEQUENCE
    reg       clear_active;
    reg [7:0] clear_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            clear_index <= 8'd0;
        end else if (clear_start) begin
            clear_active <= 1'b1;
            clear_index <= 8'd0;
        end else if (clear_active) begin
            clear_active <= (clear_index != 8'hff);
            clear_index <= clear_index + 8'd1;
        end
    end

    assign clearing = clear_active;

    // SLOT CHOICE
    // An access is taken again only after access_valid has been seen low,
    // because the requester drops it a cycle or two after access_done.
    reg       access_taken;
    reg [4:0] access_wait;

    wire access_ready = access_valid & ~access_taken & ~clear_active;
    wire access_urgent = (access_wait == 5'd16);
    wire event_ready = event_valid & ~clear_active;
    wire take_access = access_ready & (~event_ready | access_urgent);
    wire take_event = event_ready & ~take_access;
    wire displaced = event_ready & take_access;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_taken <= 1'b0;
        end else if (take_access) begin
            access_taken <= 1'b1;
        end else if (!access_valid) begin
            access_taken <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_wait <= 5'd0;
        end else if (take_access || !access_ready) begin
            access_wait <= 5'd0;
        end else begin
            access_wait <= access_wait + 5'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_count <= 32'd0;
        end else if (displaced && (lost_count != 32'hffffffff)) begin
            lost_count <= lost_count + 32'd1;
        end
    end

    // READ STAGE ENTRY
    // A clear word and an access write skip the SRAM read. The write value is
    // taken from access_wdata in the read stage, which the requester still holds
    // because access_done has not yet been seen.
    wire       slot_write = clear_active | take_event | (take_access & access_write);
    wire       slot_read = take_event | (take_access & ~access_write);
    wire [7:0] slot_address = clear_active ? clear_index : (take_access ? access_address : event_address);

    reg        read_valid;              // op in the read stage writes back
    reg        read_load;               // new value is loaded, not the increment
    reg        read_clear;
    reg        read_return;             // access completes at the end of the read stage
    reg        read_access_read;
    reg [7:0]  read_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_load <= 1'b0;
            read_clear <= 1'b0;
            read_return <= 1'b0;
            read_access_read <= 1'b0;
        end else begin
            read_valid <= slot_write;
            read_load <= clear_active | take_access;
            read_clear <= clear_active;
            read_return <= take_access;
            read_access_read <= take_access & ~access_write;
        end
    end

    always @(posedge clk) begin
        read_address <= slot_address;
    end

    // FORWARDING DECODE
    // Compared one cycle ahead against the two writes still in flight when the
    // new read samples the SRAM. The older one is latched by port 0 on the same
    // edge as the read, which the macro leaves undefined, so it must be forwarded too.
    reg        write_valid;
    reg [7:0]  write_address;
    reg [7:0]  write_low;
    reg [23:0] write_high;
    reg        write_carry;
    reg [31:0] landing_value;
    reg        forward_select;
    reg        forward_newer;

    wire hit_newer = read_valid & (read_address == slot_address);
    wire hit_older = write_valid & (write_address == slot_address);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_select <= 1'b0;
            forward_newer <= 1'b0;
        end else begin
            forward_select <= slot_read & (hit_newer | hit_older);
            forward_newer <= hit_newer;
        end
    end

    // WRITE VALUE
    // The carry into the upper 24 bits and the saturation are resolved here, a
    // cycle after the read, so that the half cycle behind the SRAM data holds
    // only the forwarding mux and an 8-bit increment.
    wire [24:0] high_sum = {1'b0, write_high} + {24'd0, write_carry};
    wire        saturated = high_sum[24];
    wire [31:0] write_value = {high_sum[23:0], write_low} | {32{saturated}};

    // MEMORY
    wire [31:0] sram_data;

    ckd_sram_256x32 u_sram (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (write_address),
        .write_data    (write_value),
        .read_enable   (slot_read),
        .read_address  (slot_address),
        .read_data     (sram_data)
    );

    // INCREMENT
    wire [31:0] forward_data = forward_newer ? write_value : landing_value;
    wire [31:0] counter = forward_select ? forward_data : sram_data;
    wire [8:0]  low_sum = {1'b0, counter[7:0]} + 9'd1;
    wire [31:0] load_value = access_wdata & {32{~read_clear}};

    // WRITE STAGE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        write_address <= read_address;
        write_low <= read_load ? load_value[7:0] : low_sum[7:0];
        write_high <= read_load ? load_value[31:8] : counter[31:8];
        write_carry <= low_sum[8] & ~read_load;
        landing_value <= write_value;
    end

    // ACCESS RESPONSE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_done <= 1'b0;
        end else begin
            access_done <= read_return;
        end
    end

    always @(posedge clk) begin
        if (read_access_read) begin
            access_rdata <= counter;
        end
    end

endmodule
