// -----------------------------------------------------------------------------
// slice_input_check.sv : slice input against its mutant, behind the top
// -----------------------------------------------------------------------------

module slice_input_check (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic [7:0]   pix_valid,
    input  logic [223:0] pix_data,
    input  logic [7:0]   slice_fc_valid,
    input  logic [255:0] slice_fc_data,
    input  logic [7:0]   slice_outputs_live,
    input  logic [7:0]   apply_pending
);
    logic         core_rst;
    logic [7:0]   slice_rst_n;
    logic         reg_rst;
    logic [7:0]   slice_pix_valid;
    logic [223:0] slice_pix_data;
    logic [7:0]   fc_valid;
    logic [255:0] fc_data;

    hga_reset_sync u_reset_sync (.clk, .rst_n, .reg_clk, .reg_rst_n, .core_rst, .slice_rst_n, .reg_rst);

    hga_pixel_io u_pixel_io (.clk, .core_rst, .pix_valid, .pix_data, .slice_pix_valid, .slice_pix_data,
                             .slice_fc_valid, .slice_fc_data, .slice_outputs_live, .fc_valid, .fc_data);

    // Slice reset register, as in hga_slice
    logic [7:0] rst_q;
    always_ff @(posedge clk) begin
        rst_q <= slice_rst_n;
    end

    // Reference and mutant input stage of each slice
    logic [7:0] taken_a;
    logic [7:0] taken_b;

    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
        hga_slice_input a (
            .clk, .rst (~rst_q[slice]), .pix_valid (slice_pix_valid[slice]),
            .pix_data (slice_pix_data[28*slice +: 28]), .apply_pending (apply_pending[slice]),
            .apply_taken (taken_a[slice]), .out_valid (), .out_framing (), .out_token (), .out_odd (),
            .out_luma (), .out_chroma ()
        );

        hga_slice_input_mutant b (
            .clk, .rst (~rst_q[slice]), .pix_valid (slice_pix_valid[slice]),
            .pix_data (slice_pix_data[28*slice +: 28]), .apply_pending (apply_pending[slice]),
            .apply_taken (taken_b[slice]), .out_valid (), .out_framing (), .out_token (), .out_odd (),
            .out_luma (), .out_chroma ()
        );
    end

    // Age from an arbitrary start state
    logic [1:0] age = 2'd0;
    always_ff @(posedge clk) begin
        if (age != 2'd2) begin
            age <= age + 2'd1;
        end
    end

    // The control checks after the first edge, while the reset flops still
    // hold values of the arbitrary start state, and must fail
`ifdef FIRST_EDGE
    localparam logic [1:0] CHECK_AGE = 2'd1;
`else
    localparam logic [1:0] CHECK_AGE = 2'd2;
`endif

    always_comb begin
        if (age == CHECK_AGE) begin
            assert ((~rst_q & slice_pix_valid) == 8'd0);
            assert (taken_a == taken_b);
        end
    end
endmodule
