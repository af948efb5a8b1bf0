[tasks]
proof
control

[options]
proof: mode prove
proof: depth 8
control: mode bmc
control: depth 12

[engines]
smtbmc yices

[script]
proof: read -formal sram_free_data.v lemma.v
control: read -formal sram_free_data.v lemma_control.v
prep -top ckd_histogram_bank

[files]
lemma.v
lemma_control.v

# SRAM AS FREE DATA
# Read data is a free input every cycle, so the proof holds for any contents.
[file sram_free_data.v]
module ckd_sram_256x32 (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire [7:0]  read_address,
    output wire [31:0] read_data
);
    assign read_data = $anyseq;
endmodule
