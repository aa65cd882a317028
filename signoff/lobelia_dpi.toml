# lobelia_dpi: sign-off configuration of the top level
include = "signoff/lobelia_dpi.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lobelia_dpi/1_synth.v"
odb = "build/lobelia_dpi/6_final.odb"
gds = "build/lobelia_dpi/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lobelia_dpi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lobelia_dpi.shift.sdc"]

[[macro]]
name = "dpi_slice"
lef = "build/dpi_slice/abstract/dpi_slice.lef"
gds = "build/dpi_slice/6_final.gds"
lib = { slow = "build/dpi_slice/abstract/dpi_slice_SS.lib", typical = "build/dpi_slice/abstract/dpi_slice_TT.lib", fast = "build/dpi_slice/abstract/dpi_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains are stitched after global placement"
