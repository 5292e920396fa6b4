# Clock tree set-up

# Estimate clock wires as M5
# The platform's estimate for clock wires is 51 ohm/um, while the tree is routed on M4 to M7 and M5 has 19.
set_wire_rc -clock -layer M5
puts "Clock tree: clock wires estimated as M5"
