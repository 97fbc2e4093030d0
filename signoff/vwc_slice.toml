include = "signoff/vwc_slice.limits.toml"
design = "designs/vwc_slice.json"
# every tool of the run gets three times its time-out: the rtl check of slice sign-off runs 5
# and 6 (full runs beside other work) left 18 registers undecided and 256 unmatched and
# failed, while the same check alone passed on the same files (runs, sign-off runs)
patience = 3

[files]
synth = "build/vwc_slice/1_synth.v"
odb = "build/vwc_slice/6_final.odb"
gds = "build/vwc_slice/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/vwc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vwc_slice_shift.sdc"]

# slice ports, 40% of the period outside the slice
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.3772]
output_ns = [0.0, 0.3772]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "evict_*"
modes = ["func"]
input_ns = [0.0, 0.3772]
output_ns = [0.0, 0.3772]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.3772]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.3772]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports, half the period of their clock
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every other port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clock and test_mode in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice reset arrives already bypassed for scan by the top, so the slice keeps test_mode only to match the test ports of the top"
