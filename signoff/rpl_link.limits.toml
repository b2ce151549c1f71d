# ==========================================================================
# rpl_link.limits.toml  Replay partition limits from the specification
# ==========================================================================

kind  = "block"
kit   = "asap7"

# cells is a ceiling on synthesized cells, about twice the planned size
# (about 24,000), because synthesis settings alone move the count by half
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram7_256x32 = 1.2

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------

# Outline at RTL freeze: 54% starting utilization at 1.2:1 on the frozen
# netlist gives 18,097 um2, and the goal leaves 0.5% for row snapping
[[goal]]
figure = "die_area_um2"
max    = 18200.0
