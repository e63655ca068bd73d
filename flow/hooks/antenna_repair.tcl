# Antenna repair after detailed routing

# Repair with a 30% margin and route again, for at most three rounds. In run
# 10 the flow's own loop, which repairs to the limit exactly, put 11 diodes a
# round on one SRAM data net (460 um of met4 into a 0.06 um2 gate) and each
# new route to them broke the ratio again, four rounds in a row.
set rounds 0
while {[check_antennas]} {
  if {$rounds == 3} {
    error "antenna: violations remain after $rounds rounds of repair"
  }
  repair_antennas -ratio_margin 30 -diode_only
  detailed_route {*}$route_arguments
  incr rounds
}
puts "antenna: no violations after $rounds rounds of repair"
