# ==============================================================================
# pfe.limits.toml         Masterton-PFE sign-off limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.5                   # static drop per rail

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941              # 1.0625 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0               # APB, 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "link*"                 # south: records, ordering reads, completions
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "flush_*"               # north: FLUSH requests and acknowledgments
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "apb_*"                 # east: APB, 4.0 ns of the 10 ns period
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power.macro_mw]
fakeram_256x64     = 1.5
fakeregfile_128x64 = 1.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_records_per_cycle"  # throughput run, record sources always valid
min    = 2.0

[[goal]]
figure = "bench_cycles_per_flush"   # throughput run, one FLUSH offered every 8 cycles
max    = 8.0

[[goal]]
figure = "bench_lookup_cycles"      # lookup run, worst bank
max    = 8

[[goal]]
figure = "die_area_um2"             # frozen outline: die 257.392 x 162.000 um,
max    = 41697.6                    # 53% of the free area at RTL freeze
