// -----------------------------------------------------------------------------
// control_invariants.sv : frame control and readout invariants, mutants 91 and 97
// -----------------------------------------------------------------------------

module control_invariants (
    input  logic         clk,
    input  logic         rst,
    input  logic         readout_en,
    input  logic         table_changed_q,
    input  logic         pix_valid,
    input  logic         pix_sof,
    input  logic         pix_eof,
    input  logic         pix_token,
    input  logic         pix_hlg,
    input  logic [13:0]  pix_light,
    input  logic         engines_busy,
    input  logic [127:0] hist_read_data,
    input  logic [127:0] error_read_data,
    input  logic [255:0] wave_read_data,
    input  logic         ro_ready
);
    core_reference u_core (.*, .control_out (), .header (), .hist_port_valid (), .error_port_valid (),
                           .wave_port_valid (), .port_read (), .port_macros (), .port_addr (),
                           .ro_valid (), .ro_data (), .ro_last (), .meta_valid (), .meta_maxcll (),
                           .meta_maxfall ());

`ifdef LEMMAS
`define CORE u_core
`include "core_lemmas.svh"
`endif

    // Mutant 97 drops ~publish_pending from finished
    logic finished_mutant;
    assign finished_mutant = (u_core.u_control.is_readout | u_core.u_control.is_clear) &
                             ~u_core.readout_busy & ~engines_busy;

`ifdef CHECK_97_CLEAR
    always_comb begin
        if (!rst && u_core.u_control.is_clear) assert (u_core.u_control.finished == finished_mutant);
    end
`endif

`ifdef CHECK_97_READOUT
    always_comb begin
        if (!rst && u_core.u_control.is_readout) assert (u_core.u_control.finished == finished_mutant);
    end
`endif

    // Mutant 91: a clear starts only from an idle engine at a beat index that
    // is a multiple of 128
`ifdef CHECK_91
    always_comb begin
        if (!rst && u_core.start_clear) begin
            assert (u_core.u_readout.phase == 2'd0 && u_core.u_readout.beat_index[6:0] == 7'd0);
        end
    end
`endif

    // Controls, must fail: a clear that ends, a record that starts
`ifdef CONTROL_CLEAR
    always_comb begin
        if (!rst) assert (!(u_core.u_control.is_clear & ~u_core.readout_busy & ~engines_busy));
    end
`endif

`ifdef CONTROL_READOUT
    always_comb begin
        if (!rst) assert (!u_core.u_control.is_readout);
    end
`endif
endmodule
