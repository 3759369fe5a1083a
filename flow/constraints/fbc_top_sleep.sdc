# Bugleweed-FBC top, tiles off (read ahead of the functional constraints)

# The tile rail is off and the sequencer holds the clamps closed: tie the pass input
# of every clamp gate low, so that no tile output reaches the always-on logic.
# This file is read first, because the functional constraints pick the port
# budgets' reference register with at_mean_arrival: that register must be one
# whose clock the tied clamps leave running. Read after them, the tie stopped the
# clock of the register picked (a lane's staging flop behind its issue clock gate),
# and 1,301 inputs and 1,511 outputs went untimed.
set_case_analysis 0 [get_pins {g_lane*.u_clamp.g_gate*.u_and/B}]
