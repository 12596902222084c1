# Prediction partition (bpu_part), placed four times in bpu, at the 900 MHz
# grade. These limits are the project's own: the specification's at the
# 900 MHz period. Port budgets of the partition are derived by the project
# from the top-level floorplan and are not given here.
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 0.5              # the partition's share of the 2% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.038]

# Outline at RTL freeze: the partition die at 54% starting utilization,
# with 0.5% for the placement grid
[[goal]]
figure = "die_area_um2"
max = 17100
