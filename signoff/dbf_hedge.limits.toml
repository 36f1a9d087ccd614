kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# FUNCTIONAL CLOCK
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.712
uncertainty_ns = [0.008, 0.021]

# SCAN SHIFT CLOCK
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]
