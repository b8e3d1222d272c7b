# Repair on the extracted routed layout: each round routes its changes and extracts them again, and a
# round that loses is taken back. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN are set by the stage script.
repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin
