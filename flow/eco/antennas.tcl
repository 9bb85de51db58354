# ANTENNAS
# Rerouted nets can break the antenna rules again: diodes, then another route.
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas
  eco_legalize
  detailed_route {*}$eco_route_args
}
