include = ["signoff/bpu.limits.toml", "signoff/bpu_bumps.toml"]
design = "design.json"

# The flow's build folder and the top's flow variant; make passes its own with -D
[vars]
work = "build/flow"
variant = "base"

# The SRAMs count at exactly 1.2 and 2.5 mW: their Liberty copies without power
# figures (scripts/macro_power_views.py) plus power.macro_mw. The sensor's own Liberty
# gives its 0.4 mW as leakage.
[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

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
macro_mw.fakeram7_64x256 = 2.5

[files]
synth = "$work/results/asap7/bpu/base/1_2_yosys.v"
odb = "$work/results/asap7/bpu/$variant/6_final.odb"
gds = "$work/results/asap7/bpu/$variant/6_final.gds"

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

[[mode]]
name = "func"
sdc = ["constraints/bpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift.sdc"]

# The partition's layout and views, written by make part-final and part-views
[[macro]]
name = "bpu_part"
gds = "$work/results/asap7/bpu_part/base/6_final.gds"
lef = "$work/bpu_part/views/bpu_part.lef"
lib = { slow = "$work/bpu_part/views/bpu_part_slow.lib", typical = "$work/bpu_part/views/bpu_part_typical.lib", fast = "$work/bpu_part/views/bpu_part_fast.lib" }
