// -----------------------------------------------------------------------------
// divider_miter.sv : divider against its mutant
// -----------------------------------------------------------------------------

module divider_miter (
    input logic        clk,
    input logic        rst,
    input logic        start,
    input logic [39:0] dividend,
    input logic [25:0] divisor
);
    logic        done_a, done_b;
    logic [15:0] quotient_a, quotient_b;

    hga_divider a (.clk, .rst, .start, .dividend, .divisor, .done (done_a), .quotient (quotient_a));

    hga_divider_mutant b (.clk, .rst, .start, .dividend, .divisor, .done (done_b), .quotient (quotient_b));

    always_comb begin
        assert (done_a == done_b && quotient_a == quotient_b);
    end
endmodule
