# -----------------------------------------------------------------------------
# hga_top.shift.sdc : scan-shift constraints of the top
# -----------------------------------------------------------------------------

set ::sdc_mode  shift
set ::sdc_grade standard

source [file join [file dirname [info script]] hga_top.common.sdc]
source [file join [file dirname [info script]] hga_top.drive.sdc]
