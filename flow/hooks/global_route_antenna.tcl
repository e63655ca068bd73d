# Antenna repair after global routing

# Repair with diodes only. A jumper lifts a met4 run to met5, which the
# global router now offers for the clock trunks, and met5 is no signal layer.
repair_antennas -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose

source [file dirname [info script]]/signal_guides.tcl
