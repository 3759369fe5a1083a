# Bugleweed-FBC top, tiles off (read after the functional constraints)

# The tile rail is off and the sequencer holds the clamps closed: tie the pass input
# of every clamp gate low, so that no tile output reaches the always-on logic
set_case_analysis 0 [get_pins {g_lane*.u_clamp.g_gate*.u_and/B}]
