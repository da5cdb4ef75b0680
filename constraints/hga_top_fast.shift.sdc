# -----------------------------------------------------------------------------
# hga_top_fast.shift.sdc : scan shift, fast grade
# -----------------------------------------------------------------------------

set ::sdc_mode  shift
set ::sdc_grade fast

source [file join [file dirname [info script]] hga_top.common.sdc]
source [file join [file dirname [info script]] hga_top.drive.sdc]
