include = "signoff/wb_slice.limits.toml"
design = "designs/wb_slice.json"
patience = 3

[files]
synth = "build/slice/1_synth.v"
odb = "build/slice/final.odb"
gds = "build/slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/slice/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by location after placement"

[power]
workload = "test=workload"

[[coverage.exclude]]
module = "wb_power"
text = ["default: state <= HALTED;"]
reason = "the state register only takes the codes that the sequence assigns, so no input reaches the default arm"
