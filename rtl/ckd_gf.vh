// GF(2^8) arithmetic over x^8+x^4+x^3+x^2+1 for the RS(10,8) codec.

    // Multiply by alpha
    function automatic [7:0] gf_times_alpha;
        input [7:0] a;
        begin
            gf_times_alpha = {a[6:0], 1'b0} ^ (8'h1d & {8{a[7]}});
        end
    endfunction

    // General product, as a sum of shifted copies of a
    function automatic [7:0] gf_mul;
        input [7:0] a;
        input [7:0] b;
        reg   [7:0] shifted;
        integer     k;
        begin
            gf_mul = 8'h00;
            shifted = a;
            for (k = 0; k < 8; k = k + 1) begin
                gf_mul = gf_mul ^ (shifted & {8{b[k]}});
                shifted = gf_times_alpha(shifted);
            end
        end
    endfunction

    // Locator alpha^n
    function automatic [7:0] gf_pow;
        input integer n;
        integer     k;
        begin
            gf_pow = 8'h01;
            for (k = 0; k < n; k = k + 1) begin
                gf_pow = gf_times_alpha(gf_pow);
            end
        end
    endfunction

    // Inverse as a^254, zero for zero
    function automatic [7:0] gf_inv;
        input [7:0] a;
        integer     k;
        begin
            gf_inv = a;
            for (k = 0; k < 6; k = k + 1) begin
                gf_inv = gf_mul(gf_mul(gf_inv, gf_inv), a);
            end
            gf_inv = gf_mul(gf_inv, gf_inv);
        end
    endfunction
