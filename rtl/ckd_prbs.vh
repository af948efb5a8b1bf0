// PRBS31 probe pattern of one lane for one group of a burst.

    // Group half of the burst pattern, beat b of the group in bits 8b+7:8b
    function [31:0] probe_pattern;
        input [25:0] address;
        input [3:0]  device;
        input        half;
        reg   [30:0] state;
        reg   [63:0] burst;
        integer      step;
        begin
            state = {1'b1, address, device};

            // Skipped outputs
            for (step = 0; step < 64; step = step + 1) begin
                state = {state[29:0], state[30] ^ state[27]};
            end

            // Burst bits, first output in bit 0
            for (step = 0; step < 64; step = step + 1) begin
                burst[step] = state[30];
                state = {state[29:0], state[30] ^ state[27]};
            end

            probe_pattern = half ? burst[63:32] : burst[31:0];
        end
    endfunction
