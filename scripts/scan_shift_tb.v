`timescale 1ns / 1ps
module scan_shift_tb;

`include "scan_shift_design.vh"

localparam real HALF_PERIOD = 20.0;     // scan_clk at 25 MHz
localparam integer EXTRA = 256;         // bits compared beyond the longest chain
localparam integer CYCLES = LONGEST + EXTRA;

reg [CHAINS-1:0] pattern [0:CYCLES-1];
reg [31:0] lfsr [0:CHAINS-1];
integer misses [0:CHAINS-1];
integer unknowns [0:CHAINS-1];
integer first_miss [0:CHAINS-1];
integer cycle;
integer chain;
integer failed;
reg expected;

// SHIFT MODE
// Functional clocks and resets are idle. The clock gates' latches settle
// while scan_clk is low, before the first edge.
initial begin
    idle_inputs;
    core_rst_n = 1;
    apb_presetn = 1;
    scan_mode = 1;
    scan_en = 1;
    scan_clk = 0;
    scan_in = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
        misses[chain] = 0;
        unknowns[chain] = 0;
        first_miss[chain] = -1;
    end
    #(4 * HALF_PERIOD);

    // Each cycle reads scan_out while the clock is low, then sets the next
    // bit on scan_in. A chain of N flops returns bit k at cycle k + N.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (cycle >= length[chain]) begin
                expected = pattern[cycle - length[chain]][chain] ^ inverted[chain];
                if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
                    unknowns[chain] = unknowns[chain] + 1;
                if (scan_out[chain] !== expected) begin
                    if (misses[chain] == 0)
                        first_miss[chain] = cycle;
                    misses[chain] = misses[chain] + 1;
                end
            end
            lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
            pattern[cycle][chain] = lfsr[chain][0];
        end
        scan_in = pattern[cycle];
        #HALF_PERIOD scan_clk = 1;
        #HALF_PERIOD scan_clk = 0;
    end

    // RESULT
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d misses, %0d of them X or Z", chain, length[chain],
            CYCLES - length[chain], misses[chain], unknowns[chain]);
        if (misses[chain]) begin
            $display("SCAN SHIFT FAIL: scan_out[%0d] differs from scan_in[%0d] delayed by %0d cycles in %0d bits (%0d X or Z), first at cycle %0d",
                chain, chain, length[chain], misses[chain], unknowns[chain], first_miss[chain]);
            failed = 1;
        end
    end
    if (!failed) begin
        $write("SCAN SHIFT PASS: chain lengths");
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $write(" %0d", length[chain]);
        $write("\n");
    end
    $finish;
end

endmodule
