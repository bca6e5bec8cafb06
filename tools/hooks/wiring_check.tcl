# Wiring faults (opens, dead ends, rings, joints) of the loaded layout, by the
# router's own check, into ::wiring_faults. Sourced by the layout change scripts.
set ::wiring_faults [check_wiring]
