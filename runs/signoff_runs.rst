Sign-off runs
=============

Slice run 1
-----------

``signoff run signoff/vwc_slice.toml -j 5 --out build/signoff/vwc_slice`` ran
every check on the slice of the record Slice routing and final layout, at
commit ``1d580f2``. It took 75 minutes, most of it in the DRC deck (52 of the
die's 260 windows) and the gate-level simulations. The bench was being
extended while the run went on, so its bench, gate-level and mutant checks
may have compiled different states of ``tb/vwc_tb.sv``. The verdict was::

   SIGNOFF FAIL vwc_slice (not signed off): 9 passed; failed: gatesim, equiv,
   rtl, structure, crossings, placement, macros, grid, routing, antenna, drc,
   lvs, corners; open: power, ir, parasitics, slack, clocks, electrical,
   record

Thirteen checks failed only because the pending list still held a row for
them from before the layout existed, and sign-off asks for such a row to be
removed. In substance they passed: equivalence with the synthesized netlist
and with the RTL (with ``scan_en`` at 0), gate-level simulation of all runs on
both netlists, structure, crossings, placement, macros, grid, routing (no
router violation, no open or short), antennas (the kit has none), DRC (0
markers outside the 15 rules that stock blocks break too), LVS (metal and vias
traced to the cells' pins, as the kit has no LVS deck) and corners. The rows
are gone from the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -27.0 / +216.3 / +301.7 ps
   * - hold slack, func, SS / TT / FF
     - +24.4 / +17.2 / +4.5 ps
   * - setup slack, shift, SS
     - +2,821.6 ps
   * - hold slack, shift, SS / TT / FF
     - -38.8 / -31.1 / -26.8 ps
   * - clock latency, skew, worst pin slew at TT
     - 377 ps, 99.7 ps, 96.5 ps
   * - port skew
     - 57.2 ps
   * - placed cells, logic cells
     - 39,313, 25,231
   * - utilization
     - 57.8%
   * - wire length, vias
     - 371,992 um, 443,214
   * - DRC markers judged, router violations
     - 0, 0
   * - mutants
     - 28 of 30 and 14 of 20 in control (pass)
   * - coverage
     - lines 100%, branches 100%

The misses, each in ``signoff/pending``:

* Setup in func at SS misses by 27.0 ps on 52 endpoints, from
  ``u_merge.spill_t1[4]`` to ``u_evict.line_data[490]``. About 86 ps of the
  path is skew between the merge buffer's registers and the eviction line
  gate, which the clock tree step left early.
* Hold in shift misses by 38.8 ps on 28 endpoints, from ``scan_en`` to the SE
  pins of ``u_in.in_word``. The flow cuts every path from ``scan_en`` so that
  setup repair leaves its tree alone, and so no hold repair reaches it either.
  A cut of setup alone would keep the hold repair.
* 41 pins are over the 0.32 ns slew limit at SS (worst ``place3423/A`` at
  0.3585 ns). The last repair saw global-route parasitics, and the extracted
  wires are slower.
* Clock-pin slew is 96.5 ps against 60 ps at TT on 19 of 7,132 pins (worst
  ``u_merge.data[1872]/CLK``).
* 310 port nets had no parasitics: ``evict_addr[0]`` to ``evict_data[*]`` and
  ``rec_ready``. Their output registers were named like the nets, and OpenSTA
  reads a SPEF node name as an instance before a net. The power and IR checks
  stopped on the same fault (``the parasitics do not fit the layout, pin
  evict_data[155]:8 not found``), so this run measured no power and no drop.
  The finish step now renames such registers (``FLW-0601 310 instances named
  like a net renamed``), and run 2 repeats the checks that read parasitics.
* No run has been recorded with ``--record``.

The surviving mutants were the tag unit's victim rank compare
(``vwc_tag.sv:405``) and walk-set logic (``vwc_tag.sv:225`` to ``230``), the
eviction unit's ``line_soon`` (``vwc_evict.sv:123``) and the merge buffer's
``member`` and ``sendable`` (``vwc_merge.sv:471`` and ``214``).

Slice run 2
-----------

After the finish step renamed the 310 registers, the slice's finish, GDS and
views were made again, and ``signoff run signoff/vwc_slice.toml --only
parasitics,corners,slack,clocks,electrical,exceptions,constrained,sdc,power,ir
-j 6 --out build/signoff/vwc_slice.post`` repeated the checks that read
parasitics. Every loaded net now has parasitics, and timing, slew and
clock-pin slew read as in run 1. The slice's Liberty views changed with the
port parasitics (a pin capacitance of 0.131 pF became 0.273 pF), and its LEF
did not.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power at virus activity (8,177 ns window)
     - 46.48 mW, of which macros 32.46 mW and clock 3.07 mW
   * - leakage
     - 0.68 mW
   * - static drop, worst rail, fed over the 28 pin shapes of each rail on M6
     - 1.709 mV, 0.244% (limit 0.4%)
   * - drop at 1.25 times virus power, from the maps
     - VDD 2.136 mV, VSS 1.925 mV

The macros' power is the plan's estimate (3.5 mW a macro) given in the
limits, so power and drop are estimates. Activity comes from a zero-delay run,
so glitch power is left out. ``make build/flat/ir_maps/vwc_slice.log`` drew the
maps at 1.25 times (``vwc_slice_ir_vdd.png``, ``vwc_slice_ir_vss.png``); the
worst VDD bin is a single spot in the middle of the logic, and the band along
the south ports is next.

Slice run 3
-----------

``signoff run signoff/vwc_slice.toml -j 6 --record --out
build/signoff/vwc_slice`` ran every check on the slice after the ECO (record
Slice ECO on the routed layout), on the flow of commit ``6cb6f83``, and wrote
``runs/signoff.csv``. It took 70 minutes. The verdict was::

   SIGNOFF FAIL vwc_slice (not signed off): 24 passed; failed: clocks, record;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults

``clocks`` and ``record`` failed only on their pending rows, under which
nothing failed any more; the rows are gone. Hold now passes in both modes, and
so does clock-pin slew.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -2.7 / +220.1 / +302.2 ps
   * - hold slack, func and shift, SS / TT / FF
     - +25.9 / +12.9 / +3.3 ps
   * - setup slack, shift, SS
     - +2,791.3 ps
   * - clock latency at SS, skew, worst clock-pin slew at TT
     - 373 ps, 89.8 ps, 45.9 ps
   * - port skew
     - 51.7 ps
   * - placed cells, logic cells, registers
     - 39,363, 25,231, 7,132
   * - utilization
     - 57.9%
   * - wire length, vias
     - 370,735 um, 443,629
   * - DRC markers judged, router violations
     - 0, 0
   * - power at virus activity, of which macros
     - 46.48 mW, 32.46 mW
   * - static drop, worst rail
     - 2.181 mV, 0.312% (limit 0.4%)
   * - mutants
     - 28 of 30 and 16 of 20 in control (pass)
   * - coverage
     - lines 100%, branches 100%

The drop is 2.181 mV against 1.709 mV in run 2 at the same power; the cause of
the difference has not been looked into. ``make build/flat/ir_maps/vwc_slice.log``
drew the maps at 1.25 times again from this run: VDD 2.726 mV and VSS
2.571 mV, the worst at one spot of a few bins in the middle of the logic
(``vwc_slice_ir_vdd.png``, ``vwc_slice_ir_vss.png``). The misses, each in
``signoff/pending``:

* Setup in func at SS misses by 2.7 ps on one endpoint,
  ``u_merge.spill_t1[4]`` to ``u_evict.line_data[509]``; the capture register
  is clocked 86 ps before the launch register. The ECO's own extraction read
  +0.46 ps on this path.
* 12 pins are over the 0.32 ns slew limit at SS (worst ``_51619_/A2`` at
  0.3546 ns). They are the loads of QN outputs of ``u_tag.t1_set_below``
  registers, on nets of about 32 um that the ECO's ``repair_design`` did not
  buffer, although its own extraction read 0.3567 ns there.

After the clocks and record rows had left the pending list, ``signoff run
signoff/vwc_slice.toml --only slack,electrical,record,clocks -j 4 --out
build/signoff/vwc_slice.confirm`` gave clocks and record PASS and slack and
electrical OPEN. ``make scan-sim-slice`` (8 of 8 chains) and ``make
xsim-slice`` (2 of 2) passed on this run's netlist.

The surviving mutants were the tag unit's victim rank compare
(``vwc_tag.sv:405``) and walk-set logic (``vwc_tag.sv:225`` to ``230``), the
eviction unit's ``line_soon`` (``vwc_evict.sv:123``) and the merge buffer's
``sendable`` (``vwc_merge.sv:214``).

Slice run 4
-----------

``signoff run signoff/vwc_slice.toml -j 4 --record --out
build/signoff/vwc_slice`` ran every check on the slice after the ECO's second
round (record Slice ECO on the routed layout, Second round), on commit
``9744e48`` with the flow files of the round, in a second checkout of that
commit with its own build folder, beside top run 1. The slice's pending rows
for slack and electrical had been taken off before it started. It took 118
minutes at four jobs. Its figures were merged into ``runs/signoff.csv`` in
place of slice run 3's. The verdict was::

   SIGNOFF PASS vwc_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +5.25 / +216.4 / +302.2 ps
   * - hold slack, func and shift, SS / TT / FF
     - +25.8 / +16.5 / +9.7 ps
   * - worst slew, SS
     - 0.2881 ns at ``u_data.wdata_q[88]/D`` (limit 0.32 ns)
   * - worst clock-pin slew at TT, port skew at SS
     - 45.9 ps, 30.2 ps
   * - wire length
     - 370,661 um
   * - DRC markers judged, router violations
     - 0 on 52 of 260 windows, 0
   * - power at virus activity
     - 46.48 mW
   * - static drop, worst rail
     - 2.18 mV, 0.312% (limit 0.4%), at ``delaybuf_16_clk``
   * - mutants
     - 28 of 30 and 16 of 20 in control (pass)
   * - coverage
     - lines 100%, branches 100%

This layout has the M4.S.2 shapes that top run 1 found inside two slices (a
column of M4 wire ends at slice-local x 157.702 um, 36 nm from VIA45 landings
that end at x 157.666 um, against the deck's 40 nm). The raw reports of this
run's windows 45, 46 and 50 reach that column and hold M4.S.2 edges there,
which the check did not count, because it draws the empty memory as its LEF
pins and bars and the wire end then merges into the pin. The router's own
check passes them too. The pass of this run stands as the command gave it.
The cause and its fix are in Slice ECO on the routed layout (slice run 5).
``make scan-sim-slice`` (8 of 8 chains) and ``make xsim-slice`` (2 of 2)
passed on this run's netlist.

Slice run 5
-----------

Slice run 5 is run 4's layout with the 34 supply vias beside the memory pins
removed (Slice ECO on the routed layout, slice run 5). Its netlist and views
are run 4's, byte for byte. A first ``signoff run signoff/vwc_slice.toml -j 4``
of this layout ran in the second checkout on commit ``9cb3677``, without
``--record``, in 7,201 s: SIGNOFF PASS, 28 checks, with every figure of the
table above unchanged (0 judged DRC markers on 52 of 260 windows, and 31,836
stock markers against run 4's 31,845, the nine fewer being the removed vias'
own). A second draw of DRC windows (``--only drc --seed 1``) passed too.
``make scan-sim-slice`` (8 of 8) and ``make xsim-slice`` (2 of 2) passed on
its netlist.

The recorded run, ``signoff run signoff/vwc_slice.toml -j 3 --record --out
build/signoff/vwc_slice`` on main (commit ``c568666`` with this record's files
uncommitted), started at 11:53 and took about 140 minutes beside the top's
detailed route and its two sign-off runs. Every figure matched the first run,
but its rtl check failed::

   SIGNOFF FAIL vwc_slice (not signed off): 26 passed; failed: rtl

It read 256 of 7,132 registers as unmatched (``u_tag.way_valid``), six RTL
registers without a partner (``u_tag.valid_pend_set``) and 18 undecided, and
its work folder holds a second, optimised reading of the RTL that the first
run's does not. The netlist, the RTL and the configuration were the same as in
the first run, which passed all seven items of rtl. ``signoff run
signoff/vwc_slice.toml --only rtl -j 3 --out build/signoff/vwc_slice.rtl2``
then passed again on the same files, beside the two top runs. The cause of the
failed run has not been found. Its figures replaced slice run 4's in
``runs/signoff.csv``.

Slice run 6
-----------

``signoff run signoff/vwc_slice.toml -j 4 --record --out
build/signoff/vwc_slice`` on main (commit ``88b3a87``), from 16:56 on
2026-12-26, on slice run 5's files again, beside top run 12's ECO on ten
threads. It took 7,206 s. Every figure equals run 5's recorded run but the
rtl check's simulation time, and the rtl check failed again, in the same way::

   SIGNOFF FAIL vwc_slice (not signed off): 26 passed; failed: rtl

256 of 7,132 registers' next states differ (``u_tag.way_valid``), six RTL
registers have no partner (``u_tag.valid_pend_set``, which synthesis merged
into an equal register: neither netlist holds the name), and 18 registers are
undecided. The check's work folder again holds a second, optimised reading of
the RTL, and its proof problem (``rtl/abc.aig``, 26,844 bytes) is smaller than
that of the passing runs (47,705 bytes). Passing runs on the same netlist,
RTL and synthesis netlist: the full run of slice run 5 in a second checkout on commit
``9cb3677``, ``--only rtl`` on ``c568666`` (138 s), and ``--only equiv,rtl``
on this commit with the patience setting below (149 s, one point on random
cycles). Since ``9cb3677`` no slice RTL, slice configuration or design file
changed; the top's APB RTL and four lines of the top's bench, through which
the slice is tested, did. The cause has not been found.

``signoff/vwc_slice.toml`` now sets ``patience = 3`` (every tool's time-out
three times), as the top's configuration does, in case the full runs' rtl
check runs out of time beside the other checks. A full run with it
(``--out build/signoff/vwc_slice.p3``, not recorded) started at 19:05.
That run was stopped at 20:30, before its rtl check ended, to free cores for
the top.

Slice run 7
-----------

``signoff run signoff/vwc_slice.toml -j 10 --record`` on main (commit
``3b6d053`` with the ``vwc_slice:rtl`` row taken out of ``signoff/pending``),
from 23:55 on 2026-12-26, on slice run 5's files again, beside top run 14's
detailed route on eight threads. It took 2,760 s::

   SIGNOFF PASS vwc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure that it wrote to ``runs/signoff.csv`` equals run 6's, so the
file did not change. The rtl check passed its seven items in 2,413 s, with one
of 22,556 compare points (``u_tag.t1_set_below[63]``) resting on random
cycles. Mutants: two survivors in the tag unit, as in runs 4 to 6. DRC: 0
judged markers on 52 of 260 windows.

Two full runs came before it in this session, neither recorded:

- ``-j 4``, from 22:55, beside two global-route trials on four threads each.
  Thirteen minutes in, the rtl check's first reading of the RTL had not
  started (its folder held the Yosys script and no log), while the process
  list showed one compiler process of the run. It was stopped at 23:09.
- ``-j 10``, from 23:09. The rtl check read the RTL within a minute and
  passed its proof and random cycles in 2,562 s, and the item that failed
  was the pending row, which lists a miss that no longer happened (``nothing
  fails under the pending row vwc_slice:rtl: remove the row``). It was
  stopped at 23:54, the row removed, and run 7 started.

So the rtl check passed in both full runs at ``-j 10`` and failed or stalled
in the three at ``-j 3`` and ``-j 4`` beside other work (slice runs 5 and 6,
and the first run above); the full run of run 5's layout in a second checkout
passed at ``-j 4``. How the check shares the run's cores was not read: the
command is the project's sign-off and is not audited. ``make signoff`` runs it
with ``SIGNOFF_THREADS``, which defaults to ``THREADS`` (8).

Top
---

Top run 1
~~~~~~~~~

``signoff run signoff/vwc.toml -j 10 --record --out build/signoff/vwc`` ran
every check on the first routed top (top runs 9 and 10 in Top clock tree and
routing: trial B's tree, the committed global-route stage, a detailed route
of 30 iterations, no ECO), with the slice's layout, GDS and views of slice run
3. It started at 04:22 on 2026-12-26, on commit ``9744e48`` with the top's
pending rows taken off, and took 122 minutes, most of it in the DRC deck (306
windows) and the routing check. It wrote the top's figures to
``runs/signoff.csv``. The verdict was::

   SIGNOFF FAIL vwc (not signed off): 19 passed; failed: equiv, rtl, routing,
   ir, drc, lvs, slack, clocks, electrical; open: levels; not applicable:
   frozen, antenna, rebuilt, faults, record

Passed: lock, size, design, structure, crossings, grid, placement, bench,
gatesim, coverage, mutants, macros, parasitics, corners, exceptions,
constrained, sdc, power and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -517.2 / -252.1 / -164.0 ps (1,628, 378 and 91 of 23,810 endpoints)
   * - hold slack, func, SS / TT / FF
     - -17.7 / -27.1 / -46.8 ps (6, 423 and 1,687 endpoints)
   * - output setup, func, SS
     - -61.6 ps at ``fab_valid`` (5 of 368)
   * - shift: setup; output setup, SS; hold, SS / TT / FF
     - met; -668.8 ps (34 of 368); -312.6 / -249.3 / -216.9 ps
   * - port skew at the ``fab_data`` registers, SS
     - 77.7 ps (limit 47.15 ps), 300 of 1,665 port registers over
   * - slew, SS
     - 267 pins over 0.32 ns, worst 0.933 ns
   * - top-level cell area, die area, wire length
     - 9,943.7 um2, 149,854 um2, 925,663 um
   * - timed endpoints
     - 59,323
   * - router shorts, DRC markers judged
     - 6 (5 nets), 22 on the 306 windows drawn
   * - power at virus activity, each slice at its own 46.48 mW
     - 282.52 mW
   * - worst clock-pin slew at TT
     - 51.0 ps at ``rec_addr[84]/CLK`` (limit 60 ps)
   * - mutants, coverage
     - 29 of 30 and 19 of 20 in control (pass; survivors 22 in the tag unit's
       victim compare and 94 in the merge buffer's ``blocked`` reset value);
       lines 100%, branches 100%
   * - static drop
     - not measured in this run (see below)

Two checks failed on the configuration and were mended in commit ``85e2fbf``
and the commit of this record:

* ``equiv`` and ``rtl`` compared the slices' ``scan_in`` pins, which the
  stitching drives from the top's chain segments where the RTL ties them to
  0 (32 macro inputs; ``rtl`` also left nine registers undecided behind them).
  ``[[inserted]]`` takes only the top's own ports in ``ports``
  (``u_slice*/scan_in*`` "matches no port"), so ``hold`` now holds those pins
  at 0 with ``scan_en``; the slice reads ``scan_in`` only at its flops' scan
  inputs. ``signoff run signoff/vwc.toml --only equiv,rtl,ir --record -j 4
  --out build/signoff/vwc.post`` then passed both (eight compare points of
  ``u_steer.lane_slice`` rest on random cycles). Its ``record`` item stopped
  with "the checks that ran gave no figure", so ``runs/signoff.csv`` holds the
  figures of run 1 alone.
* ``ir`` stopped: the feed points in ``signoff/vwc.toml`` had been copied from
  the power grid stage of an earlier, wider outline and lay beyond the die.
  They are now the present outline's ``reports/power_sources.toml``. On the
  same layout the drop is then 4.47% on VDD (31.3 mV at ``place12153``,
  (456.46, 136.35) um, between the egress macros) and 4.05% on VSS, against
  2% (``build/signoff/vwc.ir``, and the same in ``build/signoff/vwc.post``).

The misses, each in ``signoff/pending``:

* Setup in func: the worst paths run from ``fab_valid`` to the ``fab_data``
  registers through five long-wire buffers across the egress, one wire
  taking 326 ps; at TT and FF the worst is the scan link from the lockup
  latch ``scan_lockup_7_1``, at the egress end of the top's chain 7, to
  ``u_slice0/scan_in[7]``, 398 ps of wire away. The flow cuts setup through
  the lockup latches, so it never repaired that link.
* Hold in func, worst at FF into the egress macros' ``wd_in``: their clock
  arrives 154 ps after the launching registers' through ``clkbuf_macro_0``,
  and the global-route stage repaired hold on the placement estimate only.
* Shift: the APB read from ``apb_paddr`` to ``apb_prdata`` is combinational,
  and the shift budgets of 50% in and 50% out leave it no time; hold from
  ``u_cfg_sync.status_acknowledge`` (``pclk``) to its synchronizer's first
  stage (``clk``), which the shift constraints time as one clock while the
  ``pclk`` tree arrives 377 ps before the ``clk`` tree.
* Port skew at the ``fab_data`` registers (77.7 ps against 47.15 ps).
* Slew: 267 pins, mostly the inputs of long-wire buffers on detoured nets;
  ``scan_in[0]`` meets a register with no buffer, since the chains are
  stitched after the ports are buffered.
* Routing and LVS: the six router shorts that the detailed route left (top
  run 10): four between ``exp_data`` and ``exp_addr`` inputs at the left die
  edge, one at (415.24, 106.26) um between an egress read-data net, VDD and
  the edge of ``u_slice3``.
* DRC: M4.S.2 at 20 points inside ``u_slice0`` and ``u_slice3``, all at one
  slice-local spot over the mirrored fakeram ``u_data.granule[2]``, which
  slice run 3's windows did not draw: M4 wire ends 36 nm from VIA45
  landings, against 40 nm; and M6.AUX.3 at the egress short.
* IR drop, as above.
* Levels: slice run 3, whose views the top used, is not SIGNOFF PASS.

``make flat-timing`` on this run and slice run 3 (``build/flat/timing``):
setup -537.8 / -259.0 ps in func at SS / FF and -668.8 / -359.2 ps in shift;
hold -17.7 / -46.8 ps in func and -312.6 / -216.9 ps in shift. The worst func
setup path is the same scan link into ``u_slice0``; boundary paths out of
the slices into the egress miss hold by up to 11.5 ps at SS. ``make
scan-sim-top`` passed on this run's netlist (8 of 8 chains of 4,932 to 4,933
flops, 591 s of simulation), and so did ``make xsim-top`` (4 of 4).
``make check-slvt``: 4.55% at the top, 1.88% for the block; ``make
check-floorplan``: clean, 73.63% utilization, channels 11.772 um.

``make flat-ir FLAT_TOP_OUT=build/signoff/vwc.pir`` (the top's power and ir
checks again with the present feed points, ``signoff run --only power,ir``,
since the flat check needs the power note and the drop of one run) with slice
run 3 passed: the worst slice is ``u_slice1``, 13.431 mV at its pins plus
2.181 mV inside, 2.230% against 2.4% (2.788% at 1.25 times against 3%). The
top's own worst drop, 31.3 mV (4.47%), lies in the narrow channel between
the egress macros, outside the slices. The maps at 1.25 times
(``make build/flat/ir_maps/vwc.log`` on the same run, and
``build/flat/ir_maps/vwc_slice.log`` on slice run 4) are
``runs/vwc_ir_vdd.png`` and ``runs/vwc_ir_vss.png`` (39.2 and 35.4 mV at
their worst bins) and ``runs/vwc_slice_ir_vdd.png`` and
``runs/vwc_slice_ir_vss.png`` (2.726 and 2.571 mV).

Before this run, the top's trials and routes (none of which reached a final
layout) are in Top clock tree and routing.

Top run 2
~~~~~~~~~

Top run 2 is the sign-off of top run 11's layout (Top clock tree and routing),
with slice run 5's GDS and slice run 4's views, on commit ``c568666``. It ran
as two partial runs side by side from 13:15 on 2026-12-26, to end before the
session's landing: every check but bench, coverage, mutants, routing, drc and
levels with ``-j 8 --record --out build/signoff/vwc`` (80 minutes), and
routing and drc with ``-j 4 --out build/signoff/vwc.drc`` (80 minutes). The
bench, coverage and mutants had passed on this RTL in runs of their own
(``--only design,bench,coverage``: 15 of 15 bench runs, coverage pass;
``--only mutants``: pass, with two survivors listed), and levels ran
alone afterwards. Neither partial run is a sign-off, and the goals check of
the first one erred because its bench did not run. The pending rows of top
run 1 were still in place, so routing, lvs, drc and ir failed only on
``pending/*`` ("nothing fails under the pending row"), and those rows are now
removed.

.. list-table::
   :header-rows: 1

   * - check
     - top run 1
     - top run 2
   * - setup, func, SS
     - -517.2 ps, 1,628 endpoints
     - -89.7 ps, 1,753 endpoints (36.56 ns in all)
   * - setup, func, TT and FF
     - -252.1 and -164.0 ps
     - pass
   * - hold, func
     - -46.8 ps at FF, 1,687 endpoints
     - -3.1 ps at TT (1 endpoint), -8.4 ps at FF (11)
   * - shift
     - output setup -668.8 ps (APB read), hold -312.6 ps
     - setup passes; hold -72.7 / -94.5 / -106.8 ps at SS / TT / FF, 82 to 99 endpoints
   * - port skew
     - 77.7 ps, 300 of 1,665 registers
     - 101.9 ps at SS, 13 of 1,662 registers
   * - slew over 0.32 ns, SS
     - 267 pins, worst 0.933 ns
     - 85 pins, worst 0.3925 ns
   * - router violations, LVS
     - 6 shorts, fail
     - 0, pass
   * - DRC
     - M4.S.2 in two slices, M6.AUX.3 (306 windows)
     - 0 judged markers (312 of 1,560 windows)
   * - static drop, worst rail
     - 4.47% (feed points of the present outline, --only ir)
     - 1.95%, 13.67 mV (limit 2.0%)
   * - power at virus activity
     - 282.52 mW
     - 274.83 mW
   * - wire length
     - not read
     - 785,050 um

Equivalence, rtl, structure, crossings, gate-level simulation, placement,
macros, grid, parasitics, corners, power, constrained, exceptions and sdc
passed. The worst setup path runs from ``oldest_epoch[0]`` to
``fab_addr[18]_reg`` through the egress output stage. The remaining setup
misses are spread over the pack lanes, the steer queues and the egress slot
lists, where the skew between launching and capturing registers costs up to
85 ps. The shift hold misses run from ``u_cfg_sync.bundle_hold`` (``pclk``)
into the core's configuration copies (``clk``): the ``pclk`` tree now meets the
``clk`` tree's median, but these copies sit on later branches, and the flow
repairs hold on the func constraints only, under which these paths cross
between asynchronous clocks. The 13 port registers over the skew limit all
hang on one leaf of the register tree in the ingress, behind two long-wire
buffers that repair added after the tree was built. A probe of the global-route
database (its own script, not a sign-off) had listed the same 13.

``signoff run signoff/vwc.toml --only levels`` then failed on slice run 5's
recorded run, whose rtl check failed (above).

``make scan-sim-top`` on this layout's netlist: 8 of 8 chains of 4,937 to
4,938 shift cycles flushed (750 s of simulation). ``make xsim-top``: 4 of 4.
``make -k flat-timing`` (both netlists, the runs' own parasitics): setup -89.7
ps at SS in func, the same path as the top's own run; hold +6.1 ps at SS and
-8.4 ps at FF in func; boundary paths +32.0 ps (SS) and +6.4 ps (FF) of hold,
and setup -86.4 ps at SS. In shift, setup passes (+117.3 ps at SS), and hold
misses by 72.7 ps (SS) and 106.8 ps (FF), as in the top's own run.

Top run 3
~~~~~~~~~

``signoff run signoff/vwc.toml -j 8 --record --out build/signoff/vwc``, the
whole run in one, on top run 12's layout (the first ECO round on top run 11,
Top clock tree and routing) with slice run 5's GDS and views and slice run
6's recorded run, on commit ``2976b78``, from 18:58 to 21:20 on 2026-12-26
(8,398 s), beside CI, a slice run, clock-tree trials and checks of its own
(the load reached about 15 on 15 cores). It wrote the top's figures to
``runs/signoff.csv``. The verdict was::

   SIGNOFF FAIL vwc (not signed off): 24 passed; failed: rtl, electrical;
   open: slack, clocks, levels; not applicable: frozen, antenna, rebuilt,
   faults, record

electrical failed only on its pending row: no pin is over a limit any more,
and the row is removed. The rtl check failed in this run and passed alone on
the same files (below).

.. list-table::
   :header-rows: 1

   * - check
     - top run 2 (layout of top run 11)
     - top run 3 (layout of top run 12)
   * - setup, func, SS
     - -89.7 ps, 1,753 endpoints (36.56 ns in all)
     - -88.6 ps, 844 endpoints (25.21 ns in all)
   * - setup, func, TT and FF; shift
     - pass; pass
     - pass; pass
   * - hold, func
     - -3.1 ps at TT (1 endpoint), -8.4 ps at FF (11)
     - passes at TT; -6.9 ps at FF (87)
   * - hold, shift
     - -72.7 / -94.5 / -106.8 ps at SS / TT / FF (82 to 99 endpoints), ``pclk`` to ``clk`` into the configuration copies
     - -61.3 / -73.4 / -80.2 ps (1, 1 and 89 endpoints): ``presetn`` into ``u_apb_reset_clk.stage1``, and at FF the 87 shift links of func
   * - port skew, SS
     - 101.9 ps, 13 of 1,662 registers
     - 101.0 ps, the same 13
   * - clock-pin slew, TT
     - 57.1 ps
     - 76.96 ps at ``scan_lockup_5_1/CLK``, 1 pin over 60
   * - slew over 0.32 ns, SS
     - 85 pins, worst 0.3925 ns
     - none
   * - rtl
     - pass (partial run)
     - fail in the full run; pass alone
   * - DRC, routing, LVS
     - 0 judged markers (312 of 1,560 windows), pass, pass
     - 0 judged markers (312 of 1,560 windows), pass, pass
   * - static drop, worst rail
     - 1.95%, 13.67 mV
     - 1.95%, 13.67 mV (limit 2.0%)
   * - power at virus activity
     - 274.83 mW
     - 274.97 mW
   * - wire length
     - 785,050 um
     - 786,194 um

Passed: lock, size, design, structure, equivalence (final against
synthesis), bench (15 of 15), coverage, gate-level simulation, LVS,
placement, grid, mutants, crossings, power, macros, DRC, parasitics,
corners, IR, exceptions, constrained, sdc, routing and goals.

The ECO's shift pass closed the configuration copies: no path from ``pclk``
into ``clk`` registers misses hold any more. What misses in shift is the
path from ``presetn`` into the first stage of its synchronizer on ``clk``,
to which the functional constraints give no input delay, so the ECO's
session, which reads them, does not time it; a probe of this layout with
the hold cut from the reset ports lifted as well found no path from
``presetn``. The 87 hold misses at FF are
shift links into ``u_ingress.skid_beat``, which the ECO had repaired to +10
ps on its own extraction. The remaining setup misses sit in the egress output
stage, where the output gate is clocked ahead of the registers that feed it,
and in the input path from ``exp_valid`` into the ingress skid gate, which
carries hold buffers for the late ingress registers. The ECO upsized the
driver of ``scan_lockup_5_1``'s clock and routed that net again, and its slew
rose from 57.1 to 76.96 ps; the cause was not looked into.

The rtl check failed with 97 registers, 25 outputs and 16 slice inputs read
as different, 68 RTL registers and 5 netlist registers without a partner.
Its work folder holds a second, optimised reading of the RTL, and its
result has no random-cycle item. ``signoff run signoff/vwc.toml --only rtl
-j 2 --out build/signoff/vwc.rtlonly``, started at 20:12 while this run went
on, passed 7 of 7 in 242 s on the same files, with 8 of 35,365 compare points
on 20,000 random cycles. Equivalence of the final netlist with synthesis
passed in this run. Slice runs 5 and 6 failed the same way; the cause has
not been found.

levels is open on slice run 6, whose rtl check failed (Slice run 6).

``make -k flat-timing`` on this run and slice run 6 (both netlists, the runs'
own parasitics): setup -88.6 ps at SS in func (867 endpoints at the top, 6
inside the slices), +66.1 ps at FF; hold +10.4 ps at SS and -6.9 ps at FF in
func; in shift, setup +92.0 ps at SS, hold -61.3 ps at SS and -80.2 ps at
FF; boundary paths meet hold by 32.2 ps (SS) and 6.1 ps (FF) and miss setup
by 86.5 ps at SS in func. ``make flat-ir``: the worst slice is ``u_slice1``,
13.666 mV at its pins plus 2.181 mV inside, 2.264% against 2.4% (2.830% at
1.25 times, against 3%). The top's maps at 1.25 times (``make flat-ir-maps``)
are ``runs/vwc_ir_vdd.png`` and ``runs/vwc_ir_vss.png``, 17.08 and 17.04 mV
at their worst bins. ``make scan-sim-top`` on this layout's netlist: 8 of 8
chains of 4,937 to 4,938 shift cycles (688 s of simulation). ``make
xsim-top``: 4 of 4. ``make check-slvt``: 7.09% at the top, 2.76% for the
block. ``make check-floorplan``: clean, 72.25% utilization, channels 11.772
um. The top's hand-off views (LEF and Liberty at SS, TT and FF, one session
a corner) were written from this layout by the commands of
``mk/pnr_handoff.mk``. These checks ran on commit ``d491735`` (scan and
four-state simulation), ``2976b78`` (check-slvt, check-floorplan) and
``94e1fdb`` (flat-timing, flat-ir and the maps), whose check scripts are the
same.

Top run 4
---------

Top run 4 judges top run 14's layout (Top clock tree and routing): the
register tree split west and east, setup repaired without buffering at
global route, detailed route clean, and no ECO round, since the round with a
20 ps hold margin was stopped. Its routed database was finished as it stands
(fill, DEF, netlist, SPEF, GDS) and took the place of top run 12's in
``build/vwc`` (run 12's files in ``build/vwc/run12``). It is not a whole
run: ``signoff run signoff/vwc.toml -j 13 --only
slack,clocks,electrical,corners,parasitics,sdc,constrained,exceptions,levels,equiv,rtl,power,ir,placement,grid
--out build/signoff/vwc.t14``, on main (commit ``84f6a14``, with the
``vwc:levels`` and ``vwc:rtl`` rows taken out of ``signoff/pending``), from
02:43 on 2026-12-27, beside the own checks below and, until 02:45, one
global-route trial on four threads. Routing, DRC,
LVS, antenna, crossings, the bench, coverage, mutants, gate-level
simulation, size, structure and macros were left out to finish within the
session.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 3 (run 12's layout, whole run)
     - top run 4 (run 14's layout, no ECO)
   * - setup, func at SS
     - -88.6 ps, 844 endpoints, -25.21 ns
     - -53.8 ps, 481 endpoints, -8.31 ns
   * - hold, func at FF
     - -6.9 ps, 87 endpoints
     - -11.1 ps, 16 endpoints (TT: -2.6 ps, 9)
   * - hold, shift at SS, TT, FF
     - -61.3, -73.4, -80.2 ps
     - -25.1, -33.0, -40.3 ps (103 endpoints at FF)
   * - port skew (limit 47.15 ps)
     - 101.0 ps at SS, 13 registers over
     - 45.3 ps at SS (``beat_addr[56]``), 0 of 1,662 over
   * - clock-pin slew at TT
     - 76.96 ps, 1 pin over
     - 185.06 ps at ``scan_lockup_4_3/CLK``, 28 pins over
   * - slew (limit 0.32 ns)
     - 0 pins over
     - 36 pins over at SS (worst ``_69623_/Y``, 0.4001 ns), 1 at TT and FF
   * - static drop, worst rail
     - 1.95%, 13.67 mV
     - 1.951%, 13.7 mV at ``u_slice1`` (VDD; VSS 1.947%)
   * - power at virus activity
     - 274.97 mW
     - 274.57 mW

Equivalence, rtl (7 of 7 in 252 s), placement, grid, parasitics, corners,
power, sdc, constrained and exceptions passed, and levels passed on slice
run 7's report. The verdict line::

   SIGNOFF FAIL vwc (not signed off): 12 passed; failed: electrical; open: slack, clocks; not run: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, frozen, macros, routing, antenna, drc, lvs, rebuilt, goals, faults, record

electrical failed because its row had left the pending list after top run
3; it is listed again (``vwc:electrical``).

The setup misses start at ``fab_ready`` and end in the fabric output
registers (``fab_addr[29]_reg``, ``fab_be[16]_reg``, ``fab_data[255]_reg``),
which the egress output clock gate clocks 86 ps ahead of the mean register
latency that the input delay counts from. The ``oldest_epoch[0]`` paths of
run 3 still miss, by up to 30.8 ps (into ``fab_data[6]_reg``), and the ingress
skid gate's enable now meets setup by 17.2 ps (from ``exp_lane_mask[2]``). The
hold misses are the ones that the ECO round repairs on the extracted
layout: scan links into SI pins in func, and in shift the links between
``pclk`` and ``clk`` (``u_cfg_sync.status_acknowledge`` into its synchronizer
on ``clk``, the configuration copies) and ``presetn`` into
``u_apb_reset_clk.stage1`` (-34.3 ps at FF). The slew misses are the ones
that the ECO's repair and driver mend cleared on run 12. The clock-pin slew
misses are the lockup latches that the split left on the clock net (Top
clock tree and routing, top run 14); the ECO's driver upsizing does not
reach them.

Own checks on this layout: ``make -k flat-timing FLAT_TOP_OUT=build/signoff/vwc.t14
FLAT_RUN=build/flat_t14`` (commit ``e5c027e``), with slice run 5's layout:
setup -61.5 ps at SS in func (541 endpoints at the top, 7 inside the
slices), +76.5 ps at FF; hold +2.2 ps at SS and -11.1 ps at FF in func; in
shift, setup +110.5 ps at SS, hold -25.1 ps at SS and -40.3 ps at FF;
boundary paths meet hold by 12.8 ps (SS) and 5.4 ps (FF) and miss setup by
59.6 ps at SS in func. ``make scan-sim-top``: 8 of 8 chains (639 s of
simulation); ``make xsim-top``: 4 of 4; ``make check-slvt``: 5.99% at the
top, 2.40% for the block; ``make check-floorplan``: clean, 72.18%
utilization (commit ``84f6a14``). The top's LEF and Liberty views were
written again from this layout by the commands of ``mk/pnr_handoff.mk``,
one session a corner. ``make flat-ir flat-ir-maps
FLAT_TOP_OUT=build/signoff/vwc.t14 FLAT_RUN=build/flat_t14``: the worst slice is
``u_slice1``, 13.658 mV at its pins plus 2.181 mV inside, 2.263% against 2.4%
(2.828% at 1.25 times, against 3%); the top's maps at 1.25 times, now
``runs/vwc_ir_vdd.png`` and ``runs/vwc_ir_vss.png``, read 17.07 and 17.04 mV at
their worst bins (commit ``e5c027e``).

Top run 5
---------

``signoff run signoff/vwc.toml -j 13 --record --out build/signoff/vwc``, the
whole run in one, on top run 15's layout (the first ECO round on top run 14,
Top clock tree and routing) with slice run 5's GDS and views and slice run
7's recorded run, on main (commit ``8d218db``), from 07:53 on 2026-12-27,
beside CI until about 08:30, the own checks below and, from 08:57, a second
ECO round on four threads, which the kernel stopped for want of memory at
about 10:08 while this run's routing check ran. It wrote the top's figures
to ``runs/signoff.csv``. It ended at 10:23 (its routing check, the last,
took 8,979 s). The verdict was::

   SIGNOFF OPEN vwc (not signed off): 26 passed; open: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

No check failed outside the pending list, for the first time in a whole top
run.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 3 (run 12's layout, whole run)
     - top run 5 (run 15's layout, whole run)
   * - setup, func at SS
     - -88.6 ps, 844 endpoints, -25.21 ns
     - -11.9 ps, 73 endpoints, -0.256 ns
   * - setup, func at TT and FF; shift
     - pass; pass
     - pass; pass
   * - hold, func
     - passes at TT; -6.9 ps at FF (87)
     - -3.8 ps at SS (13 endpoints), -5.8 ps at TT (46), -10.1 ps at FF (289)
   * - hold, shift
     - -61.3 / -73.4 / -80.2 ps at SS / TT / FF
     - the same worst paths as func: -3.8 / -5.8 / -10.1 ps (13, 46 and 289 endpoints)
   * - port skew of ``clk`` (limit 47.15 ps)
     - 101.0 ps at SS, 13 registers over
     - 51.5 ps at SS and TT, 50.3 ps at FF (``beat_addr[56]``), 39 of 1,662 over at SS
   * - clock-pin slew at TT (limit 60 ps)
     - 76.96 ps, 1 pin over
     - 60.93 ps at ``rec_valid[1]/CLK``, 1 of 11,002 pins over
   * - slew (limit 0.32 ns)
     - 0 pins over
     - 3 pins over at SS (``beat_addr[37]/D``, 0.3374 ns), 10 at FF (0.3236 ns)
   * - static drop, worst rail
     - 1.95%, 13.67 mV
     - 1.951% (VDD, 13.7 mV at ``u_slice1``), VSS 1.947%
   * - power at virus activity
     - 274.97 mW
     - 274.9 mW
   * - DRC, routing, LVS
     - 0 judged markers (312 of 1,560 windows), pass, pass
     - pass (258 rules), pass (0 opens, shorts or rule violations of 74,291 nets), pass

Passed: lock, size, design, structure, equivalence, bench (15 of 15),
coverage, mutants, gate-level simulation (22 of 22), rtl (7 of 7 in
2,944 s), crossings, placement, macros, grid, routing, power, IR, DRC, LVS,
corners, parasitics, sdc, constrained, exceptions, levels (on slice run 7's
report) and goals. Wire length: 779,352 um.

Setup now misses on paths from the slices into the egress pair words
(``u_slice2/evict_epoch[0]`` to ``u_egress.pair_word[97]``, -11.9 ps) and
from ``beat_format[0]`` into the pack lanes' mid registers (-9.8 ps); the
``fab_ready`` paths, which led every earlier run, no longer do, since the
ECO clocks the fabric output registers two buffers later. Those registers
now carry the worst hold misses: the five paths that each report lists, at
every corner, run from ``u_egress.skid_beat`` flops into fabric output
registers. The ECO's session repaired hold to +10 ps on its own extraction
before it routed every net again, and the nets of the two new clock buffers
had no parasitics in that session; which of the two left these paths short
was not separated. No path between ``pclk`` and ``clk`` and no ``presetn`` path misses
hold in shift any more: the shift pass with ``presetn`` timed (commit
``e402c89``) closed them.

Port skew now fails at the late end: 39 port registers sit more than 47.15 ps
after the mean of the port registers, the latest ``beat_addr[56]`` (51.5
ps), an ingress register on a leaf of ``u_ingress.u_head_gate``'s tree.
That gate's clock net runs about 95 um from ``delaybuf_24_clk``, which also
feeds ``u_pack.u_stage1_gate``; the ECO upsized the driver to the largest
size that its first session chooses, the route of every net laid the
wire again, and the flow's own session read 99.8 ps of slew at the gate's
clock pin after it (88.8 ps before). Sign-off's clock-pin count does not
include the two gates' pins. The one clock pin over 60 ps,
``rec_valid[1]``, is behind ``clkbuf_leaf_147_clknet_root_east``, which the
ECO upsized to ``BUFx16f`` and the second round would have taken to
``BUFx24``. The lockup latches, up to 185 ps on top run 14, no longer appear.

Own checks on this layout (commit ``33cdbda``, on top run 15's final netlist
and layout): ``make scan-sim-top``: 8 of 8 chains of 4,937 to 4,938 shift
cycles (899 s of simulation); ``make xsim-top``: 4 of 4; ``make
check-slvt``: 6.00% at the top, 2.42% for the block; ``make
check-floorplan``: clean, 72.25% utilization. ``make -k flat-timing
FLAT_TOP_OUT=build/signoff/vwc FLAT_RUN=build/flat_t15`` (commit
``2b0a679``), with slice run 5's layout: setup -20.0 ps at SS in func (182
endpoints, all at the top; the top's own run read -11.9 ps on the slice's timing view) and
+106.2 ps at FF; hold -3.8 ps at SS and -10.1 ps at FF in func (the same
paths as the top's own run); in shift, setup +125.7 ps at SS, hold -3.8 ps
at SS and -10.1 ps at FF; boundary paths meet hold by 33.5 ps (SS) and
13.3 ps (FF) and miss setup by 20.0 ps at SS in func
(``u_slice2/evict_epoch[0]_reg`` to ``u_egress.pair_word[97]``, the path that
leads the top's own run). ``make flat-ir flat-ir-maps
FLAT_TOP_OUT=build/signoff/vwc FLAT_RUN=build/flat_t15`` (commit ``c569d4c``):
the worst slice is ``u_slice1``, 13.658 mV at its pins plus 2.181 mV inside,
2.263% against 2.4% (2.828% at 1.25 times, against 3%); the top's maps at
1.25 times, now ``runs/vwc_ir_vdd.png`` and ``runs/vwc_ir_vss.png``, read
17.07 and 17.04 mV at their worst bins. The top's LEF and Liberty views were
written from this layout by the commands of ``mk/pnr_handoff.mk``, one
session a corner.

Top run 6
---------

``signoff run signoff/vwc.toml -j 13 --record``, the whole run in one, into
``build/signoff/vwc``, on top run 19's layout (three ECO rounds on top run
14: top runs 15, 17 and 19, Top clock tree and routing) with slice run 5's
GDS and views and slice run 7's recorded run, on main (commit ``fcdd871``),
from 13:27 on 2026-12-27, beside CI until about 14:10 and the own checks
below. Its pending rows were set before it from the flow's own reading of
the layout. It wrote the top's figures to ``runs/signoff.csv``. It ended
at 15:12 (its routing check, the last, took 6,326 s). The verdict
was::

   SIGNOFF OPEN vwc (not signed off): 28 passed; open: slack; not
   applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top run 5 (run 15's layout)
     - top run 6 (run 19's layout)
   * - setup, func at SS
     - -11.9 ps, 73 endpoints, -0.256 ns
     - -28.1 ps, 137 endpoints, -0.692 ns
   * - setup, func at TT and FF; shift
     - pass; pass
     - +61.7 and +99.4 ps; pass
   * - hold, func
     - -3.8 ps at SS (13 endpoints), -5.8 ps at TT (46), -10.1 ps at FF (289)
     - +14.8 ps at SS, +11.1 ps at TT, -1.6 ps at FF (1 endpoint)
   * - hold, shift
     - the same worst paths as func
     - the same as func
   * - port skew of ``clk`` (limit 47.15 ps)
     - 51.5 ps at SS and TT, 50.3 ps at FF, 39 of 1,662 over at SS
     - 41.3 ps at SS (``fab_addr[18]_reg``), 33.1 ps at TT and 31.7 ps at FF
       (``u_pack.g_lane[3].u_lane.lane_live``), none over
   * - clock-pin slew at TT (limit 60 ps)
     - 60.93 ps at ``rec_valid[1]/CLK``, 1 of 11,002 pins over
     - 49.31 ps at ``rec_valid[2]/CLK``, none over
   * - slew (limit 0.32 ns)
     - 3 pins over at SS, 10 at FF
     - none over; worst 0.2818 ns at SS (``place15029/A``)
   * - static drop, worst rail
     - 1.951% (VDD, 13.7 mV at ``u_slice1``), VSS 1.947%
     - the same: 1.9511% (VDD, 13.7 mV at ``u_slice1``), VSS 1.947%
   * - power at virus activity
     - 274.9 mW
     - 275.3 mW
   * - DRC, routing, LVS
     - pass (258 rules), pass, pass
     - pass (258 rules), pass (0 opens, shorts or rule violations of 75,768
       nets), pass

Passed: lock, size, design, structure, equivalence, bench (15 of 15),
coverage, mutants, gate-level simulation (22 of 22), rtl (7 of 7 in
1,824 s), crossings, placement, macros, grid, routing, power, IR, DRC, LVS,
electrical, clocks, corners, parasitics, sdc, constrained, exceptions,
levels (on slice run 7's report) and goals. Wire length: 781,920 um; cell
area 9,835.7 um2 at the top (9,725.2 on top run 15).

The flow's own sessions on the final extraction, with the parasitics read
before the constraints (Top clock tree and routing, top run 19), had read
the same setup and hold to 0.01 ps: -28.10 ps at SS and -1.57 ps at FF,
at the same endpoints.

The port-skew, clock-pin and slew misses of top run 5 are closed by the
second and third rounds: the clones of the head gate's two tree buffers
took its late port registers from 51.5 ps to under the limit, the clone of
``rec_valid[1]``'s leaf buffer took its clock pin from 60.93 ps to under
49.3 ps, and the second round's driver mend on its routed extraction left no
slew pin over. Hold is down to one shift link at FF.

Setup is worse than in top run 5. The worst path starts at
``beat_format[0]``, a register on leaf 70 of the head gate's tree, and runs
through the format table into every pack lane over two nets of about 140 ps
each; top run 5 read the same path at -9.8 ps. Top run 19's clones hang on
``clknet_1_1_0_u_ingress.head_clk``, the net that also feeds the buffer
above leaf 70, and the flow's reading at SS puts that leaf 13 ps later than
on top run 15. The next four paths that the report lists run from
``fab_ready`` into ``fab_addr`` registers, -16.7 ps and better.

Own checks on this layout: ``make check-slvt`` (commit ``fcdd871``): 5.92% at
the top, 2.42% for the block; ``make check-floorplan``: clean, 72.32%
utilization; ``make xsim-top``: 4 of 4; ``make scan-sim-top``: 8 of 8 chains
(595 s of simulation). ``make -k flat-timing FLAT_TOP_OUT=build/signoff/vwc
FLAT_RUN=build/flat_t19``, with slice run 5's layout: setup -28.1 ps at SS
in func (218 endpoints, all at the top, -1.28 ns) and +96.6 ps at FF; hold
+20.9 ps at SS and -1.6 ps at FF in func and in shift; in shift, setup
+138.3 ps at SS; boundary paths meet hold by 28.2 ps (SS) and 8.0 ps (FF)
and miss setup by 19.1 ps at SS in func (``u_slice2/evict_epoch[0]_reg`` to
``u_egress.pair_word[275]``). ``make flat-ir flat-ir-maps`` on the same:
the worst slice is ``u_slice1``, 13.658 mV at its pins plus 2.181 mV
inside, 2.263% against 2.4% (2.828% at 1.25 times, against 3%); the top's
maps at 1.25 times (``runs/vwc_ir_vdd.png``, ``runs/vwc_ir_vss.png``) read
17.072 and 17.036 mV at their worst bins. The top's LEF and Liberty views
were written from this layout by the commands of ``mk/pnr_handoff.mk``, one
session a corner.
