# -----------------------------------------------------------------------------
# hga_slice.func.sdc : functional-mode constraints of the slice
# -----------------------------------------------------------------------------

set ::sdc_mode  func
set ::sdc_grade standard

source [file join [file dirname [info script]] hga_slice.common.sdc]
source [file join [file dirname [info script]] hga_slice.drive.sdc]
