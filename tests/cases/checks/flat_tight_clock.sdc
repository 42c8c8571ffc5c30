# ============================================================================
# flat_tight_clock.sdc : function mode with the core clock's margin eaten
# ============================================================================

source flow/sdc/bwca_func.sdc

# The setup uncertainty grows from 30 to 630 ps, far beyond the slack that
# the flow leaves at the slow corner, so setup must fail there.
set_clock_uncertainty -setup 630 [get_clocks clk_core]
