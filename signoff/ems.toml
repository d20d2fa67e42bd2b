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

# Clock-domain crossings of the top. The register ring runs on ring_clk and the registers on
# core_clk; they meet in a four-phase handshake in which the node holds the operation, address
# and data while its request is up, and the registers hold the read data while their
# acknowledge is up.
[[crossing]]
scheme = "synchroniser"
from = ["access_request_reg", "access_acknowledge_reg"]
reason = "the handshake's request enters core_clk and its acknowledge enters ring_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["access_address[*]_reg", "access_write_reg", "access_data[*]_reg"]
reason = "the node holds the operation, address and data from before its request rises until the acknowledge returns; the registers read them only in the strobe cycle that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["read_data[*]_reg"]
reason = "the registers load the read data before raising the acknowledge and hold it until the request falls; the node takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1_reg", "u_ring_reset_sync.stage2_reg"]
reason = "the ring reset is asserted asynchronously and released through the ring_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_reg", "u_core_reset_sync.stage2_reg"]
reason = "the core reset is asserted asynchronously and released through the core_clk reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_port*.core_rst_n"]
reason = "each partition takes the raw core reset and releases it through its own core_clk reset synchronizer, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_port*.rx_rst_n"]
reason = "each lane reset goes straight to its partition, which synchronizes it into the lane's rx_clk; the partition's sign-off checks that synchronizer"
