include = ["signoff/kunzite_wb.limits.toml", "flow/top/bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/shift.sdc"]

[[mode]]
name = "slices_off"
sdc = ["flow/top/slices_off.sdc"]

# PORT BUDGETS BEYOND THE LOCKED ONES
# hresetn is released in step with hclk, as the AHB inputs are.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "slices_off"]
input_ns = [0.0, 0.9]

# The rail request and the self-refresh holds go to the regulator and the PHY beside the DFI.
[[timing.port]]
name = ["pwr_rail_req", "pwr_sr_hold*"]
modes = ["func", "slices_off"]
output_ns = [0.0, 0.625]

# The chain ends are driven and read only in shift mode; in the functional modes they are held static,
# so 100 ps outside is left for the wire to the chip's scan pins.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "slices_off"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# In shift every port is timed against the 10 ns scan clock.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "wb_slice"
lef = "build/slice/views/wb_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/views/wb_slice_SS.lib", typical = "build/slice/views/wb_slice_TT.lib", fast = "build/slice/views/wb_slice_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and its three chains stitched by location after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["fab*_cmd_addr[0]", "fab*_cmd_addr[1]", "fab*_cmd_addr[2]", "fab*_cmd_addr[3]",
         "fab*_cmd_addr[4]", "fab*_cmd_addr[5]", "fab*_cmd_addr[38]", "fab*_cmd_addr[39]"]
reason = "the hash reads line address bits 37 to 6: every request is a whole 64-byte line, and the eight subchannels hold 256 GB, so bits 39 and 38 select no memory"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so only htrans[1] is read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
modes = ["func", "slices_off"]
reason = "asynchronous cluster reset, released through the two-stage reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_rail_good"]
reason = "the off-package regulator's power-good pin is asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request_q", "u_config_ctl.acknowledge_q", "u_config_ctl.load_wanted_q"]
reason = "four-phase request and acknowledge of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.command_q*", "u_ahb_regs.timing*_q*", "u_ahb_regs.policy_q*", "u_ahb_regs.queue_q*", "u_ahb_regs.drain_q*"]
reason = "register contents are held while the request is high and captured behind a clock gate enabled from the synchronised request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ctl.status_toggle_q", "u_ahb_regs.status_taken_q"]
reason = "toggle handshake of the status word: the ctl_clk side flips its toggle with each new word, the hclk side returns the toggle once it has taken the word, and each ends in a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config_ctl.status_word_q"]
reason = "the ctl_clk side loads a new status word only once the hclk side has returned the last toggle, and holds it while the hclk side captures it behind a clock gate enabled from the synchronised toggle, so every read returns one whole word; the gate is also enabled while hresetn is low, when the hclk copy takes its reset value and not the word"

[power]
workload = "test=workload"
# Each slice counts its own run's power with its ten register files at the 2.5 mW a macro that the
# requirements set, where their Liberty view gives 4.45 mW: 60.18 - 44.53 + 10 x 2.5 mW at TT.
macro_mw.wb_slice = 40.65
