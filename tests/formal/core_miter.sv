// -----------------------------------------------------------------------------
// core_miter.sv : reference core against the mutant core
// -----------------------------------------------------------------------------

module core_miter (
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
    logic [31:0]  control_a, control_b;
    logic [127:0] header_a, header_b, ro_data_a, ro_data_b;
    logic         hist_a, hist_b, error_a, error_b, wave_a, wave_b, read_a, read_b;
    logic [3:0]   macros_a, macros_b;
    logic [6:0]   addr_a, addr_b;
    logic         ro_valid_a, ro_valid_b, ro_last_a, ro_last_b, meta_a, meta_b;
    logic [15:0]  cll_a, cll_b, fall_a, fall_b;

    core_reference a (
        .clk, .rst, .readout_en, .table_changed_q, .pix_valid, .pix_sof, .pix_eof, .pix_token, .pix_hlg,
        .pix_light, .engines_busy, .hist_read_data, .error_read_data, .wave_read_data, .ro_ready,
        .control_out (control_a), .header (header_a), .hist_port_valid (hist_a), .error_port_valid (error_a),
        .wave_port_valid (wave_a), .port_read (read_a), .port_macros (macros_a), .port_addr (addr_a),
        .ro_valid (ro_valid_a), .ro_data (ro_data_a), .ro_last (ro_last_a),
        .meta_valid (meta_a), .meta_maxcll (cll_a), .meta_maxfall (fall_a)
    );

    core_mutant b (
        .clk, .rst, .readout_en, .table_changed_q, .pix_valid, .pix_sof, .pix_eof, .pix_token, .pix_hlg,
        .pix_light, .engines_busy, .hist_read_data, .error_read_data, .wave_read_data, .ro_ready,
        .control_out (control_b), .header (header_b), .hist_port_valid (hist_b), .error_port_valid (error_b),
        .wave_port_valid (wave_b), .port_read (read_b), .port_macros (macros_b), .port_addr (addr_b),
        .ro_valid (ro_valid_b), .ro_data (ro_data_b), .ro_last (ro_last_b),
        .meta_valid (meta_b), .meta_maxcll (cll_b), .meta_maxfall (fall_b)
    );

`define CORE a
`include "core_lemmas.svh"

    // b matches a in every register, except the beat index's top bits outside a record
    always_comb begin
        assert (a.u_control.state == b.u_control.state);
        assert (a.u_control.publish_pending == b.u_control.publish_pending);
        assert (a.u_control.frame_count == b.u_control.frame_count);
        assert (a.u_control.first_after_reset == b.u_control.first_after_reset);
        assert (a.u_control.skipped == b.u_control.skipped);
        assert (a.u_control.config_changed == b.u_control.config_changed);
        assert (a.u_control.frame_number == b.u_control.frame_number);
        assert (a.u_control.frame_hlg == b.u_control.frame_hlg);
        assert (a.u_control.frame_apply_taken == b.u_control.frame_apply_taken);
        assert (a.u_frame_stats.accumulate_q == b.u_frame_stats.accumulate_q);
        assert (a.u_frame_stats.start_q == b.u_frame_stats.start_q);
        assert (a.u_frame_stats.light_q == b.u_frame_stats.light_q);
        assert (a.u_frame_stats.end_q == b.u_frame_stats.end_q);
        assert (a.u_frame_stats.end_qq == b.u_frame_stats.end_qq);
        assert (a.u_frame_stats.max_light == b.u_frame_stats.max_light);
        assert (a.u_frame_stats.light_sum == b.u_frame_stats.light_sum);
        assert (a.u_frame_stats.pixel_count == b.u_frame_stats.pixel_count);
        assert (a.u_frame_stats.result_valid == b.u_frame_stats.result_valid);
        assert (a.u_frame_stats.max_fall == b.u_frame_stats.max_fall);
        assert (a.u_frame_stats.meta_valid == b.u_frame_stats.meta_valid);
        assert (a.u_frame_stats.meta_light == b.u_frame_stats.meta_light);
        assert (a.u_frame_stats.meta_maxfall == b.u_frame_stats.meta_maxfall);
        assert (a.u_frame_stats.u_divider.running == b.u_frame_stats.u_divider.running);
        assert (a.u_frame_stats.u_divider.done == b.u_frame_stats.u_divider.done);
        assert (a.u_frame_stats.u_divider.steps_left == b.u_frame_stats.u_divider.steps_left);
        assert (a.u_frame_stats.u_divider.remainder == b.u_frame_stats.u_divider.remainder);
        assert (a.u_frame_stats.u_divider.shift == b.u_frame_stats.u_divider.shift);
        assert (a.u_frame_stats.u_divider.divisor_q == b.u_frame_stats.u_divider.divisor_q);
        assert (a.u_readout.phase == b.u_readout.phase);
        assert (a.u_readout.beat_index[6:0] == b.u_readout.beat_index[6:0]);
        if (a.u_readout.phase == 2'd2) assert (a.u_readout.beat_index == b.u_readout.beat_index);
        assert (a.u_readout.outstanding == b.u_readout.outstanding);
        assert (a.u_readout.header_placed == b.u_readout.header_placed);
        assert (a.u_readout.return_valid == b.u_readout.return_valid);
        for (int i = 0; i < 3; i++) begin
            if (a.u_readout.return_valid[i]) begin
                assert (a.u_readout.return_last[i] == b.u_readout.return_last[i]);
                assert (a.u_readout.return_pair[i] == b.u_readout.return_pair[i]);
            end
        end
        for (int e = 0; e < 4; e++) assert (a.u_readout.fifo[e] == b.u_readout.fifo[e]);
        assert (a.u_readout.write_pointer == b.u_readout.write_pointer);
        assert (a.u_readout.read_pointer == b.u_readout.read_pointer);
        assert (a.u_readout.fifo_count == b.u_readout.fifo_count);
        assert (a.u_readout.ro_valid == b.u_readout.ro_valid);
        assert (a.u_readout.ro_last == b.u_readout.ro_last);
        assert (a.u_readout.ro_data == b.u_readout.ro_data);
    end

    logic any_port;
    assign any_port = hist_a | error_a | wave_a;

    // The update engines use the port's macros, address and read bit only while a port valid is high
    always_comb begin
        assert (control_a == control_b);
        assert (header_a == header_b);
        assert (hist_a == hist_b && error_a == error_b && wave_a == wave_b);
        assert (!any_port || (read_a == read_b && macros_a == macros_b && addr_a == addr_b));
        assert (ro_valid_a == ro_valid_b && ro_data_a == ro_data_b && ro_last_a == ro_last_b);
        assert (meta_a == meta_b && cll_a == cll_b && fall_a == fall_b);
    end
endmodule
