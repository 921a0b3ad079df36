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

# PORT BUDGETS
# The slice boundary is registered on both sides. Inputs and handshake outputs leave 470 ps of the
# cycle to the top's wires; DFI outputs get 200 ps inside the slice (1.25 - 0.03 - 0.20 = 1.02 ns
# outside), as the plan's budget table sets.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["req_*", "cfg_*", "pwr_run", "pwr_sr_req", "rst_n"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["req_ready", "wr_credit", "pwr_state*", "pwr_idle"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["dfi_*", "rtag_*"]
modes = ["func"]
output_ns = [0.0, 1.02]
load_ff = 10.0

[[timing.port]]
name = ["dfi_*", "rtag_*"]
modes = ["shift"]
output_ns = [0.0, 0.75]
load_ff = 10.0

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.75]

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
