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

The top after routing and fill (top run 10 in `runs/top_route.rst`, drawn by
`flow/pnr_image.tcl` and `flow/pnr_image.py` from its final database): the
four slices and the egress macros dark grey, ports red, the top's registers
by unit.

## Status

The design is not signed off. The slice passes its full `signoff run`
(SIGNOFF PASS, slice run 4, after the second round of the ECO on its routed
layout). The top has its first routed layout, GDS and full sign-off run (top
run 1, SIGNOFF FAIL: 19 checks pass). Its misses are setup by up to 517 ps
and hold by up to 47 ps in func, the combinational APB read and a pclk to clk
hold path in shift, port skew at the fabric output registers, 267 slew pins,
six router shorts (which fail routing, LVS and DRC), M4 spacing markers over
one mirrored fakeram inside the slices (also in slice run 4's layout, in
windows that its own run did not draw), and IR drop of 4.47% against 2%. The
top was built on slice run 3's views, not on those of slice run 4. Its layout
was made outside make, by the commands of the flow's stages, and is not the
layout that `make` builds from this commit. Every miss stands in
`signoff/pending`, with its figure and cause.

RTL freeze: the RTL is frozen at commit `1ff56e2` (the fix of P11). A later
RTL change needs a reason from a report, a review finding or a failing test.

Figures come from the runs and commits named in the source column. Timing is
at SS (0.63 V, 100 C).

| target | specification | measured | source |
|---|---|---|---|
| setup slack, slice | 0 at sign-off | +5.25 ps, func at SS | `runs/signoff_runs.rst`, slice run 4 (ECO round of commit `85e2fbf`) |
| hold slack, slice | 0 at SS and FF | +9.7 ps at FF, +25.8 ps at SS, in func and shift | `runs/signoff_runs.rst`, slice run 4 (ECO round of commit `85e2fbf`) |
| setup and hold, top | 0 at sign-off | setup -517.2 ps (func, SS), hold -46.8 ps (func, FF), -312.6 ps (shift, SS) | `runs/signoff_runs.rst`, top run 1 (commit `9744e48`, layout of top run 10) |
| setup slack at placement | at least -47 ps | slice +22.4 ps, top -18.1 ps | `runs/pnr_slice_placement.rst` run 4 (commit `5fe71ec`), `runs/pnr_top_placement.rst` run 7 (commit `1d580f2`) |
| clock-pin slew | at most 60 ps at TT | slice 45.9 ps; top 51.0 ps | `runs/signoff_runs.rst`, slice run 4, top run 1 (commit `9744e48`) |
| slew | at most 0.32 ns | slice 0 pins over (worst 0.2881 ns); top 267 pins over (worst 0.933 ns) | `runs/signoff_runs.rst`, slice run 4, top run 1 (commit `9744e48`) |
| FP16 records per 1,000 cycles | at least 4000 | 4000.0 | testbench `+test=virus`, CI on commit `29c809d`; sign-off runs slice 4 and top 1 (commit `9744e48`) |
| lines per 1,000 cycles | at least 500 | 500.1 | testbench `+test=virus`, CI on commit `29c809d`; sign-off runs slice 4 and top 1 (commit `9744e48`) |
| line latency | at most 14 cycles | 13 | testbench `+test=latency`, CI on commit `29c809d` |
| testbench | every run passes | 11 of 11 at both levels, from zero, all ones and random starts | `make check`, function steps, CI on commit `29c809d`; random starts on commit `1ff56e2` (review table, P11) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make check`, coverage steps, CI on commit `29c809d`; sign-off runs slice 4 and top 1 (commit `9744e48`) |
| mutants | 26 of 30, 14 of 20 in control | top 29 and 19, slice 28 and 16 (pass) | sign-off runs slice 4 and top 1 (commit `9744e48`) |
| SLVT share | at most 35% | slice 0.81%, top 4.55%, block 1.99% | `make check-slvt` of commit `85e2fbf` on slice run 4's and top run 1's layouts |
| slice outline | 54% utilization, aspect 1.5 to 2 | 191.7 x 120.69 um, 54.0% at the floorplan, 57.48% routed, aspect 1.59 | `make check-floorplan` of commit `85e2fbf` on slice run 4's layout |
| top outline | channels at most 12 um | 501.8 x 298.6 um, channels 11.772 um, 73.63% utilization | `make check-floorplan` of commit `85e2fbf` on top run 1's layout |
| scan | eight chains a level, shift through every chain | slice 891 to 892 flops a chain, top 4,932 to 4,933 (through the slices), flushed on the final netlists | `make scan-sim-slice` of commit `ec1a883` on slice run 4's netlist, `make scan-sim-top` of commit `85e2fbf` on top run 1's (which holds slice run 3's) |
| IR drop at virus power | 0.4% slice, 2.0% top, 2.4% flat | slice 0.312% at 46.48 mW; top 4.47% at 282.52 mW, worst between the egress macros; flat 2.230% at the slices (estimates: macro power from the plan) | `runs/signoff_runs.rst`, slice run 4, top run 1 (its ir check again, on the present feed points of commit `3421d36`), `make flat-ir` of commit `3421d36` |

Closed: the specification and interface manual, the protocol models, the
RTL at full size and frozen, the testbench with coverage, the constraints,
scan stitching, the slice to GDS and SIGNOFF PASS, and CI. Open: the top's
timing, slew, IR drop and router shorts, the slices' M4 markers over the
mirrored fakeram, a top built on the signed slice, flat timing,
and the virus transitions on 40 internal buses, which `signoff/pending` lists.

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
| `make eco-slice`, `make eco-top` | the ECO on the routed layout, two rounds, each on the extraction of the round before (enabled for the slice only): clock-pin slew at TT, then slew, setup and hold on extracted parasitics, and drivers upsized where slew is still near the limit |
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
