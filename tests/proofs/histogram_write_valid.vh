    // SHADOW OF MUTANT 90 (proof only)
    // The mutant's write_valid has no reset. Where it writes and this copy does not, the word is
    // marked dirty until this copy writes it too, which the mutant then also does with the same value.
    reg         shadow_write_valid;
    reg [255:0] dirty = 256'b0;
    reg         read_dirty;

    wire extra_write = shadow_write_valid & ~write_valid;

    always @(posedge clk)
        shadow_write_valid <= read_valid;

    always @(posedge clk) begin
        if (extra_write)
            dirty[write_address] <= 1'b1;
        else if (write_valid)
            dirty[write_address] <= 1'b0;
    end

    always @(posedge clk)
        read_dirty <= dirty[slot_address] | (extra_write & (write_address == slot_address));

    // the write stage holds a clear word
    reg write_stage_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_stage_clear <= 1'b0;
        else
            write_stage_clear <= read_clear;
    end

    // every dirty word is still to be written by the clear
    reg     covered;
    integer w;

    always @* begin
        covered = 1'b1;
        for (w = 0; w < 256; w = w + 1)
            if (dirty[w] && !((clear_active && (w >= clear_index)) ||
                              (read_valid && read_clear && (read_address == w)) ||
                              (write_valid && write_stage_clear && (write_address == w))))
                covered = 1'b0;
    end

    reg lemma_start = 1'b1;

    always @(posedge clk)
        lemma_start <= 1'b0;

    always @* begin
        if (lemma_start)
            assume (!rst_n);
        assert (covered);
        // an extra write comes only at the first edge of a reset or right after it
        assert (!extra_write || (clear_active && (clear_index == 8'd0) && !read_valid));
        assert (!read_clear || read_valid);
        // every write of this copy is also a write of the mutant
        assert (!write_valid || shadow_write_valid);
        // forwarding from the older write is decided alike in both
        if (slot_read)
            assert (shadow_write_valid == write_valid);
        // SRAM data that reaches a counter or the APB never comes from a dirty word
        if (!lemma_start && (((read_valid & ~read_load) | read_access_read) & ~forward_select))
            assert (!read_dirty);
    end

