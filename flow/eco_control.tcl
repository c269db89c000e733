# HOLD AT ONE CORNER
# The round's constraints and exceptions were set when it started. Repair keeps 0.1 ns of setup slack at this corner.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.1
puts [format "eco: control round %s: hold WNS %.3f ns after repair" $control_round [sta::worst_slack -min]]
