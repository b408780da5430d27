# ============================================================================
# final_pre.tcl : M8 and M9 resistance for the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). They take 8.4 and 8.9 mohm/um, a little below M6 and
# M7.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
