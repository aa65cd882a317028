# lobelia_dpi 1.0 GHz speed grade: sign-off configuration of the top level
include = "signoff/lobelia_dpi_1g.limits.toml"
design = "build/1g/design.json"
patience = 4

[files]
synth = "build/lobelia_dpi_1g/1_synth.v"
odb = "build/lobelia_dpi_1g/6_final.odb"
gds = "build/lobelia_dpi_1g/6_final.gds"

# The speed grade keeps the base top's die, core and pins, which the
# base revision's routed top gives.
[frozen]
start = "build/lobelia_dpi/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the speed grade is rebuilt in the base top's floorplan with its pins"

[[mode]]
name = "func"
sdc = ["constraints/speed_1g.sdc", "constraints/lobelia_dpi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lobelia_dpi.shift.sdc"]

[[macro]]
name = "dpi_slice"
lef = "build/dpi_slice_1g/abstract/dpi_slice.lef"
gds = "build/dpi_slice_1g/6_final.gds"
lib = { slow = "build/dpi_slice_1g/abstract/dpi_slice_SS.lib", typical = "build/dpi_slice_1g/abstract/dpi_slice_TT.lib", fast = "build/dpi_slice_1g/abstract/dpi_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["build/1g/src/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/1g/src/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains are stitched after global placement"

# register crossing and resets (Resets and the register crossing, in the
# design specification)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.front_request_q_reg", "u_regs.ack_sync.d_reg", "u_regs.core_idle_q_reg"]
reason = "the register request, acknowledge and idle report each cross in a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.front_addr_q[*]_reg", "u_regs.front_we_q_reg", "u_regs.front_wdata_q[*]_reg", "load_field[*]_reg",
        "load_index[*]_reg"]
reason = "address, write enable, write data and the decoded field and depth index are held while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata_q[*]_reg"]
reason = "read data is held while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.sync.stage[*]_reg"]
reason = "asserted at the port and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.sync.stage[*]_reg"]
reason = "asserted at the port and released through its own synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data is static in functional operation"
