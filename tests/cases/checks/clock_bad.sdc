# ============================================================================
# clock_bad.sdc : core clock alone, for an unbuilt tree
# ============================================================================

create_clock -name clk -period 1157.4 [get_ports clk]
