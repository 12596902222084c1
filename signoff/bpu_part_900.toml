include = "signoff/bpu_part_900.limits.toml"
name = "bpu_part_900"
# The 900 MHz grade's copy of designs/bpu_part.json, with clk at 1.111 ns, which make
# writes into the grade's build folder (scripts/grade_design.py)
design = "$build/designs/bpu_part.json"

# The grade's build folder and its flow folder; make passes its own with -D work=...
[vars]
build = "build/grade900"
work = "build/grade900/flow"

# The SRAM counts at exactly 1.35 mW: its Liberty copy without power figures
# (scripts/macro_power_views.py) plus power.macro_mw. This is an estimate, the
# specification's 1.2 mW at 800 MHz scaled to 900 MHz as dynamic power.
[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

# The partition is simulated inside the top's bench, so the top's macros need models here.
[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]
lib = { slow = "build/views/fakeram7_64x256.lib", typical = "build/views/fakeram7_64x256.lib", fast = "build/views/fakeram7_64x256.lib" }

[[macro]]
name = "droop_thermal_sensor"
lef = "views/droop_thermal_sensor.lef"
lib = { slow = "views/droop_thermal_sensor_ss.lib", typical = "views/droop_thermal_sensor_tt.lib", fast = "views/droop_thermal_sensor_ff.lib" }
model = ["views/droop_thermal_sensor.v"]

[power]
macro_mw.fakeram_256x64 = 1.35

[files]
synth = "$work/results/asap7/bpu_part/base/1_2_yosys.v"
odb = "$work/results/asap7/bpu_part/base/6_final.odb"
gds = "$work/results/asap7/bpu_part/base/6_final.gds"

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

# The SDCs take clk's period in ps from BPU_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/bpu_part_func.sdc"]
vars = { BPU_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/bpu_part_shift.sdc"]
vars = { BPU_PERIOD_PS = "1111" }

# Port budgets of the functional mode, from the top's floorplan. The top's 300 ps of
# each input is wire and clock-to-output, the same at either grade. The outputs get the
# 1111 ps period less this side's 450 ps (result_*) and 600 ps (update_credit).
[[timing.port]]
name = ["lookup_*", "update_valid", "update_weight_*", "update_taken*", "update_tag*", "update_alloc*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.661]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["update_credit", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.511]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.511]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The tester gives every port 3 ns of the shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
