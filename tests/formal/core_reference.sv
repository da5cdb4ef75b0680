// -----------------------------------------------------------------------------
// core_reference.sv : frame control, statistics and readout as in hga_stats
// -----------------------------------------------------------------------------

module core_reference (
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
    input  logic         ro_ready,
    output logic [31:0]  control_out,
    output logic [127:0] header,
    output logic         hist_port_valid,
    output logic         error_port_valid,
    output logic         wave_port_valid,
    output logic         port_read,
    output logic [3:0]   port_macros,
    output logic [6:0]   port_addr,
    output logic         ro_valid,
    output logic [127:0] ro_data,
    output logic         ro_last,
    output logic         meta_valid,
    output logic [15:0]  meta_maxcll,
    output logic [15:0]  meta_maxfall
);
    logic accumulate, frame_start, frame_end, start_readout, start_clear, publish, header_valid;
    logic first_after_reset, skipped, config_changed, frame_hlg, frame_apply_taken;
    logic [15:0] frame_number, stat_frame_number;
    logic stat_accumulating, stat_busy, stat_armed, readout_busy, result_valid;
    logic [15:0] max_cll, max_fall;
    logic [25:0] pixel_count;

    hga_frame_control u_control (
        .clk, .rst, .readout_en, .table_changed (table_changed_q),
        .pix_valid, .pix_sof, .pix_eof, .pix_token, .pix_hlg,
        .engines_busy, .readout_busy, .result_valid,
        .accumulate, .frame_start, .frame_end, .start_readout, .start_clear, .publish, .header_valid,
        .first_after_reset, .skipped, .config_changed, .frame_hlg, .frame_apply_taken, .frame_number,
        .stat_accumulating, .stat_busy, .stat_armed, .stat_frame_number
    );

    hga_frame_stats u_frame_stats (
        .clk, .rst, .accumulate, .frame_start, .frame_end, .light (pix_light), .publish,
        .result_valid, .max_cll, .max_fall, .pixel_count, .meta_valid, .meta_maxcll, .meta_maxfall
    );

    assign header = {46'd0, pixel_count, max_fall, max_cll, frame_number, frame_apply_taken,
                     frame_hlg, config_changed, skipped, first_after_reset, 3'd0};

    hga_readout_engine u_readout (
        .clk, .rst, .start_readout, .start_clear, .header_valid, .header, .busy (readout_busy),
        .hist_port_valid, .error_port_valid, .wave_port_valid, .port_read, .port_macros, .port_addr,
        .hist_read_data, .error_read_data, .wave_read_data, .ro_ready, .ro_valid, .ro_data, .ro_last
    );

    assign control_out = {accumulate, frame_start, frame_end, start_readout, start_clear, publish,
                          header_valid, stat_accumulating, stat_busy, stat_armed, readout_busy,
                          result_valid, stat_frame_number, 4'd0};
endmodule
