include = ["signoff/bpu_900.limits.toml", "signoff/bpu_bumps.toml"]
name = "bpu_900"
# The 900 MHz grade's copy of design.json, with clk at 1.111 ns, which make writes into
# the grade's build folder (scripts/grade_design.py)
design = "$build/design.json"
# The top carries four partitions and 34,000 cells of its own: every tool gets three
# times its default time-out.
patience = 3

# The grade's build folder, its flow folder and the top's flow variant; make passes its
# own work with -D
[vars]
build = "build/grade900"
work = "build/grade900/flow"
variant = "base"

# The SRAMs count at exactly 1.35 and 2.8125 mW: their Liberty copies without power
# figures (scripts/macro_power_views.py) plus power.macro_mw. These are estimates, the
# specification's 1.2 and 2.5 mW at 800 MHz scaled to 900 MHz as dynamic power. The
# sensor's own Liberty gives its 0.4 mW as leakage.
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
macro_mw.fakeram_256x64 = 1.35
macro_mw.fakeram7_64x256 = 2.8125

[files]
synth = "$work/results/asap7/bpu/base/1_2_yosys.v"
odb = "$work/results/asap7/bpu/$variant/6_final.odb"
gds = "$work/results/asap7/bpu/$variant/6_final.gds"

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "bpu_part/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement; the partitions' scan inputs now come from the top's own chain segments, and a partition reads them only while scan_en is 1, so they are held in the comparison, and scripts/scan_shift.py checks the chains"

# The SDCs take clk's period in ps from BPU_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/bpu_func.sdc"]
vars = { BPU_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift.sdc"]
vars = { BPU_PERIOD_PS = "1111" }

# The partition's layout and views, written by make part-final and part-views
[[macro]]
name = "bpu_part"
gds = "$work/results/asap7/bpu_part/base/6_final.gds"
lef = "$work/bpu_part/views/bpu_part.lef"
lib = { slow = "$work/bpu_part/views/bpu_part_slow.lib", typical = "$work/bpu_part/views/bpu_part_typical.lib", fast = "$work/bpu_part/views/bpu_part_fast.lib" }

# Port bits that no table reads
[[allow]]
what = "unread_input"
names = ["req_pc[16]", "req_pc[17]", "req_pc[36]", "req_pc[37]", "req_pc[38]", "req_pc[39]", "req_pc[40]", "req_pc[41]", "req_pc[42]",
         "upd_pc[16]", "upd_pc[17]", "upd_pc[36]", "upd_pc[37]", "upd_pc[38]", "upd_pc[39]", "upd_pc[40]", "upd_pc[41]", "upd_pc[42]"]
reason = "the index, set and tag hashes of doc/interface.rst read req_pc and upd_pc bits 0 to 15 and 18 to 35 only; the port keeps the full fetch-block address for the core"

# Crossings between clk and sensor_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_bridge.u_readout.held_toggle", "u_sensor_bridge.u_trim.acknowledge", "u_sensor_bridge.u_trim.request"]
reason = "two-flop synchronizers: the sample toggle into clk, the trim request into sensor_clk and its acknowledge back into clk"

[[crossing]]
scheme = "reset"
from = ["u_reset.sensor_reset", "u_reset.u_core_reset_sync.u_sync.q"]
reason = "each domain's reset reaches the other domain only through that domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_bridge.u_trim.send_trim", "u_sensor_bridge.u_trim.send_enable"]
to = ["u_sensor_bridge.u_trim.sensor_trim", "u_sensor_bridge.u_trim.sensor_enable"]
reason = "trim and enable are held in clk while the request toggles, and sensor_clk takes them only after the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_bridge.u_readout.held_data"]
to = ["u_sensor_bridge.u_readout.sensor_readout"]
reason = "the sample is held in sensor_clk from the falling edge that toggles held_toggle, and clk takes it only after the synchronized toggle changes"
