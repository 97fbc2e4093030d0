include = "signoff/vwc.limits.toml"
design = "design.json"
# the top holds four slices: every tool of the run gets three times its time-out
patience = 3

[vars]
slice_views = "build/vwc_slice"

[files]
synth = "build/vwc/1_synth.v"
odb = "build/vwc/6_final.odb"
gds = "build/vwc/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# the slice's views from its final layout; an early run may point slice_views at the placed abstract
[[macro]]
name = "vwc_slice"
lef = "$slice_views/vwc_slice.lef"
gds = "build/vwc_slice/6_final.gds"
lib = { slow = "$slice_views/vwc_slice_ss.lib", typical = "$slice_views/vwc_slice_tt.lib", fast = "$slice_views/vwc_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vwc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vwc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis; the stitching drives each slice's scan_in from the top's chain segment where the RTL ties it to 0, and the slice reads scan_in only at the scan inputs of its flops, which the slice's own equivalence check, holding only scan_en at 0, compares with its RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one wherever a chain changes clock or enters or leaves a slice, transparent while the launching clock is low"

[[coverage.exclude]]
module = "vwc_egress"
text = ["if (queued_valid) begin"]
reason = "read_valid is never 0 while queued_valid is 1. A slot is queued only while a read is valid, or by a pop of the oldest list in the cycle of a beat-1 read. Beat-1 reads and list links both fall in phase 1, so a list that is busy in that cycle was busy in the phase-0 cycle before, whose pop has already queued its head, and the oldest epoch cannot close while a read is valid. This is argued from the state transitions and has not been proved by a tool."

# resets, asynchronous at the pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer of its own clock, for assertion and release alike, and presetn also enters one on clk (u_apb_reset_clk), which keeps the core from taking a bundle while the pin is low"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan test both resets bypass their synchronizers through test_mode and are driven by the tester like any other shift-mode input"

# configuration and status transfers between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request", "u_cfg_sync.acknowledge", "u_cfg_sync.status_request", "u_cfg_sync.status_acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status transfers, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "the synchronized core reset enters a two-flop synchronizer on pclk, which clears the APB copies of LOADED and EPOCH_ERR while the core is held in reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.bundle_hold", "u_cfg_sync.status_hold"]
reason = "held unchanged while the request is up and taken on the rising edge of the synchronized request"


# feed points of the bumps, a 50 um checkerboard over the block: the M9 straps of each
# bump's own net under its 16 um pad, three points along each strap
[power]
sources.VDD = [
  ["M9", 4.580, 24.250], ["M9", 4.580, 30.250], ["M9", 4.580, 36.250], ["M9", 9.580, 24.250],
  ["M9", 9.580, 30.250], ["M9", 9.580, 36.250], ["M9", 14.580, 24.250], ["M9", 14.580, 30.250],
  ["M9", 14.580, 36.250], ["M9", 4.580, 124.250], ["M9", 4.580, 130.250], ["M9", 4.580, 136.250],
  ["M9", 9.580, 124.250], ["M9", 9.580, 130.250], ["M9", 9.580, 136.250], ["M9", 14.580, 124.250],
  ["M9", 14.580, 130.250], ["M9", 14.580, 136.250], ["M9", 4.580, 224.250], ["M9", 4.580, 230.250],
  ["M9", 4.580, 236.250], ["M9", 9.580, 224.250], ["M9", 9.580, 230.250], ["M9", 9.580, 236.250],
  ["M9", 14.580, 224.250], ["M9", 14.580, 230.250], ["M9", 14.580, 236.250], ["M9", 54.580, 74.250],
  ["M9", 54.580, 80.250], ["M9", 54.580, 86.250], ["M9", 59.580, 74.250], ["M9", 59.580, 80.250],
  ["M9", 59.580, 86.250], ["M9", 64.580, 74.250], ["M9", 64.580, 80.250], ["M9", 64.580, 86.250],
  ["M9", 54.580, 174.250], ["M9", 54.580, 180.250], ["M9", 54.580, 186.250], ["M9", 59.580, 174.250],
  ["M9", 59.580, 180.250], ["M9", 59.580, 186.250], ["M9", 64.580, 174.250], ["M9", 64.580, 180.250],
  ["M9", 64.580, 186.250], ["M9", 54.580, 274.250], ["M9", 54.580, 280.250], ["M9", 54.580, 286.250],
  ["M9", 59.580, 274.250], ["M9", 59.580, 280.250], ["M9", 59.580, 286.250], ["M9", 64.580, 274.250],
  ["M9", 64.580, 280.250], ["M9", 64.580, 286.250], ["M9", 104.580, 24.250], ["M9", 104.580, 30.250],
  ["M9", 104.580, 36.250], ["M9", 109.580, 24.250], ["M9", 109.580, 30.250], ["M9", 109.580, 36.250],
  ["M9", 114.580, 24.250], ["M9", 114.580, 30.250], ["M9", 114.580, 36.250], ["M9", 104.580, 124.250],
  ["M9", 104.580, 130.250], ["M9", 104.580, 136.250], ["M9", 109.580, 124.250], ["M9", 109.580, 130.250],
  ["M9", 109.580, 136.250], ["M9", 114.580, 124.250], ["M9", 114.580, 130.250], ["M9", 114.580, 136.250],
  ["M9", 104.580, 224.250], ["M9", 104.580, 230.250], ["M9", 104.580, 236.250], ["M9", 109.580, 224.250],
  ["M9", 109.580, 230.250], ["M9", 109.580, 236.250], ["M9", 114.580, 224.250], ["M9", 114.580, 230.250],
  ["M9", 114.580, 236.250], ["M9", 154.580, 74.250], ["M9", 154.580, 80.250], ["M9", 154.580, 86.250],
  ["M9", 159.580, 74.250], ["M9", 159.580, 80.250], ["M9", 159.580, 86.250], ["M9", 164.580, 74.250],
  ["M9", 164.580, 80.250], ["M9", 164.580, 86.250], ["M9", 154.580, 174.250], ["M9", 154.580, 180.250],
  ["M9", 154.580, 186.250], ["M9", 159.580, 174.250], ["M9", 159.580, 180.250], ["M9", 159.580, 186.250],
  ["M9", 164.580, 174.250], ["M9", 164.580, 180.250], ["M9", 164.580, 186.250], ["M9", 154.580, 274.250],
  ["M9", 154.580, 280.250], ["M9", 154.580, 286.250], ["M9", 159.580, 274.250], ["M9", 159.580, 280.250],
  ["M9", 159.580, 286.250], ["M9", 164.580, 274.250], ["M9", 164.580, 280.250], ["M9", 164.580, 286.250],
  ["M9", 204.580, 24.250], ["M9", 204.580, 30.250], ["M9", 204.580, 36.250], ["M9", 209.580, 24.250],
  ["M9", 209.580, 30.250], ["M9", 209.580, 36.250], ["M9", 214.580, 24.250], ["M9", 214.580, 30.250],
  ["M9", 214.580, 36.250], ["M9", 204.580, 124.250], ["M9", 204.580, 130.250], ["M9", 204.580, 136.250],
  ["M9", 209.580, 124.250], ["M9", 209.580, 130.250], ["M9", 209.580, 136.250], ["M9", 214.580, 124.250],
  ["M9", 214.580, 130.250], ["M9", 214.580, 136.250], ["M9", 204.580, 224.250], ["M9", 204.580, 230.250],
  ["M9", 204.580, 236.250], ["M9", 209.580, 224.250], ["M9", 209.580, 230.250], ["M9", 209.580, 236.250],
  ["M9", 214.580, 224.250], ["M9", 214.580, 230.250], ["M9", 214.580, 236.250], ["M9", 254.580, 74.250],
  ["M9", 254.580, 80.250], ["M9", 254.580, 86.250], ["M9", 259.580, 74.250], ["M9", 259.580, 80.250],
  ["M9", 259.580, 86.250], ["M9", 264.580, 74.250], ["M9", 264.580, 80.250], ["M9", 264.580, 86.250],
  ["M9", 254.580, 174.250], ["M9", 254.580, 180.250], ["M9", 254.580, 186.250], ["M9", 259.580, 174.250],
  ["M9", 259.580, 180.250], ["M9", 259.580, 186.250], ["M9", 264.580, 174.250], ["M9", 264.580, 180.250],
  ["M9", 264.580, 186.250], ["M9", 254.580, 274.250], ["M9", 254.580, 280.250], ["M9", 254.580, 286.250],
  ["M9", 259.580, 274.250], ["M9", 259.580, 280.250], ["M9", 259.580, 286.250], ["M9", 264.580, 274.250],
  ["M9", 264.580, 280.250], ["M9", 264.580, 286.250], ["M9", 304.580, 24.250], ["M9", 304.580, 30.250],
  ["M9", 304.580, 36.250], ["M9", 309.580, 24.250], ["M9", 309.580, 30.250], ["M9", 309.580, 36.250],
  ["M9", 314.580, 24.250], ["M9", 314.580, 30.250], ["M9", 314.580, 36.250], ["M9", 304.580, 124.250],
  ["M9", 304.580, 130.250], ["M9", 304.580, 136.250], ["M9", 309.580, 124.250], ["M9", 309.580, 130.250],
  ["M9", 309.580, 136.250], ["M9", 314.580, 124.250], ["M9", 314.580, 130.250], ["M9", 314.580, 136.250],
  ["M9", 304.580, 224.250], ["M9", 304.580, 230.250], ["M9", 304.580, 236.250], ["M9", 309.580, 224.250],
  ["M9", 309.580, 230.250], ["M9", 309.580, 236.250], ["M9", 314.580, 224.250], ["M9", 314.580, 230.250],
  ["M9", 314.580, 236.250], ["M9", 354.580, 74.250], ["M9", 354.580, 80.250], ["M9", 354.580, 86.250],
  ["M9", 359.580, 74.250], ["M9", 359.580, 80.250], ["M9", 359.580, 86.250], ["M9", 364.580, 74.250],
  ["M9", 364.580, 80.250], ["M9", 364.580, 86.250], ["M9", 354.580, 174.250], ["M9", 354.580, 180.250],
  ["M9", 354.580, 186.250], ["M9", 359.580, 174.250], ["M9", 359.580, 180.250], ["M9", 359.580, 186.250],
  ["M9", 364.580, 174.250], ["M9", 364.580, 180.250], ["M9", 364.580, 186.250], ["M9", 354.580, 274.250],
  ["M9", 354.580, 280.250], ["M9", 354.580, 286.250], ["M9", 359.580, 274.250], ["M9", 359.580, 280.250],
  ["M9", 359.580, 286.250], ["M9", 364.580, 274.250], ["M9", 364.580, 280.250], ["M9", 364.580, 286.250],
  ["M9", 404.580, 24.250], ["M9", 404.580, 30.250], ["M9", 404.580, 36.250], ["M9", 409.580, 24.250],
  ["M9", 409.580, 30.250], ["M9", 409.580, 36.250], ["M9", 414.580, 24.250], ["M9", 414.580, 30.250],
  ["M9", 414.580, 36.250], ["M9", 404.580, 124.250], ["M9", 404.580, 130.250], ["M9", 404.580, 136.250],
  ["M9", 409.580, 124.250], ["M9", 409.580, 130.250], ["M9", 409.580, 136.250], ["M9", 414.580, 124.250],
  ["M9", 414.580, 130.250], ["M9", 414.580, 136.250], ["M9", 404.580, 224.250], ["M9", 404.580, 230.250],
  ["M9", 404.580, 236.250], ["M9", 409.580, 224.250], ["M9", 409.580, 230.250], ["M9", 409.580, 236.250],
  ["M9", 414.580, 224.250], ["M9", 414.580, 230.250], ["M9", 414.580, 236.250], ["M9", 454.580, 74.250],
  ["M9", 454.580, 80.250], ["M9", 454.580, 86.250], ["M9", 459.580, 74.250], ["M9", 459.580, 80.250],
  ["M9", 459.580, 86.250], ["M9", 464.580, 74.250], ["M9", 464.580, 80.250], ["M9", 464.580, 86.250],
  ["M9", 454.580, 174.250], ["M9", 454.580, 180.250], ["M9", 454.580, 186.250], ["M9", 459.580, 174.250],
  ["M9", 459.580, 180.250], ["M9", 459.580, 186.250], ["M9", 464.580, 174.250], ["M9", 464.580, 180.250],
  ["M9", 464.580, 186.250], ["M9", 454.580, 274.250], ["M9", 454.580, 280.250], ["M9", 454.580, 286.250],
  ["M9", 459.580, 274.250], ["M9", 459.580, 280.250], ["M9", 459.580, 286.250], ["M9", 464.580, 274.250],
  ["M9", 464.580, 280.250], ["M9", 464.580, 286.250], ["M9", 504.580, 24.250], ["M9", 504.580, 30.250],
  ["M9", 504.580, 36.250], ["M9", 509.580, 24.250], ["M9", 509.580, 30.250], ["M9", 509.580, 36.250],
  ["M9", 514.580, 24.250], ["M9", 514.580, 30.250], ["M9", 514.580, 36.250], ["M9", 504.580, 124.250],
  ["M9", 504.580, 130.250], ["M9", 504.580, 136.250], ["M9", 509.580, 124.250], ["M9", 509.580, 130.250],
  ["M9", 509.580, 136.250], ["M9", 514.580, 124.250], ["M9", 514.580, 130.250], ["M9", 514.580, 136.250],
  ["M9", 504.580, 224.250], ["M9", 504.580, 230.250], ["M9", 504.580, 236.250], ["M9", 509.580, 224.250],
  ["M9", 509.580, 230.250], ["M9", 509.580, 236.250], ["M9", 514.580, 224.250], ["M9", 514.580, 230.250],
  ["M9", 514.580, 236.250],
]
sources.VSS = [
  ["M9", 7.080, 74.250], ["M9", 7.080, 80.250], ["M9", 7.080, 86.250], ["M9", 12.080, 74.250],
  ["M9", 12.080, 80.250], ["M9", 12.080, 86.250], ["M9", 17.080, 74.250], ["M9", 17.080, 80.250],
  ["M9", 17.080, 86.250], ["M9", 7.080, 174.250], ["M9", 7.080, 180.250], ["M9", 7.080, 186.250],
  ["M9", 12.080, 174.250], ["M9", 12.080, 180.250], ["M9", 12.080, 186.250], ["M9", 17.080, 174.250],
  ["M9", 17.080, 180.250], ["M9", 17.080, 186.250], ["M9", 7.080, 274.250], ["M9", 7.080, 280.250],
  ["M9", 7.080, 286.250], ["M9", 12.080, 274.250], ["M9", 12.080, 280.250], ["M9", 12.080, 286.250],
  ["M9", 17.080, 274.250], ["M9", 17.080, 280.250], ["M9", 17.080, 286.250], ["M9", 57.080, 24.250],
  ["M9", 57.080, 30.250], ["M9", 57.080, 36.250], ["M9", 62.080, 24.250], ["M9", 62.080, 30.250],
  ["M9", 62.080, 36.250], ["M9", 67.080, 24.250], ["M9", 67.080, 30.250], ["M9", 67.080, 36.250],
  ["M9", 57.080, 124.250], ["M9", 57.080, 130.250], ["M9", 57.080, 136.250], ["M9", 62.080, 124.250],
  ["M9", 62.080, 130.250], ["M9", 62.080, 136.250], ["M9", 67.080, 124.250], ["M9", 67.080, 130.250],
  ["M9", 67.080, 136.250], ["M9", 57.080, 224.250], ["M9", 57.080, 230.250], ["M9", 57.080, 236.250],
  ["M9", 62.080, 224.250], ["M9", 62.080, 230.250], ["M9", 62.080, 236.250], ["M9", 67.080, 224.250],
  ["M9", 67.080, 230.250], ["M9", 67.080, 236.250], ["M9", 107.080, 74.250], ["M9", 107.080, 80.250],
  ["M9", 107.080, 86.250], ["M9", 112.080, 74.250], ["M9", 112.080, 80.250], ["M9", 112.080, 86.250],
  ["M9", 117.080, 74.250], ["M9", 117.080, 80.250], ["M9", 117.080, 86.250], ["M9", 107.080, 174.250],
  ["M9", 107.080, 180.250], ["M9", 107.080, 186.250], ["M9", 112.080, 174.250], ["M9", 112.080, 180.250],
  ["M9", 112.080, 186.250], ["M9", 117.080, 174.250], ["M9", 117.080, 180.250], ["M9", 117.080, 186.250],
  ["M9", 107.080, 274.250], ["M9", 107.080, 280.250], ["M9", 107.080, 286.250], ["M9", 112.080, 274.250],
  ["M9", 112.080, 280.250], ["M9", 112.080, 286.250], ["M9", 117.080, 274.250], ["M9", 117.080, 280.250],
  ["M9", 117.080, 286.250], ["M9", 157.080, 24.250], ["M9", 157.080, 30.250], ["M9", 157.080, 36.250],
  ["M9", 162.080, 24.250], ["M9", 162.080, 30.250], ["M9", 162.080, 36.250], ["M9", 167.080, 24.250],
  ["M9", 167.080, 30.250], ["M9", 167.080, 36.250], ["M9", 157.080, 124.250], ["M9", 157.080, 130.250],
  ["M9", 157.080, 136.250], ["M9", 162.080, 124.250], ["M9", 162.080, 130.250], ["M9", 162.080, 136.250],
  ["M9", 167.080, 124.250], ["M9", 167.080, 130.250], ["M9", 167.080, 136.250], ["M9", 157.080, 224.250],
  ["M9", 157.080, 230.250], ["M9", 157.080, 236.250], ["M9", 162.080, 224.250], ["M9", 162.080, 230.250],
  ["M9", 162.080, 236.250], ["M9", 167.080, 224.250], ["M9", 167.080, 230.250], ["M9", 167.080, 236.250],
  ["M9", 207.080, 74.250], ["M9", 207.080, 80.250], ["M9", 207.080, 86.250], ["M9", 212.080, 74.250],
  ["M9", 212.080, 80.250], ["M9", 212.080, 86.250], ["M9", 217.080, 74.250], ["M9", 217.080, 80.250],
  ["M9", 217.080, 86.250], ["M9", 207.080, 174.250], ["M9", 207.080, 180.250], ["M9", 207.080, 186.250],
  ["M9", 212.080, 174.250], ["M9", 212.080, 180.250], ["M9", 212.080, 186.250], ["M9", 217.080, 174.250],
  ["M9", 217.080, 180.250], ["M9", 217.080, 186.250], ["M9", 207.080, 274.250], ["M9", 207.080, 280.250],
  ["M9", 207.080, 286.250], ["M9", 212.080, 274.250], ["M9", 212.080, 280.250], ["M9", 212.080, 286.250],
  ["M9", 217.080, 274.250], ["M9", 217.080, 280.250], ["M9", 217.080, 286.250], ["M9", 257.080, 24.250],
  ["M9", 257.080, 30.250], ["M9", 257.080, 36.250], ["M9", 262.080, 24.250], ["M9", 262.080, 30.250],
  ["M9", 262.080, 36.250], ["M9", 267.080, 24.250], ["M9", 267.080, 30.250], ["M9", 267.080, 36.250],
  ["M9", 257.080, 124.250], ["M9", 257.080, 130.250], ["M9", 257.080, 136.250], ["M9", 262.080, 124.250],
  ["M9", 262.080, 130.250], ["M9", 262.080, 136.250], ["M9", 267.080, 124.250], ["M9", 267.080, 130.250],
  ["M9", 267.080, 136.250], ["M9", 257.080, 224.250], ["M9", 257.080, 230.250], ["M9", 257.080, 236.250],
  ["M9", 262.080, 224.250], ["M9", 262.080, 230.250], ["M9", 262.080, 236.250], ["M9", 267.080, 224.250],
  ["M9", 267.080, 230.250], ["M9", 267.080, 236.250], ["M9", 307.080, 74.250], ["M9", 307.080, 80.250],
  ["M9", 307.080, 86.250], ["M9", 312.080, 74.250], ["M9", 312.080, 80.250], ["M9", 312.080, 86.250],
  ["M9", 317.080, 74.250], ["M9", 317.080, 80.250], ["M9", 317.080, 86.250], ["M9", 307.080, 174.250],
  ["M9", 307.080, 180.250], ["M9", 307.080, 186.250], ["M9", 312.080, 174.250], ["M9", 312.080, 180.250],
  ["M9", 312.080, 186.250], ["M9", 317.080, 174.250], ["M9", 317.080, 180.250], ["M9", 317.080, 186.250],
  ["M9", 307.080, 274.250], ["M9", 307.080, 280.250], ["M9", 307.080, 286.250], ["M9", 312.080, 274.250],
  ["M9", 312.080, 280.250], ["M9", 312.080, 286.250], ["M9", 317.080, 274.250], ["M9", 317.080, 280.250],
  ["M9", 317.080, 286.250], ["M9", 357.080, 24.250], ["M9", 357.080, 30.250], ["M9", 357.080, 36.250],
  ["M9", 362.080, 24.250], ["M9", 362.080, 30.250], ["M9", 362.080, 36.250], ["M9", 367.080, 24.250],
  ["M9", 367.080, 30.250], ["M9", 367.080, 36.250], ["M9", 357.080, 124.250], ["M9", 357.080, 130.250],
  ["M9", 357.080, 136.250], ["M9", 362.080, 124.250], ["M9", 362.080, 130.250], ["M9", 362.080, 136.250],
  ["M9", 367.080, 124.250], ["M9", 367.080, 130.250], ["M9", 367.080, 136.250], ["M9", 357.080, 224.250],
  ["M9", 357.080, 230.250], ["M9", 357.080, 236.250], ["M9", 362.080, 224.250], ["M9", 362.080, 230.250],
  ["M9", 362.080, 236.250], ["M9", 367.080, 224.250], ["M9", 367.080, 230.250], ["M9", 367.080, 236.250],
  ["M9", 407.080, 74.250], ["M9", 407.080, 80.250], ["M9", 407.080, 86.250], ["M9", 412.080, 74.250],
  ["M9", 412.080, 80.250], ["M9", 412.080, 86.250], ["M9", 417.080, 74.250], ["M9", 417.080, 80.250],
  ["M9", 417.080, 86.250], ["M9", 407.080, 174.250], ["M9", 407.080, 180.250], ["M9", 407.080, 186.250],
  ["M9", 412.080, 174.250], ["M9", 412.080, 180.250], ["M9", 412.080, 186.250], ["M9", 417.080, 174.250],
  ["M9", 417.080, 180.250], ["M9", 417.080, 186.250], ["M9", 407.080, 274.250], ["M9", 407.080, 280.250],
  ["M9", 407.080, 286.250], ["M9", 412.080, 274.250], ["M9", 412.080, 280.250], ["M9", 412.080, 286.250],
  ["M9", 417.080, 274.250], ["M9", 417.080, 280.250], ["M9", 417.080, 286.250], ["M9", 457.080, 24.250],
  ["M9", 457.080, 30.250], ["M9", 457.080, 36.250], ["M9", 462.080, 24.250], ["M9", 462.080, 30.250],
  ["M9", 462.080, 36.250], ["M9", 467.080, 24.250], ["M9", 467.080, 30.250], ["M9", 467.080, 36.250],
  ["M9", 457.080, 124.250], ["M9", 457.080, 130.250], ["M9", 457.080, 136.250], ["M9", 462.080, 124.250],
  ["M9", 462.080, 130.250], ["M9", 462.080, 136.250], ["M9", 467.080, 124.250], ["M9", 467.080, 130.250],
  ["M9", 467.080, 136.250], ["M9", 457.080, 224.250], ["M9", 457.080, 230.250], ["M9", 457.080, 236.250],
  ["M9", 462.080, 224.250], ["M9", 462.080, 230.250], ["M9", 462.080, 236.250], ["M9", 467.080, 224.250],
  ["M9", 467.080, 230.250], ["M9", 467.080, 236.250], ["M9", 507.080, 74.250], ["M9", 507.080, 80.250],
  ["M9", 507.080, 86.250], ["M9", 512.080, 74.250], ["M9", 512.080, 80.250], ["M9", 512.080, 86.250],
  ["M9", 517.080, 74.250], ["M9", 517.080, 80.250], ["M9", 517.080, 86.250], ["M9", 507.080, 174.250],
  ["M9", 507.080, 180.250], ["M9", 507.080, 186.250], ["M9", 512.080, 174.250], ["M9", 512.080, 180.250],
  ["M9", 512.080, 186.250], ["M9", 517.080, 174.250], ["M9", 517.080, 180.250], ["M9", 517.080, 186.250],
  ["M9", 507.080, 274.250], ["M9", 507.080, 280.250], ["M9", 507.080, 286.250], ["M9", 512.080, 274.250],
  ["M9", 512.080, 280.250], ["M9", 512.080, 286.250], ["M9", 517.080, 274.250], ["M9", 517.080, 280.250],
  ["M9", 517.080, 286.250],
]
