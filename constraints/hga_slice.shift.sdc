# -----------------------------------------------------------------------------
# hga_slice.shift.sdc : scan-shift constraints of the slice
# -----------------------------------------------------------------------------

set ::sdc_mode  shift
set ::sdc_grade standard

source [file join [file dirname [info script]] hga_slice.common.sdc]
source [file join [file dirname [info script]] hga_slice.drive.sdc]
