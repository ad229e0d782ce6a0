# Router options of a metal-only ECO
# The router's own antenna cure may insert repeaters; bridges on metal keep every cell as it is.
set ::metal_only_route_options {-bridge_antennas}
