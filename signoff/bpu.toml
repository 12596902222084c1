include = "signoff/bpu.limits.toml"
design = "design.json"

# The flow's build folder; make passes its own with -D work=...
[vars]
work = "build/flow"

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "droop_thermal_sensor"
lef = "views/droop_thermal_sensor.lef"
lib = { slow = "views/droop_thermal_sensor_ss.lib", typical = "views/droop_thermal_sensor_tt.lib", fast = "views/droop_thermal_sensor_ff.lib" }
model = ["views/droop_thermal_sensor.v"]

[files]
synth = "$work/results/asap7/bpu/base/1_2_yosys.v"
odb = "$work/results/asap7/bpu/base/6_final.odb"
gds = "$work/results/asap7/bpu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift.sdc"]

# The partition's views, written by make part-abstract
[[macro]]
name = "bpu_part"
lef = "$work/bpu_part/views/bpu_part.lef"
lib = { slow = "$work/bpu_part/views/bpu_part_slow.lib", typical = "$work/bpu_part/views/bpu_part_typical.lib", fast = "$work/bpu_part/views/bpu_part_fast.lib" }
