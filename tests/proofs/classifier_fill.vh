    // LEMMA FOR MUTANT 3 (proof only)
    // Bit 1 of free_places - 1 in the fill loop, wherever the loop takes that value.
    reg [1:0] lemma_places;
    reg       lemma_bit_one;
    integer   j;

    always @* begin
        lemma_places = 2'd2;
        for (j = 0; j < 10; j = j + 1)
            if (kept[j])
                lemma_places = lemma_places - 2'd1;
        lemma_bit_one = 1'b0;
        for (j = 0; j < 10; j = j + 1)
            if (failed[j] & ~kept[j] & (lemma_places != 2'd0)) begin
                lemma_bit_one = lemma_bit_one | lemma_places_minus_one_bit(lemma_places);
                lemma_places = lemma_places - 2'd1;
            end
    end

    function lemma_places_minus_one_bit;
        input [1:0] places;
        reg   [1:0] less;
        begin
            less = places - 2'd1;
            lemma_places_minus_one_bit = less[1];
        end
    endfunction

    wire [3:0] mask_count = auto_mask[0] + auto_mask[1] + auto_mask[2] + auto_mask[3] + auto_mask[4] +
                            auto_mask[5] + auto_mask[6] + auto_mask[7] + auto_mask[8] + auto_mask[9];

    reg lemma_start = 1'b1;

    always @(posedge clk)
        lemma_start <= 1'b0;

    always @* begin
        if (lemma_start)
            assume (!rst_n);
        assert (mask_count <= 4'd2);
        assert (!lemma_bit_one);
    end

