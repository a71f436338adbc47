# Repair design rules

# Split nets above MAX_FANOUT
# A long high-fanout net gave run H both its slowest wire stage and its slew misses.
set_max_fanout $::env(MAX_FANOUT) [current_design]
