include = "signoff/bpu_part.limits.toml"
design = "designs/bpu_part.json"

# The flow's build folder; make passes its own with -D work=...
[vars]
work = "build/flow"

# The SRAM counts at exactly 1.2 mW: its Liberty copy without power figures
# (scripts/macro_power_views.py) plus power.macro_mw.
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
macro_mw.fakeram_256x64 = 1.2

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

[[mode]]
name = "func"
sdc = ["constraints/bpu_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_part_shift.sdc"]

# Port budgets of the functional mode, from the top's floorplan
[[timing.port]]
name = ["lookup_*", "update_valid", "update_weight_*", "update_taken*", "update_tag*", "update_alloc*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["update_credit", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.650]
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
