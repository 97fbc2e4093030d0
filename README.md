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

The design is not signed off, and no layout holds the RTL at this commit.
The RTL has changed since its freeze (below) to mend five defects, and the
next layout of both levels, with the ECO rounds it needs and a whole sign-off
run of each, is still to be made. The last finished layouts hold the RTL of
commit `072ca10`: the slice's is slice run 5 (SIGNOFF PASS, slice sign-off
run 7) and the top's is top run 20 (SIGNOFF OPEN on slack alone, top sign-off
run 7: setup -11.8 ps at SS in func on 43 endpoints, hold +9.7 ps at FF;
`runs/signoff_runs.rst`). Every hand-off file that exists (GDS, netlists,
Liberty, LEF, SPEF) is of those layouts, so it has every defect that the
changes below mend.

Open against the RTL at this commit:

- The slice of this RTL has no finished layout. Two starts of make from an
  empty build folder reached detailed route with 0 violations
  (`runs/slice_route.rst`, release run of commit `94e5a39` and its second
  start). The second read setup -23.30 ps and hold -18.22 ps on its routed
  extraction, and its first ECO round repaired to +10.03 ps and +10.13 ps on
  its own estimate. Neither start finished its ECO rounds, so there is no
  final slice, no slice view and no slice sign-off of this RTL. The two
  starts parted at the global route (+0.20 ps and -22.87 ps after repair on
  the routed estimate, 2 um apart in wire).
- The top has not been laid out on this RTL. Its first placement with
  `PORT_CLOCK_GATE` (top runs 29 and 30, on interim slice views written from
  the slice's clock-tree database, `runs/top_route.rst`) showed that the tree
  builder moves and clones every clock gate that is not fixed: it cloned the
  fabric output gate away from `fab_ready` (-143.6 ps after the tree).
  `flow/cts.tcl` now fixes the held gate while the tree is built (commit
  `c27a2aa`). In top run 31 the gate stayed beside the pin, but the tree
  stage's setup repair began at -361.16 ps on its enable, because the gate's
  own clock pin is reached early by the insertion delay of its branch across
  the egress. The run did not reach global route, so `PORT_CLOCK_GATE` has no
  judged result yet.
- The Liberty views by mode (the slice's with `scan_en` and `test_mode` free,
  the top's for func and for shift) are written by the committed flow but
  have not been written on a final layout. Interim slice views from the
  clock-tree database, with the test pins free, carry the `scan_en` arcs.
- The gate-level runs have not been run on netlists of this RTL.
- Testbench sequences for the surviving mutants of `94e5a39` (commits
  `c63e62a` to `511fc41`) catch slice survivors 2, 13, 23, 94, 95 and 98 and
  top survivor 93 in local builds of the sign-off's mutated netlists. Slice
  18 and 104 survive because the mutant runs start the tag macro at all ones;
  slice 90 changes only a wait that the specification does not give; top 23,
  24, 92 and 95 have no better test yet (`runs/rtl_defects.rst`, tests for the
  surviving mutants). The sign-off's bench, coverage and mutants checks have
  not run on the new testbench; the twelve runs pass in a local build.
- `make signoff` has not passed from an empty build folder (`signoff/pending`,
  make_rebuild).

`flow/promote_nets.tcl` (long nets routed again on M6 and M7) and the ECO's
optional clone, move, skew and pull steps stay in the tree for the trials of
top runs 21 to 27; no level sets them except the pull, and the promote stage
last ran at commit `99433af` (top run 27).

RTL freeze: the RTL is frozen at commit `072ca10` (the fix of P12, the APB
response from flops, found by the top's first sign-off run). A later RTL change
needs a failing test or report as its reason. Changes since:

| commit | change | reason |
|---|---|---|
| `8fb5bcb` | fabric output registers behind a clock gate that `fab_ready` enables | top sign-off run 7's setup miss from `fab_ready` (design review P13) |
| `2f0e325` | a direct slice's line admitted only with both beats in its receive buffer | `+test=line_rate` failed: the fabric idled while complete lines waited |
| `e4f7637` | the conversion kind taken with the beat at the ingress | the FORMAT cases of `+test=formats` failed: held beats converted with later kinds |
| `b98c1ec` | the fence token no longer waits for the compare stage | the lone-slice sequence of `+test=fence_storm` hung with `evict_ready` one cycle in three |
| `2275256` | a 16-byte record that misses takes a free merge entry, unless `cfg_spill` is `MERGE_ENTRIES` - 1 or more | the whole-line FP32 beats of `+test=latency` left 20 to 21 cycles after the beat, against 14 |
| `d5cfddb` | an entry full by its own mask frees its way without an array read | the latency run's FP32 beat over a line with an array way left 15 cycles after the beat |
| `94e5a39` | the entry that the head's record merges does not spill, a 16-byte record that misses takes a free entry at every watermark, and an entry that a merge completes is sent in that cycle | at watermarks of `MERGE_ENTRIES` - 1 and more the latency run's FP32 beats left up to 21 cycles and its FP16 beat that completes a line up to 18 |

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
| FP16 records per 1,000 cycles | at least 4000 | 4000.0, and every beat taken in `+test=line_rate` at every phase | testbench `+test=virus` and `+test=line_rate`, `signoff --only bench` on commit `dc43548` |
| lines per 1,000 cycles | at least 500 | 500.1 | testbench `+test=virus`, `signoff --only bench` on commit `dc43548` |
| line latency | at most 14 cycles | 14 at every `WATERMARK` value (FP32 beats of four records 12 to 13, three 11 to 13, two 10 to 13; an FP16 beat that completes a line begun earlier 12 to 14; 9 to 14 for the other cases) | testbench `+test=latency` on the RTL of commit `94e5a39`, local Verilator build |
| testbench | every run passes | 12 of 12 at both levels on commit `94e5a39` (`FIGURE line_latency_cycles` 14), 12 of 12 on the testbench of `511fc41` in a local build (330,443 cycles), and in local builds at `MERGE_ENTRIES` 4 and 12; from zero, all ones and random starts on `1ff56e2` | `signoff --only bench,coverage,mutants` on `94e5a39` (local, both levels); review table, P11 |
| coverage | 90% of lines and branches | pass at both levels on `94e5a39`; one branch not reached at either level (`if (clear_hit[i])` in `vwc_merge.sv`, line 483); the testbench of `511fc41` reaches it 28 times in `+test=capacity` (scratch counter), and the check has not run on it | `signoff --only coverage` on `94e5a39` (local, both levels) |
| mutants | 26 of 30, 14 of 20 in control | slice 26 caught of 32 drawn (2 equivalent) and 15 of 20 in control (pass; survivors 2, 13, 18, 23, 90, 94, 95, 98, 104), top 28 of 31 (1 equivalent) and 17 of 21 in control (1 equivalent; pass; survivors 23, 24, 92, 93, 95); the testbench of `511fc41` catches slice 2, 13, 23, 94, 95, 98 and top 93 in local builds of the check's mutated netlists, and the check has not run on it | `signoff --only mutants` on `94e5a39` (local, both levels) |
| SLVT share | at most 35% | slice 0.81%, top 5.96%, block 2.43% | `make check-slvt` of commit `65f8986` on slice run 5's and top run 20's layouts |
| slice outline | 54% utilization, aspect 1.5 to 2 | 191.7 x 120.69 um, 54.0% at the floorplan, 57.48% routed, aspect 1.59 | `make check-floorplan` of commit `85e2fbf` on slice run 4's layout |
| top outline | channels at most 12 um | 510.4 x 298.6 um, channels 11.772 um, 72.32% utilization | `make check-floorplan` of commit `65f8986` on top run 20's layout |
| scan | eight chains a level, shift through every chain | slice 891 to 892 flops a chain, top 4,937 to 4,938 shift cycles (through the slices), flushed on the final netlists | `make scan-sim-slice` on slice run 5's netlist (the same as run 4's), `make scan-sim-top` of commit `65f8986` on top run 20's |
| IR drop at virus power | 0.4% slice, 2.0% top, 2.4% flat | slice 0.312% at 46.48 mW; top 1.951% (13.7 mV) at 275.3 mW; flat 2.263% at `u_slice1` (estimates: macro power from the plan) | `runs/signoff_runs.rst`, slice runs 4 to 7, top run 7 (run 20's layout); `make flat-ir` of commit `65f8986` on top run 20 |

Closed: the specification and interface manual, the protocol models, the
testbench with coverage, the constraints, scan stitching and CI. The slice's
SIGNOFF PASS and the top's routing, DRC, LVS, IR drop, port skew, clock-pin
slew, slew and hold (top run 20, whole run) hold for the RTL before commit
`8fb5bcb` and must be made again on the RTL at this commit. Open: the top's
setup, flat timing, the virus transitions on 40 internal buses and the build
from an empty folder, which `signoff/pending` lists.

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
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF (the top's for func and for shift, the slice's with the test pins free), netlist, SPEF and SDC of both levels in `build/handoff` |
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
| `runs/rtl_defects.rst` | the RTL defects found after the layout, their tests before and after each mend |
| `runs/signoff.csv` | the main figures of the last full run of each level, written by `signoff run ... --record` |

Open items stand in `signoff/pending`.
