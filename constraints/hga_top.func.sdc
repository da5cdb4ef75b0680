# -----------------------------------------------------------------------------
# hga_top.func.sdc : functional-mode constraints of the top
# -----------------------------------------------------------------------------

set ::sdc_mode  func
set ::sdc_grade standard

source [file join [file dirname [info script]] hga_top.common.sdc]
source [file join [file dirname [info script]] hga_top.drive.sdc]
