# Slice partition limits, from the Nagano-DEP statement of work (Targets)
kind = "block"
kit = "asap7"

# Twice the planned 25,000 cells of one slice
cells = 50000

# The 2% static drop per rail is shared: 0.6% inside the slice, 1.4% in the core's own grid
[limits]
ir_drop_pct = 0.6

# Slices route M1 to M5, so the core can route over them on M6 and M7
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Each SRAM is counted at 3 mW for static drop
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# Core clock, functional mode: 1.11 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
