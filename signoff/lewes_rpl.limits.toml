# ==========================================================================
# lewes_rpl.limits.toml  Top-level limits from the specification
# ==========================================================================

kind  = "block"
kit   = "asap7"

# cells is a ceiling on the top's own synthesized cells, about twice the
# planned size, because synthesis settings alone move the count by half. The
# planned size follows the first synthesis (4,798 cells), which came in below
# the requirements' estimate of about 15,000.
cells = 10000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64  = 2.5
fakeram7_128x64 = 2.0

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# --------------------------------------------------------------------------
# Port budgets, functional mode
# --------------------------------------------------------------------------

[[timing.port]]
name      = ["fab*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name      = ["adp*"]
modes     = ["func"]
input_ns  = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# --------------------------------------------------------------------------
# Port budgets, scan shift
# --------------------------------------------------------------------------

# The functional shares of the period, applied to the 10 ns shift clock
[[timing.port]]
name       = ["fab*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["adp*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["reg_*", "scan_*"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------

# Lowest link's transmitted rate in the workload run, printed as FIGURE link_gbps
[[goal]]
figure = "bench_link_gbps"
min    = 281.0

# Outline at RTL freeze: 4:1 with the four partitions in a row gives
# 106,296 um2, and the goal leaves 0.5% for row snapping
[[goal]]
figure = "die_area_um2"
max    = 106800.0
