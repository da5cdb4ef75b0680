# -----------------------------------------------------------------------------
# m5_cone.ys : fan-out of s8_valid in the color matrix
# -----------------------------------------------------------------------------

read_slang rtl/hga_delay.sv rtl/hga_color_matrix.sv --top hga_color_matrix
prep -top hga_color_matrix
memory_map
opt_clean

# Reaches out_valid and no other output
select -assert-none w:s8_valid %co* o:* o:out_valid %d %i
select -assert-any w:s8_valid %co* o:out_valid %i
