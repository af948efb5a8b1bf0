    // SHADOW OF MUTANT 98 (proof only)
    // The register that the mutant makes of scrub_group_seen, driven from this copy's own state: in the
    // offer state a taken command clears it unless it is a scrub read, and a scrub group sets it.
    reg seen_mutant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_mutant <= 1'b0;
        end else if ((state == STATE_OFFER) && command_taken) begin
            if (command_op != OP_SCRUB_READ)
                seen_mutant <= 1'b0;
        end else if ((state == STATE_SCRUB_WAIT) && scrub_group_back) begin
            seen_mutant <= 1'b1;
        end
    end

    reg lemma_start = 1'b1;

    always @(posedge clk)
        lemma_start <= 1'b0;

    always @* begin
        if (lemma_start)
            assume (!rst_n);
        if (state == STATE_SCRUB_WAIT)
            assert (seen_mutant == scrub_group_seen);
        if (seen_mutant)
            assert ((state == STATE_SCRUB_WAIT) || ((state == STATE_OFFER) && (command_op == OP_REWRITE)));
    end

