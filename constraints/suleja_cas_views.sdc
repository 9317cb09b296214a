# TIMING VIEWS
# The constraints of one mode (functional unless views_mode names another) with the input drivers
# left out. A driving cell would be counted into every arc of the timing model, and the chip puts
# its own drivers in front of the pins.
set views_sdc_mode [expr {[info exists ::views_mode] ? $::views_mode : "func"}]
rename set_driving_cell mode_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] suleja_cas_$views_sdc_mode.sdc]
rename set_driving_cell {}
rename mode_set_driving_cell set_driving_cell
