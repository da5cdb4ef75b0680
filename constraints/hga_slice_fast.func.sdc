# -----------------------------------------------------------------------------
# hga_slice_fast.func.sdc : functional mode, fast grade
# -----------------------------------------------------------------------------

set ::sdc_mode  func
set ::sdc_grade fast

source [file join [file dirname [info script]] hga_slice.common.sdc]
source [file join [file dirname [info script]] hga_slice.drive.sdc]
