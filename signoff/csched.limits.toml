# ----------------------------------------------------------------------------
# csched.limits.toml    Specification limits of the scheduler block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
mode                          = "full"
macro_mw.fakeregfile_64x64    = 2.0
macro_mw.fakeram7_256x34      = 2.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "sched_clk"
modes          = ["full"]
period_ns      = 1.25
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name           = "sched_clk"
modes          = ["reduced"]
period_ns      = 2.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name           = "clk_full"
modes          = ["full", "reduced", "shift"]
period_ns      = 1.25
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name           = "clk_reduced"
modes          = ["full", "reduced", "shift"]
period_ns      = 2.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name           = "pclk"
modes          = ["full", "reduced", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.01, 0.3]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.01, 0.3]

# ----------------------------------------------------------------------------
# Port budgets, full rate
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["telem_*", "cmpl*"]
modes    = ["full"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = ["grant_*"]
modes     = ["full"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name      = ["desc_*"]
modes     = ["full"]
input_ns  = [0.0, 0.69]
output_ns = [0.0, 0.69]
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Port budgets, reduced rate
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["telem_*", "cmpl*"]
modes    = ["reduced"]
input_ns = [0.0, 0.8]

[[timing.port]]
name      = ["grant_*"]
modes     = ["reduced"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name      = ["desc_*"]
modes     = ["reduced"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Port budgets, APB and scan shift
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["apb_*"]
modes     = ["full", "reduced"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
modes   = ["full", "reduced", "shift"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_grants_per_kcycle"
min    = 1000

[[goal]]
figure = "sample_to_grant_margin"
value  = "bench_max_sample_to_grant_cycles - bench_refresh_cycles"
max    = 11

# Outline frozen with the RTL: die 359.640 x 79.920 um, 4.5:1 from 53% utilization
[[goal]]
figure = "die_area_um2"
min    = 28742.0
max    = 28743.0
