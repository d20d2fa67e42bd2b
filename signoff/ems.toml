include = ["signoff/ems.limits.toml", "signoff/ems_power.toml"]
design = "designs/ems.json"
patience = 4

[files]
synth = "build/ems/synth.v"
odb = "build/ems/final.odb"
gds = "build/ems/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "ems_port"
lef = "build/ems_port/ems_port.lef"
gds = "build/ems_port/final.gds"
lib = { slow = "build/ems_port/ems_port_SS.lib", typical = "build/ems_port/ems_port_TT.lib", fast = "build/ems_port/ems_port_FF.lib" }

# Scan ports in the functional mode are timed against their own chain's clock,
# with 30% of the core_clk period outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[mode]]
name = "func"
sdc = ["constraints/ems_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ems_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and chains are stitched after placement"
