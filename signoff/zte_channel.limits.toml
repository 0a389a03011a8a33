# Quornet-ZTE channel partition: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 34000                  # twice the planned 17,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.121             # 82.5 MHz
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.36]

[routing]
top_layer = "met4"
top_supply_layer = "met4"
