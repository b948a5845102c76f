include = ["signoff/rxbuf.limits.toml", "signoff/rxbuf.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rxbuf/synth.v"
def = "build/rxbuf/final.def"
gds = "build/rxbuf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxbuf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxbuf.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "rxbuf_port"
lef = "build/rxbuf_port/views/rxbuf_port.lef"
gds = "build/rxbuf_port/final.gds"
lib = { slow = "build/rxbuf_port/views/rxbuf_port_SS.lib", typical = "build/rxbuf_port/views/rxbuf_port_TT.lib", fast = "build/rxbuf_port/views/rxbuf_port_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"
