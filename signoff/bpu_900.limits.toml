# Branch prediction unit, top level (bpu), with four bpu_part partitions
# and the droop and thermal sensor, at the 900 MHz grade. These limits are
# the project's own: the specification's at the 900 MHz period, with each
# port budget kept as its share of the period.
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the planned 15,000 of the top's own

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # core, 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "sensor_clk"
modes = ["func"]
period_ns = 10.0               # sensor sample clock, asynchronous to clk
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.038]

[timing]
max_delay_ns = 1.111           # longest bound on a crossing or asynchronous input

# Port budgets in percent of the delay's clock: the specification's 500, 560,
# 680 and 625 ps of the 1250 ps period. sensor_rst_n counts from sensor_clk.
# North: fetch request and prediction
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 44.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["pred_*"]
modes = ["func"]
output_pct = [0.0, 44.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# South: update and configuration packets from the back end
[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_pct = [0.0, 54.4]
output_pct = [0.0, 54.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# West: sensor readout on the core clock
[[timing.port]]
name = ["sensor_readout*"]
modes = ["func"]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every other port
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput and latency, from the workload run's FIGURE lines
[[goal]]
figure = "bench_refused_updates"
max = 0

[[goal]]
figure = "bench_max_latency_cycles"
max = 6

[[goal]]
figure = "bench_offered_request_pct"
min = 75

[[goal]]
figure = "bench_offered_update_pct"
min = 10

[[goal]]
figure = "bench_back_to_back_accept_pct"
min = 100

# Outline at RTL freeze: the 3:2 die that four partitions at 54% starting
# utilization and the column give, with 0.5% for the placement grid
[[goal]]
figure = "die_area_um2"
max = 86700
