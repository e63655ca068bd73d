# After detailed routing

set hooks [file dirname [info script]]
set route_arguments $::all_args
source $hooks/antenna_repair.tcl
source $hooks/detail_route_release.tcl

# check again with the trunks and their diodes back
if {[check_antennas]} {
  error "detail_route: antenna violations on the trunks"
}
