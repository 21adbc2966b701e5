# TREE BALANCE
# The tree builder keeps its skew limit by its own estimate; the timer then finds registers
# on port paths up to 31 ps from the mean at SS. This evens the standing tree out against
# the same limit, by the timer.
repair_clock_tree -max_skew $::clock_max_skew
