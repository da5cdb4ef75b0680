# -----------------------------------------------------------------------------
# hga_slice_fast.shift.sdc : scan shift, fast grade
# -----------------------------------------------------------------------------

set ::sdc_mode  shift
set ::sdc_grade fast

source [file join [file dirname [info script]] hga_slice.common.sdc]
source [file join [file dirname [info script]] hga_slice.drive.sdc]
