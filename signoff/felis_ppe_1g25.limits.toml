# ----------------------------------------------------------------------------
# felis_ppe_1g25.limits.toml     FELIS-PPE 1.25 GHz grade limits
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                       # twice the 50,000-cell estimate

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 3.0                    # per rail

[routing]
top_layer        = "M7"              # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x128 = 3.98 } # each memory reading every cycle, 3.5 mW scaled from 1.1 to 1.25 GHz

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 0.800                 # crossings and asynchronous inputs, one clk_core period

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.800               # 1.25 GHz grade
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name   = ["clk_core", "hclk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name     = ["probe_*"]
modes    = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name      = ["pred_*", "win_*"]
modes     = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name      = ["trig_*"]
modes     = ["func"]
output_ns = [0.0, 0.455]
load_ff   = 8.0                      # long route to the central stop logic

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]             # scan ports while functional
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_samples_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_max_trigger_latency_cycles"
max    = 15

[[goal]]
figure = "trigger_latency_spread_cycles"
value  = "bench_max_trigger_latency_cycles - bench_min_trigger_latency_cycles"
max    = 0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 35404                       # 230.445 x 153.630 um die, 48% starting utilization at RTL freeze
