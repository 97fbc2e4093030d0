# Aspen-VWC

Aspen-VWC is the vertex writeback combiner of one GPU geometry engine, in the
ASAP7 PDK at 1.06 GHz (943 ps). It takes skinned-vertex exports as beats of
four lanes, converts each lane to an FP32, FP16, UNORM8 or SNORM8 record,
steers the records by a hash of their line address to four merge slices, merges
them into 64-byte lines and writes the lines to the L2 fabric in epoch order.
The merge slice `vwc_slice` is a hardened partition placed four times in the
top level `vwc`. Configuration is written over APB on its own 100 MHz clock.

<img src="runs/vwc_slice_final.png" width="360" alt="routed merge slice">

The picture is the merge slice after routing and fill (`make final-slice`,
record in `runs/slice_route.rst`): macros dark grey, ports red, the
registers of each unit in its own colour.

<img src="runs/vwc_final.png" width="600" alt="routed top level">

The top after its four ECO rounds, routing and fill (top run 20 in
`runs/top_route.rst`, drawn by `flow/pnr_image.tcl` and `flow/pnr_image.py`
from its final database): the four slices and the egress macros dark grey,
ports red, the top's registers by unit.

## Status

The design is not signed off. The slice has a recorded SIGNOFF PASS on the
GDS that the top holds (slice sign-off run 7). The top's last whole recorded
sign-off run is top run 7, on top run 20's layout (top run 14 with four ECO
rounds: the first delays the egress output clock gate, moves the lockup
latches and routes every net again; the second repairs hold and slew on the
routed extraction; the third clones two buffers of the ingress head gate's
tree and the leaf buffer of `rec_valid[1]`; the fourth moves `beat_format[0]`
to the leaf beside it and takes two hold buffers off `fab_ready`'s trunk):
SIGNOFF OPEN, with only slack open. Setup misses by 11.8 ps at SS in func (43
endpoints, 0.13 ns in all; top run 6: 28.1 ps, 137), from `fab_ready` into
the fabric output registers and from the slices' `evict_epoch[0]` into
`u_egress.pair_word`. Hold passes at every corner in both modes (+9.7 ps at
FF; top run 6: -1.6 ps). Port skew (40.8 ps against 47.15), clock-pin slew
(49.35 ps against 60), slew, routing, DRC, LVS, rtl, equivalence, the bench,
mutants, IR drop (1.951% against 2.0%), power (275.3 mW) and every other
check pass. A fifth ECO round with three new optional steps of the ECO fixed
the two worst families but made others worse (top run 21: -12.9 ps; top run
22, with a stricter pull step: -11.1 ps and a worse total; top runs 23 and
24, one step each: -12.8 and -16.1 ps). Each such round moved the long pack
path by 10 to 14 ps, more than is left to close, so top run 20 stands.
Routing the long nets of the paths under 15 ps again on M6 and M7, a new
stage of the flow that no level sets yet (`flow/promote_nets.tcl`), took
every `pair_word` and pack miss away and halved the endpoints under 15 ps,
but made the fabric output family worse (top run 25: -14.4 ps); with a
sixth ECO round's pulls that family stays at -13.9 ps (top run 26), and
the stage run again on that reads -15.2 ps (top run 27). That path ran
from `fab_ready` through three buffers and an `OA211x2` to each fabric
output register. Commit `8fb5bcb` changes the RTL for it: `fab_ready` now
reaches the output registers' clock gate through one gate, and the
registers have no hold multiplexer. Top run 28 builds the top on that RTL by
`make` from synthesis, on the signed-off slice's views: its global route
misses by 76.0 ps on 24 endpoints (top run 11's: 113.9 ps on 3,190), the
worst through that one gate, which stands 70 um from the clock gate; its
detailed route ended at 0 violations, and its ECO rounds had not ended at
this commit. Top run 20 and top sign-off run 7 therefore stay the top's
record, on the RTL before `8fb5bcb`.
The top's layout of record was made by the commands of the flow's stages
outside make, and is not the layout that `make` builds from this commit;
nor is the signed-off slice, whose clock tree and routes came from the
scripts of commit `6a69264`. The slice that `make` built from an empty folder
at commit `7518a08` missed setup by 16.0 ps at sign-off
(`runs/slice_route.rst`, release run). The ECO's setup repair swapped pins
and then timed the new pin without its wire; without swaps (commit
`a28370a`), a second round on a trial slice read +10.19 ps at sign-off's
timing (slice trial 5), but the slice that make builds from this commit has
not been run. Every miss stands in `signoff/pending`, with its figure and
cause.

RTL freeze: the RTL is frozen at commit `072ca10` (the fix of P12, the APB
response from flops, found by the top's first sign-off run). A later RTL change
needs a reason from a report, a review finding or a failing test. One has been
made since: commit `8fb5bcb`, the fabric output clock gate (reason: top
sign-off run 7's setup miss, 43 endpoints from `fab_ready` into the fabric
output registers, which ECO rounds and routing trials in top runs 21 to 27
did not close). The top's bench (15 of 15), mutants (2 of 2) and coverage
(4 of 4) passed on it in a scratch clone; the layout of record does not hold
it.

Figures come from the runs and commits named in the source column. Timing is
at SS (0.63 V, 100 C).

| target | specification | measured | source |
|---|---|---|---|
| setup slack, slice | 0 at sign-off | +5.25 ps, func at SS | `runs/signoff_runs.rst`, slice run 4 (ECO round of commit `85e2fbf`) |
| hold slack, slice | 0 at SS and FF | +9.7 ps at FF, +25.8 ps at SS, in func and shift | `runs/signoff_runs.rst`, slice run 4 (ECO round of commit `85e2fbf`) |
| setup and hold, top | 0 at sign-off | top run 20's layout (whole run): setup -11.8 ps (func, SS; TT and FF pass), 43 endpoints; hold +9.7 ps at FF, +14.5 ps at SS (func and shift); top run 19's: setup -28.1 ps, hold -1.6 ps | `runs/signoff_runs.rst`, top run 7 (commit `ad8206f`) and top run 6 (commit `fcdd871`) |
| setup slack at placement | at least -47 ps | slice +22.4 ps, top -18.1 ps | `runs/pnr_slice_placement.rst` run 4 (commit `5fe71ec`), `runs/pnr_top_placement.rst` run 7 (commit `1d580f2`) |
| clock-pin slew | at most 60 ps at TT | slice 45.9 ps; top run 20 49.35 ps (0 pins over), port skew 40.8 ps against 47.15; top run 19 49.31 ps, port skew 41.3 ps | `runs/signoff_runs.rst`, slice run 4, top runs 7 and 6 |
| slew | at most 0.32 ns | slice 0 pins over (worst 0.2881 ns); top run 20 0 pins over (worst 0.2835 ns); top run 19 0 pins over (worst 0.2818 ns) | `runs/signoff_runs.rst`, slice run 4, top runs 7 and 6 |
| FP16 records per 1,000 cycles | at least 4000 | 4000.0 | testbench `+test=virus`, CI on commit `29c809d`; sign-off runs slice 4 and top 1 (commit `9744e48`) |
| lines per 1,000 cycles | at least 500 | 500.1 | testbench `+test=virus`, CI on commit `29c809d`; sign-off runs slice 4 and top 1 (commit `9744e48`) |
| line latency | at most 14 cycles | 13 | testbench `+test=latency`, CI on commit `29c809d` |
| testbench | every run passes | 11 of 11 at both levels, from zero, all ones and random starts; top bench 15 of 15 on the APB change | `make check`, function steps, CI on commit `c568666`; random starts on commit `1ff56e2` (review table, P11); `signoff --only design,bench,coverage` on commit `072ca10` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make check`, coverage steps, CI on commit `29c809d`; sign-off runs slice 4 and top 1 (commit `9744e48`) |
| mutants | 26 of 30, 14 of 20 in control | top pass (two survivors), slice 28 and 16 (pass) | `signoff --only mutants` on commit `072ca10`; sign-off run slice 4 (commit `9744e48`) |
| SLVT share | at most 35% | slice 0.81%, top 5.96%, block 2.43% | `make check-slvt` of commit `65f8986` on slice run 5's and top run 20's layouts |
| slice outline | 54% utilization, aspect 1.5 to 2 | 191.7 x 120.69 um, 54.0% at the floorplan, 57.48% routed, aspect 1.59 | `make check-floorplan` of commit `85e2fbf` on slice run 4's layout |
| top outline | channels at most 12 um | 510.4 x 298.6 um, channels 11.772 um, 72.32% utilization | `make check-floorplan` of commit `65f8986` on top run 20's layout |
| scan | eight chains a level, shift through every chain | slice 891 to 892 flops a chain, top 4,937 to 4,938 shift cycles (through the slices), flushed on the final netlists | `make scan-sim-slice` on slice run 5's netlist (the same as run 4's), `make scan-sim-top` of commit `65f8986` on top run 20's |
| IR drop at virus power | 0.4% slice, 2.0% top, 2.4% flat | slice 0.312% at 46.48 mW; top 1.951% (13.7 mV) at 275.3 mW; flat 2.263% at `u_slice1` (estimates: macro power from the plan) | `runs/signoff_runs.rst`, slice runs 4 to 7, top run 7 (run 20's layout); `make flat-ir` of commit `65f8986` on top run 20 |

Closed: the specification and interface manual, the protocol models, the
RTL at full size and frozen, the testbench with coverage, the constraints,
scan stitching, the slice to GDS with a recorded SIGNOFF PASS, the top's
routing, DRC, LVS, IR drop, port skew, clock-pin slew, slew and hold (top
run 20, whole run), and CI. Open: the top's setup, flat timing,
the virus transitions on 40 internal buses, and the slice that `make`
builds from an empty folder, which `signoff/pending` lists. `make
signoff-slice` from an empty build (commit `7518a08`) ended SIGNOFF FAIL:
setup -16.0 ps and the rtl check's intermittent failure
(`runs/slice_route.rst`, release run); the top has not been built that way.

## Building and testing

The test command is `make check`, whose step groups `.ci/run` runs side by
side. It runs `signoff lock`, `signoff run --only lock,design,bench,mutants`
and `--only coverage` at both levels, the slice through global placement, the
placed-design check and its bad-input case, and `signoff run --early` on the
placed slice and on the synthesized top.

| command | what it does |
|---|---|
| `make check` | the CI checks above |
| `make model`, `make model-faults` | the two Murphi protocol models (rumur), and each unfixed review rule, which they must reject |
| `make synth-slice`, `make synth-top` | Yosys synthesis of each level |
| `make place-slice`, `make place-top` | floorplan, scan swap, power grid and placement |
| `make final-slice`, `make final-top` | scan chains, clock tree, routing, the ECO stage, fill, DEF, netlist, SPEF and GDS |
| `make eco-slice`, `make eco-top` | the ECO on the routed layout, two rounds at the slice and four at the top, each on the extraction of the round before: clock-pin slew at TT, then slew, setup and hold on extracted parasitics (at the top also the shift-mode hold between pclk and clk, the level's clock buffer clones, one clock pin move and two named hold buffers taken out), and drivers upsized where slew is still near the limit; with `PROMOTE_vwc` set (no level sets it), the top's long nets on its near-critical paths are then routed again on M6 and M7 (`flow/promote_nets.tcl`) |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | every level to GDS, `signoff run` on both, then the project's own checks below |
| `make scan-sim-slice`, `make scan-sim-top` | a pattern shifted through every chain of the final netlist (Icarus) |
| `make xsim-slice`, `make xsim-top` | four-state simulation: no handshake output unknown after both resets |
| `make check-slvt`, `make check-floorplan`, `make check-transitions` | SLVT share, outlines, aspect and channels, and the virus transitions on the internal buses |
| `make flat` | flat timing in `sta`, flat IR drop and the drop maps at 1.25 times virus power, from the sign-off runs of both levels |

Each of the project's own checks has a `-bad` target (for `make flat`,
`make flat-faults`) that shows it failing on a bad input from `tests/cases`.
A stage runs again when the content of its inputs changes. `build/` may be a
link to a folder elsewhere.

The tools needed are `signoff`, the project's sign-off command (only its
SIGNOFF PASS is sign-off), OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout and, for the protocol models, rumur (Debian package `rumur`). The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: units, floorplan, clocking, budgets, power virus, verification plan |
| `doc/interface.rst` | ports, registers, resets and ordering as a testbench sees them |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | the review table |
| `doc/protocol_models.rst` | the Murphi models, their findings and the rules they gave the RTL |
| `runs/runs.rst` | the table of runs, with a record of each run that decided something |
| `runs/signoff_runs.rst` | the full sign-off runs, with every miss and its cause |
| `runs/signoff.csv` | the main figures of the last full run of each level, written by `signoff run ... --record` |

Open items stand in `signoff/pending`.
