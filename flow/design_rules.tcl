# Design rules for repair, tighter than Liberty's
# A high-fanout net with a long wire gave both the slowest wire stage and the slew misses of the first routed run,
# so repair_design splits any net above this fanout.
set_max_fanout $::env(MAX_FANOUT) [current_design]
