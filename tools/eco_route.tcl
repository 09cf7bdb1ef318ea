# The router's default cure of antenna violations may add repeaters and
# diodes. A metal-only change takes metal bridges alone.
set ::eco_route_options {-bridge_antennas}
