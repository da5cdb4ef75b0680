// -----------------------------------------------------------------------------
// color_matrix_miter.sv : color matrix against its mutant
// -----------------------------------------------------------------------------

module color_matrix_miter (
    input logic         clk,
    input logic         rst_request,
    input logic         in_valid,
    input logic [3:0]   in_framing,
    input logic         in_token,
    input logic [11:0]  in_luma,
    input logic [11:0]  in_cb,
    input logic [11:0]  in_cr,
    input logic [143:0] shadow_matrix_coef,
    input logic [38:0]  shadow_in_offset,
    input logic [38:0]  shadow_out_offset
);
    logic        valid_a, valid_b, token_a, token_b, neg_a, neg_b, over_a, over_b;
    logic [3:0]  framing_a, framing_b;
    logic [11:0] luma_a, luma_b, red_a, red_b, green_a, green_b, blue_a, blue_b;

    // Reset length
    // The slice sees at least seven reset cycles for the eight that rst_n
    // must be held, so every reset here is stretched to two cycles or more.
    // The control takes resets of any length, down to a single cycle.
    logic rst, rst_1, rst_2;
`ifdef ANY_RESET_LENGTH
    assign rst = rst_request;
`else
    assign rst = rst_request | (rst_1 & ~rst_2);
`endif
    always_ff @(posedge clk) begin
        rst_1 <= rst;
        rst_2 <= rst_1;
    end

    hga_color_matrix a (.clk, .rst, .in_valid, .in_framing, .in_token, .in_luma, .in_cb, .in_cr,
        .shadow_matrix_coef, .shadow_in_offset, .shadow_out_offset,
        .out_valid (valid_a), .out_framing (framing_a), .out_token (token_a), .out_luma (luma_a),
        .out_red (red_a), .out_green (green_a), .out_blue (blue_a), .out_neg (neg_a), .out_over (over_a));

    hga_color_matrix_mutant b (.clk, .rst, .in_valid, .in_framing, .in_token, .in_luma, .in_cb, .in_cr,
        .shadow_matrix_coef, .shadow_in_offset, .shadow_out_offset,
        .out_valid (valid_b), .out_framing (framing_b), .out_token (token_b), .out_luma (luma_b),
        .out_red (red_b), .out_green (green_b), .out_blue (blue_b), .out_neg (neg_b), .out_over (over_b));

    // Only out_valid lies in the cone of s8_valid (m5_cone.ys)
    always_comb begin
        assert (valid_a == valid_b);
    end
endmodule
