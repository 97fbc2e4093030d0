Top clock tree and routing
==========================

All runs below start from top run 7 at detailed placement (record Top
floorplan and placement), on the slice views written from the slice's first
routed layout. They ran as trials in folders of their own, each with a copy of
``flow/`` of its time, since a flow script may not change while OpenROAD reads
it. Timing is setup at SS and hold at SS and FF together, from the ``func``
constraints with ``scan_en`` free.

Run 7: clock tree and global route (previous record)
----------------------------------------------------

The clock tree of run 7 left setup at -471.2 ps on scan links through the
lockup latches into ``u_slice0/scan_in``, timed at 943 ps because the flow
left ``scan_en`` free, and hold at -53.7 ps after 11,579 hold buffers. Its
global route had no overflow, and the repair after it stopped when seven
long-wire buffers over the slices could not be legalized (DPL-0036).

A probe of run 7's tree before repair read each clock gate's arrival and the
median arrival of its registers at SS. The register tree's median was
494.8 ps. The egress output gate, at the die's east edge, fed the fabric
output registers at a median of 660.2 ps, 165 ps late, because no feed early
enough lay within the 150 um reach of the gate placement. The earlier
report of 429 ps of skew took its minimum at FF and its maximum at SS.

Trial A: run 7's tree, global route and repair
----------------------------------------------

Trial A ran ``flow/route_global.tcl`` with the scan setup cut, a legalization
reach of 110 x 70 um and the routed state saved before repair, on run 7's
clock tree, with seven threads.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - global route (36.5 min, 43 extra iterations, no overflow, 1,079,026 um)
     - -1,819.1
     - not read
     - -149.4
   * - ``repair_design``: 403 slew and 1 capacitance violations, 823 buffers
     - -713.6
     - -89.6
     - not read
   * - setup repair, 2,977 endpoints
     - -408.0
     - -58.6
     - -175.0 (hold repair, first iteration)

The worst path after global route ran from ``oldest_epoch[1]`` into
``u_egress.g_bank[1].u_beat1.u_macro/wd_in[23]``. One of its wires carried
133.8 fF, and the stage behind it took 2,079 ps: global routing had sent the
net far round a hot spot, although the whole die used only 21.7% of its
routing resources. The legalization with the wider reach placed every
repair buffer (0 failures, against 7 in run 7). The hold repair on the
global-route estimate, 3,843 endpoints, legalized after every batch of about
200 buffers and had not finished after 80 minutes; the trial was stopped
there.

Trial B: the present clock tree script
--------------------------------------

Trial B ran ``flow/cts.tcl`` of this change (feeds within 400 um, scan setup
cut with hold kept) on run 7's stitched placement, with six threads, and then
global routing.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - clock tree and its repairs (15,255 hold buffers, 74% utilization)
     - -109.3
     - -8.9
     - -50.3
   * - global route (31.4 min, 43 extra iterations, no overflow, 1,075,173 um)
     - -1,980.9
     - not read
     - -228.7
   * - setup repair, 3,068 endpoints
     - -428.7
     - -33.7
     - not read

After the tree, the fabric output registers were clocked at 517.5 ps, near the
median, and the ``fab_ready`` paths missed by 88.5 ps, against 138.3 ps in
run 7. The worst path is now the gating check of ``u_ingress.u_head_gate``
from ``exp_lane_mask[3]``: the gate's clock arrives at 290.7 ps, and its
enable has 380 ps of input budget behind the port's mean clock. The hold repair
on the global-route estimate was stopped after 70 minutes, as in trial A.

Repair on a route read back from its guides
-------------------------------------------

The routed state that trial A saved holds the guides of all 74,464 nets, and
``global_route -start_incremental`` reads them back in 4 s with the same
timing as trial A. Repair on that state stopped three times with::

   [ERROR GRT-0183] Net ...: heap underflow during 3D maze routing.

on a net that repair had made, then on a gated clock net, and, with the clock
tree's non-default rules removed, on a data net. This path was dropped.
``flow/route_global.tcl`` now repairs hold on the placement estimate, as at
the clock tree, and always routes in full.

Run 8: detailed route of trial A's global route
-----------------------------------------------

With no time left for a full global route and its repairs, top run 8 is
detailed routing of trial A's saved global route, with no repair after global
routing, then the finish step and the GDS merge, by the commands of
``mk/pnr.mk`` with ten threads. Its timing is therefore that of a route whose
long detours carry no buffers, and it is not the layout that make builds from
this commit.

Detailed routing started at 22:04 with ten threads and peaked at 19.3 GB.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 24,797
     - 4,247
     - 3,324
     - 318
     - 86
     - 53
     - 42
     - 42

The log then reports 5, 4 and 2 violations, and 1 in each of its last 30
counts. The first pass took 25 minutes and the first iteration 24. In
iteration 58 the router worked on the one violation in a single thread, and at
00:32 that iteration had run for over 25 minutes. The route had not ended when this
record was written. A detailed route of run 9's database, with twelve
threads, started at 00:22 alongside it: 25,013 violations after the first
pass, 295 after the third iteration and 1 after about 85 minutes, where it
stood at 01:55 with its iterations still short. ``flow/route_detail.tcl`` now
ends the route after 30 iterations.

Run 9: the present global-route script on trial B's tree
--------------------------------------------------------

Run 9 ran ``flow/route_global.tcl`` of commit ``85511d0`` on trial B's clock
tree, with four threads, and finished in 77 minutes (global route 37.4
minutes, no overflow).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - hold TNS (ns)
   * - global route
     - -1,980.9
     - not read
     - -228.7
     - not read
   * - ``repair_design``: 402 nets, 769 buffers
     - not read
     - not read
     - not read
     - not read
   * - setup repair, 2,877 endpoints
     - -372.4
     - -25.5
     - not read
     - not read
   * - hold repair on the placement estimate, 346 endpoints, 732 buffers
     - not read
     - not read
     - +12.0 (placement estimate)
     - 0
   * - end of the stage, global-route estimate
     - -508.4
     - -144.6
     - -67.4
     - -37.1

The hold repair on the placement estimate took minutes where the one on the
global-route estimate had not ended in 80. On the global-route estimate the
stage still ends 508 ps short of setup and 67 ps short of hold, so the top's
repair after global routing is open. The database is kept in the build folder
for the next detailed route; it was not routed here.

Run 10: detailed route of run 9, finish and GDS
-----------------------------------------------

Run 10 is the detailed route of run 9's database with
``flow/route_detail.tcl`` of commit ``ac69c1c`` (30 iterations at most), on
eleven threads, from 02:49 on 2026-12-26, alongside the slice's second ECO
round. It took 88 minutes and peaked at 19.6 GB. Its counts match run 9's
detailed route (twelve threads) through the fifth iteration.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 10
     - 15
     - 16 to 29
   * - violations
     - 25,013
     - 4,382
     - 3,293
     - 295
     - 115
     - 83
     - 26
     - 7
     - 6

The six that are left (``5_2_route_drc.rpt``) are shorts: four between
``exp_data`` and ``exp_addr`` input nets on M4 and M6 at the die's left edge
(x 0.1 to 0.3 um, y 143.7 to 147.7 um), where the pins of that bus stand
closer than the router can reach them apart, and two at one point on M6 at
(415.22, 106.24) between ``u_egress.g_bank[1].u_beat0.rdata[6]``, the edge of
``u_slice3`` and a VDD wire. The top's ECO is not enabled
(``ECO_vwc := no``), so the routed database went on unchanged into
``flow/finish.tcl`` (fill, 1,160,377 filler cells, extraction of 75,530 nets
in under a minute on eight threads) and the GDS merge with the slice's GDS of
slice run 3. These steps and the install of trial B's tree, run 9's global
route and run 10's route into the top's build folder ran by the commands of
``mk/pnr.mk``, not by make (see Slice ECO on the routed layout for why).

Top ECO trial 1 on run 10's layout
----------------------------------

The ECO scripts of this record's commit (``flow/eco_clock.tcl`` and
``flow/eco.tcl``, not enabled at the top in ``mk/pnr.mk``) ran once on run
10's routed database in ``build/pnr/top_eco1``, with six threads, from 05:09
on 2026-12-26, beside top sign-off run 1. Its first tries stopped in the slew
mend on a macro bus pin and on the port ``test_mode``, then with DPL-0036 on
4,996 cells among locked ones; the script was mended after each
(``flow/eco.tcl``) and the second session was run again.

On its own extraction the first session read 25 clock pins over 50 ps at TT
and upsized three drivers. The second session started at -517.15 ps setup
and -46.81 ps hold, with the setup cut through the lockup latches as in the
flow:

* ``repair_design``: 221 slew violations, 110 buffers in 213 nets.
* Setup repair by sizing, Vt and pin swaps only: 2,150 endpoints, -286.2 to
  -192.0 ps on the ECO's estimate, 2,235 cells resized, 1,101 endpoints left.
* Hold repair: 3,361 buffers, -47.6 to +2.4 ps (RSZ-0064: not all within
  the 10 ps margin).
* Slew mend: 207 pins over 288 ps; 47 drivers upsized, many others already
  at their family's largest size (long-wire buffers, lockup latches).
* 4,996 cells legalized within 110 x 70 um, 9,334 nets stripped and routed
  again. The router stopped once on DRT-1231 and went on after 85 wires were
  cleared.

The detailed route read 40,360 violations after its first pass and 10,117
after the first iteration, and then held at about 8,500 for ten short
iterations (8,504 at the eleventh), most of them shorts on M2 to M6. The run
was stopped at 08:45 as not converging, and its database was not kept as a
result. Setup was far from met even on the ECO's estimate: at the top an ECO
of sizing alone cannot reach the long-wire paths, which need placement and
pin changes.

Run 11: the egress rebuilt, on slice run 4's views
--------------------------------------------------

Run 11 builds the top again from synthesis, with the APB response from flops
(RTL of commit ``072ca10``, design review P12) and the floorplan, scan and
clock-tree changes of commit ``f56990c``, on slice run 4's LEF, views and chain
file. Synthesis, floorplan, scan swap, power grid, placement and scan
stitching ran by make on eight threads, from 09:31 to 10:05 on 2026-12-26. The
clock tree and global route then ran by the commands of ``mk/pnr.mk`` without
make, on eight threads, because a make of the top's clock tree had started to
rebuild the slice from its scan stitching (whose script had changed) and was
stopped at once. That stitching had rewritten the slice's chain file, which
came out the same as before, line for line.

What changed against run 10, and why:

* The meta memory stands below the south-west data memory. In the middle gap
  it closed the gap's west half, so the buses between the spine and the
  register channel ran round the data memories: the worst path of top
  sign-off run 1 went from x 361 um in the spine down to the die's south edge
  and back up to the channel.
* The register channel between the two columns of data memories is 20 um wide
  (11.4 um), and the middle gap 27 um (22.8 um). The die is 510.408 x 298.620
  um (501.822 before), and ``signoff/vwc.toml`` takes the new feed points.
* The 678 export pins stand evenly over 90 um of the west edge, on M4 and M6 by
  turns, 0.27 um apart on each layer (the pin placer had packed them into
  24 um, where run 10 left four shorts).
* Lockup latches that feed a slice stand at its ``scan_in`` pin, and each of
  the top's ``scan_in`` ports has its own buffer. The longest scan link is now
  428.7 um, from the end of the top's segment to a latch at a slice.
* The ``pclk`` tree is delayed by 15 buffers to the ``clk`` tree's median
  latency (185.7 to 537.5 ps against 527.7 ps on the placement estimate).
* The egress memories are clocked 30 ps ahead of the registers.
* Global route repairs hold a second time, on the routed estimate, with an
  8 ps margin.

Placement ended at -42.9 ps and -2.98 ns on the placement estimate (run 7's
placement: -18.1 ps). The clock tree took 20 minutes. It inserted 13,546 hold
buffers (run 7's tree 15,255) and ended at -163.5 ps setup (an export input
into a clock gate's enable) and -91.8 ps hold on the placement estimate.

The first global-route try repaired hold on the placement estimate with a
40 ps margin in place of the second pass. It stopped on RSZ-0060 after 23,178
hold buffers, most of them on shift paths, and was not kept. Before that, a
probe of its routed state (``5_1_grt_routed.odb``) read the hold of the
boundary paths from the slices into the egress receive registers at +15.7 ps
on the placement estimate and -11.0 ps (309 endpoints) on the global-route
estimate, which led to the second pass on the routed estimate.

The second try took 34 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - global route (6 extra iterations, no overflow, 891,023 um)
     - -232.3
     - not read
     - -95.6
   * - setup repair, 3,036 endpoints
     - -106.7
     - -64.1
     - not read
   * - hold on the placement estimate, 12 ps margin: 263 endpoints, 374 buffers
     - not read
     - not read
     - +12.0 (placement estimate)
   * - hold on the routed estimate, 8 ps margin: 1,084 endpoints
     - not read
     - not read
     - -4.2 (RSZ-0064)
   * - end of the stage, global-route estimate
     - -113.9
     - -86.4
     - -4.4

The same estimate after run 9's stage read -508.4 ps and 1,075,173 um of wire.
The stage ended with twelve pins over the slew limit, five of them up to 961 ps
on nets behind ``test_mode``, which is constant under case analysis, so repair
had skipped them. ``flow/route_global.tcl`` now lifts that case analysis before
its last slew repair. On this run, that repair ran on the stage's database in a
session of its own with the same commands (``repair_design`` inside an
incremental global route): 8 buffers, and three pins left at up to 329 ps.
Setup then read -115.0 ps (TNS -87.9 ns) and hold -4.4 ps.

The 3,190 setup endpoints that miss at the end of the stage are spread over
the design rather than on long wires: 1,311 from the pack lanes into the steer
queues (-60.6 ps), 721 from ``oldest_epoch`` into the egress slot lists
(-55.1 ps), 353 into the pack lanes (-78.3 ps), 255 from ``fab_ready`` into the
fabric data registers (-97.1 ps) and 233 in the egress receive path (-81.0 ps).
On these paths the clock skew between launching and capturing registers costs
up to 85 ps. The tree's register latencies spread from 279 to 723 ps after the
clock tree, mostly between gated branches, which is also what the 13,546 hold
buffers pay for.

The detailed route of this database (``flow/route_detail.tcl``, twelve
threads, from 11:54) converged to no violation in 65.5 minutes, at a peak of
20.7 GB, with 785,049 um of wire:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 21
     - 22
   * - violations
     - 15,218
     - 2,810
     - 1,837
     - 76
     - 6
     - 6
     - 1 to 3
     - 0

No antenna violation was found. The ECO is not enabled at the top, so the
routed database went on unchanged into ``flow/finish.tcl`` (1,253,362 filler
cells, extraction in a minute on twelve threads) and the GDS merge with slice
run 5's GDS, by the commands of ``mk/pnr.mk``. ``make check-floorplan`` on the
final layout: 510.408 x 298.620 um, 72.20% utilization (27.93% outside the
slices), channels 11.772 um, clean. ``make check-slvt``: 6.60% SLVT at the
top, 2.59% for the block, against 35%. The picture in the README
(``runs/vwc_final.png``) and ``runs/vwc_placed.png`` are drawn from this run's
final and placed databases. Its sign-off is top run 2 in Sign-off runs.

Top ECO (top run 12)
--------------------

Top run 12 is the first ECO round at the top (``flow/eco_clock.tcl`` and
``flow/eco.tcl`` as committed in ``d491735`` after the run began) on top run 11's routed database, run by
the commands of ``mk/pnr.mk`` (``/var/cache`` scratch script, not make) with
ten threads from 17:06 on 2026-12-26, beside slice sign-off run 6 on four.
The round added a hold pass under the shift-mode relation of ``pclk`` and
``clk`` (the functional hold cuts between them lifted), since sign-off's shift
mode had found hold misses there that the functional constraints do not time.

The first session extracted the routed layout in a minute and listed 5 clock
pins over the flow's 50 ps at TT (worst 68.6 ps) behind 4 drivers, which the
second session upsized: ``delaybuf_6_clk`` and ``delaybuf_14_clk`` (BUFx12 to
BUFx24, in front of the egress output gate and the ingress skid gate),
``clkbuf_leaf_8_clk`` and ``clkbuf_leaf_7_u_egress.pair_clk`` (BUFx8 to
BUFx16f). The second session, on that extraction:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - before the ECO
     - -89.65
     - -38.04
     - -8.36
   * - slew repair: 75 violations, 28 cells resized, 14 buffers in 47 nets
     - -91.97
     - -37.33
     - not read
   * - setup repair, 2,361 endpoints: 421 Vt swaps, 119 upsized, 195 pin swaps
     - -82.41
     - -16.91
     - not read
   * - hold, functional: 121 endpoints, 136 buffers
     - not read
     - not read
     - +10.02
   * - hold, shift relation of ``pclk`` and ``clk``: 90 endpoints from -106.77 ps, 761 buffers
     - not read
     - not read
     - +10.02
   * - slew mend, three passes at 288 ps: 139, 46 and 29 pins, 126 drivers upsized
     - not read
     - not read
     - not read
   * - end of the session, new wires estimated
     - -82.41
     - -16.98
     - +10.02

Setup repair left 414 endpoints, led by ``fab_data[32]_reg`` in the egress
output stage: the setup repair swaps Vt, sizes and swaps pins, and the misses
that are left come from the clock skew between the register tree and the
egress output gate (Top clock tree and routing, run 11), which sizing cannot
mend. The slew mend found no larger size for ``wire33732`` (BUFx16f) and for
the tie cell ``_92071_``. Its last report, with the new wires estimated, gave
one pin over its 288 ps target, ``u_slice3/rec_addr[1]`` at 375 ps.

1,494 new or resized cells were legalized among the locked rest and 2,996
nets routed again. The detailed route passed over the whole die in 43
minutes (10 threads, peak 23.5 GB): 6,482, 551, 367, 4, 1, 1 and 0
violations in seven iterations, 786,194 um of wire, no antenna violation.
``flow/finish.tcl`` and the GDS merge with slice run 5's GDS followed (two
minutes). The picture in the README (``runs/vwc_final.png``) is drawn from
this run's final database.

Top run 13 trial: west and east register trees
----------------------------------------------

Top run 11's register tree (Top clock tree and routing) had its upper levels
in the egress, between x = 278 and 415 um, where most of the free-running
registers lie. The registers west of the spine (ingress, steer queue 0, the
configuration copies) hung on long branches behind long-wire buffers and
were clocked up to 144 ps after the median of all ``clk`` registers, on
the placement estimate of the legalized tree (``4_cts_tree.odb``:
550 to 723 ps, median 579). The 13 port registers over the skew limit in top
sign-off runs 2 and 3 are among them. Paths from the ``exp_*`` inputs into
these late registers need hold buffers, which lengthen the input path into
the ingress skid gate (top sign-off run 3). This reading of the cause comes
from the trial below and from probes of run 11's layout, not from a routed
run with the change.

Scratch trials on run 11's chained placement (``/var/cache`` copies of
``flow/cts.tcl``, three threads, stopped after the legalized tree), with the
latency of every ``clk`` register on the placement estimate:

.. list-table::
   :header-rows: 1

   * - trial
     - min (ps)
     - median (ps)
     - p95 (ps)
     - max (ps)
     - ``epoch_err`` (ps)
   * - run 11's tree
     - 549.9
     - 578.9
     - 614.4
     - 722.6
     - 723
   * - long wires buffered by the tree builder every 60 um
     - 550.9
     - 594.8
     - 619.4
     - 726.7
     - 727
   * - the same, every 120 um
     - 580.3
     - 623.8
     - 659.2
     - 769.9
     - 770
   * - register leaves fed again from the tree net of the best arrival, three passes
     - 517.3
     - 575.1
     - 608.5
     - 717.5
     - not read
   * - west and east groups at x = 230 um, each with a root buffer at its centroid
     - 547.2
     - 580.1
     - 600.7
     - 614.6
     - 614

The leaf passes moved 63, 61 and 77 leaves and the late tail came back after
each repair of the new long wires. The split gives the tree builder one tree
for the 335 registers in the west and one for the 1,422 in the east, and is
now an option of ``flow/cts.tcl`` (``CLOCK_SPLIT_X_UM``, commit ``0cefbe6``),
which no level sets yet.

Top run 13 runs the committed stage with ``CLOCK_SPLIT_X_UM=230`` on run
11's chained placement in ``build/vwc_t13`` (``/var/cache`` scratch script,
four threads, beside the sign-off runs). Its clock tree stage took 14
minutes:

.. list-table::
   :header-rows: 1

   * - at the end of the clock tree stage
     - top run 11
     - top run 13
   * - setup WNS, TNS
     - -163.5 ps, -18.3 ns
     - -79.3 ps, -27.3 ns
   * - hold WNS after repair
     - -91.8 ps
     - -9.3 ps
   * - hold buffers
     - 13,546 (8,443 endpoints)
     - 15,157 (8,671 endpoints)
   * - ``clk`` register latency, min / median / p95 / max
     - 547.9 / 576.0 / 614.2 / 719.7 ps
     - 549.6 / 582.7 / 604.1 / 617.0 ps
   * - design area
     - 108,908 um2, 72%
     - 108,992 um2, 72%

Its global route (``flow/route_global.tcl``, four threads, from 19:56) was
stopped at 22:10, still in its setup repair on 3,207 endpoints, which ran on
one thread for more than two hours. It was not judged.

Top run 14: global route without setup buffering, detailed route
-----------------------------------------------------------------

Top run 14 continues from top run 13's clock tree (``build/vwc_t13/4_cts.odb``,
copied to ``build/vwc_t14``). Two global-route trials ran on it side by side
(``/var/cache`` copies of ``flow/route_global.tcl`` with ``-verbose`` on the
setup repair, four threads each, from 22:55 on 2026-12-26):

- the stage as committed: the repair ran the legalizer inside its iterations
  and, after about ten minutes, had passed 100 iterations of 3,207 endpoints,
  its worst slack moving between -88 and -163 ps. It was stopped;
- setup repair with ``-skip_buffering -skip_gate_cloning``: the stage ended
  at 23:24 (29 minutes). This is now the level option
  ``GRT_SETUP_SIZING_ONLY`` (commit ``e402c89``), set for the top.

.. list-table::
   :header-rows: 1

   * - global route, global-route parasitics
     - top run 11
     - top run 14
   * - setup after the setup repair (WNS, endpoints left)
     - -106.7 ps, 2,665
     - -84.0 ps, 397
   * - setup at the end of the stage (WNS, TNS)
     - -113.9 ps, -86.4 ns
     - -142.0 ps, -14.1 ns
   * - worst ``func`` path at the end of the stage
     - -113.9 ps, ``oldest_epoch[0]`` to ``fab_addr[24]``
     - -84.1 ps, ``fab_ready`` to ``fab_addr[24]``
   * - hold at the end of the stage
     - -4.35 ps
     - +8.00 ps
   * - pins over the slew limit
     - not read
     - 4, worst 496.7 ps at ``wire33265/A``
   * - design area
     - 109,039 um2, 72%
     - 109,023 um2, 72%

The stage's worst path, -142.0 ps, runs from ``scan_in[7]`` into the SI pin of
``fab_be[8]``. The flow's functional constraints time scan inputs as data
(``scan_en`` left free); sign-off's ``func`` mode holds ``scan_en`` at 0, which
drops that path, and its ``shift`` mode times it on a 10 ns clock. It crosses
the long wire whose buffer input is the worst slew pin above. The ``rst_n``
paths at -59.2 ps go through the reset bypass, which the stage times after it
lifts the case analysis on ``test_mode`` for slew repair; sign-off's ``func``
mode holds ``test_mode`` at 0.

Detailed route (``flow/route_detail.tcl``, eight threads, from 23:31, beside
slice sign-off run 7) ended at 00:54 with 0 violations after 19 iterations
(79.7 minutes; top run 11: 65.6), 778,475 um of wire and 731,386 vias (run
11: 785,049 um and 733,798).

The ECO stage's first session read, on its own extraction at TT, 32 clock
pins over its 50 ps target, the worst 185.1 ps at ``scan_lockup_4_3``. 25 of
the top's 33 lockup latches hang on the register tree's first-level nets
(``clknet_1_0_0_clk_regs`` and ``clknet_1_1_0_clk_regs``), about 92 um from
their drivers, one on a long-wire buffer 136 um away. The split moved the
free-running flip-flops behind the two root buffers, and left the lockup
latches, which ``is_register`` does not match, on the clock net with the
clock gates, where the tree builder reached them from its top levels. In top
run 11 the worst lockup pin read 57.1 ps before its ECO.

Clock tree trials for the lockup latches, on run 11's chained placement with
``CLOCK_SPLIT_X_UM=230`` (``/var/cache`` copies of ``flow/cts.tcl``, from
01:26 on 2026-12-27, beside top run 14's ECO):

- the refactored stage of commit ``9552d99`` without the new option, four
  threads: the same FLW lines, slack, hold buffers and area as top run 13,
  and a DEF equal to top run 13's but for the flip of two cells;
- the lockup latches in the west and east groups (``CLOCK_SPLIT_LATCHES=1``
  in commit ``9552d99``), four threads, and the same with every latch counted
  as a register, two threads: both gave the figures below. The 25 latches
  that hung on first-level nets, and the one on the long-wire buffer, then
  lay within 3 um of their leaf buffers (on the tree's nets after
  legalization). The groups held 345 and 1,438 cells. The register median
  rose so that the level's delay chain for the slices (two buffers in run
  13) was no longer placed, and the slices were fed at 99.4 ps instead of
  78.9.

.. list-table::
   :header-rows: 1

   * - end of the clock tree stage
     - top run 13
     - lockup latches in the groups
   * - setup WNS, TNS
     - -79.3 ps, -27.3 ns
     - -75.4 ps, -38.0 ns
   * - hold WNS after repair
     - -9.3 ps
     - -14.2 ps
   * - hold buffers
     - 15,157
     - 14,685
   * - design area
     - 108,992 um2
     - 108,956 um2

The trial with the option went on through the committed global-route stage
(``GRT_SETUP_SIZING_ONLY=1``, four threads, 02:13 to 02:45): its setup repair
left -89.85 ps and 1,366 endpoints (run 14: -84.0 ps and 397), and the stage
ended at -102.6 ps on ``oldest_epoch[0]`` to ``fab_addr[25]``, TNS -33.1 ns
and hold +6.6 ps (run 14: -84.1 ps on its worst functional path, -14.1 ns,
+8.0 ps), with 109,067 um2. The option was set for no level and was taken
out of ``flow/cts.tcl`` again once the re-feed below had replaced it.

A last clock tree trial (four threads, 03:42 to 03:58, beside CI) left the
tree as built and moved each lockup latch whose driver lay more than 40 um
away onto the register-tree net, driven within 40 um, whose arrival came
nearest the registers' median (``CLOCK_LOCKUP_REACH_UM=40``, now an option of
``flow/cts.tcl`` that no level sets). 26 latches moved, and the farthest then
lay 38.8 um from its driver (before: about 92 um, and 136 um for one). The
two latches on gated clocks in the egress, 79.1 and 72.8 um from their
drivers, are on nets outside the register tree and were left. The stage
ended at -86.6 ps setup on a ``fab_ready`` path, -30.1 ns TNS and -9.3 ps
hold, with 15,264 hold buffers and 109,000 um2 (top run 13: -79.3 ps,
-27.3 ns, -9.3 ps, 15,157, 108,992 um2), and the level's delay chain stayed.
It has not been taken through global routing.

Top run 14's ECO round (``flow/eco_clock.tcl`` and ``flow/eco.tcl`` of commit
``e402c89`` with ``ECO_HOLD_MARGIN_PS=20``, ten threads, from 00:54) was
stopped at 02:41, in its detailed route:

- on its own extraction before the edits: setup -64.78 ps (TNS -11.49 ns),
  hold -11.08 ps (TNS -47.7 ps), one pin over the slew limit (400.1 ps);
- six clock drivers upsized; setup repair by Vt swaps, sizing and pin swaps
  left -63.70 ps and 301 endpoints;
- hold with the 20 ps margin: 6,578 endpoints under it (the worst, -11.8 ps,
  a scan link into ``u_egress.g_rx[2].u_rx.entry[306]/SI``), and 6,847
  buffers; the shift pass (the pclk and clk cuts
  lifted, and ``presetn`` timed) found 89 endpoints, the worst -41.7 ps into
  ``u_cfg_sync.u_status_acknowledge_sync.stage1``, and placed 356 buffers;
- 110 drivers upsized for slew, 7,467 cells to legalize and 14,923 nets to
  route again (top run 12: 1,494 and 2,996);
- the detailed route stopped twice with DRT-1231 (no access point, at
  ``u_egress.next_slot[120][0]/SE`` after two iterations and at
  ``u_steer.g_queue[2].g_record[2].value[48]/SI`` after two more), and the
  stage cleared the wires around each pin and began again. The third start
  read 13,645 violations after its first iteration.

The 20 ps margin put about eight times as many hold buffers into the layout
as top run 12's ECO (7,203 against 897), and the router lost pin access among them. The next round
needs a margin near 10 ps, with the few links that sign-off reads worse than
the ECO mended apart. The layout that the sign-off groups below read is run
14's routed database before the ECO, finished as it stands
(``5_3_eco.odb`` is a copy of ``5_2_route.odb``, as the stage makes it for a
level without the ECO).

Top run 15: ECO round on top run 14
-----------------------------------

Top run 15 is one ECO round on top run 14's routed database
(``build/vwc/5_2_route.odb``, linked into ``build/vwc_t15``), by the commands of
the ECO stage run outside make with the top's level settings, on 2026-12-27.

The first session (``flow/eco_clock.tcl`` of commit ``ea869b1``, ten threads,
ending at 05:18) read 32 clock pins over its 50 ps target at TT, the worst
185.1 ps at ``scan_lockup_4_3``, and listed four clock drivers to upsize and
26 lockup latches to move. Two earlier sessions of the same day, which
searched the free-running register tree only, left eight latches (with a
reach of 40 um) and then seven (with 60 um and two latches a net) without a
net, all at about (108, 124) um. With gated register nets allowed,
every latch found a net, the farthest 40 um from its new driver (before:
about 92 um, one 136 um), 16 of them on gated nets of the ingress, the egress
and the steering queues.

The second session (``flow/eco.tcl``, 12 threads in the first attempt and 14
in the second) made the edits below, the same in both attempts:

- two ``BUFx12_ASAP7_75t_L`` in front of ``u_egress.u_out_gate.u_icg/CLK``
  (``ECO_CLOCK_DELAY``). On the session's own extraction, setup went from
  -64.78 ps to -35.83 ps with the buffers alone (nets of the new buffers
  without parasitics), and 596 endpoints were under the 10 ps setup margin;
- setup repair by Vt swaps, sizing and pin swaps: -34.75 ps, 222 endpoints,
  still led by ``fab_ready`` into ``fab_addr[29]_reg``;
- hold at the default 10 ps margin: 826 endpoints, 900 buffers (worst before,
  -29.7 ps into ``fab_data[168]_reg/SI``, a register that the delayed clock
  made later); the shift pass: 89 endpoints, 269
  buffers (worst -40.3 ps into ``u_cfg_sync.u_status_acknowledge_sync.stage1``);
- 110 drivers upsized for slew, 1,351 new or resized cells legalized.

In the first attempt (commit ``ea869b1``, 05:21 to 06:36) only the 2,875
nets whose pins had changed were routed again. The detailed route stopped
with DRT-1231 at ``u_ingress.skid_beat[503]/SI`` in its third iteration; the
stage cleared 109 wires around that pin and began again. The second start
read 5,606, 1,212, 1,066, 584 and 569 violations after its first five
iterations and then 566 from the sixth to the 64th (278 metal spacing, 130
end-of-line keep-out, 105 shorts; 413 on M2 and 98 on M1), clustered around
(140 to 200, 120 to 180) um and (480, 140) um. The session then stopped with
a Tcl error before writing its database. The report is kept in
``build/vwc_t15/first_eco``.

The second attempt (commit ``79df12e``, ``ECO_ROUTE_ALL=1``, from 06:38)
removed the wires of all 74,291 nets after the same edits and routed them
again from the global routes for at most 30 iterations, beside CI.
Its detailed route read 21,779, 3,121, 2,254, 105, 6, 6, 2 and 2 violations
after its first eight iterations and 0 after the ninth (50 minutes, 779,352 um
of wire and 736,871 vias; top run 14: 778,475 um and 731,386). The chain then
ran fill, DEF, netlist, SPEF and GDS (07:33 to 07:35), and the top's views
were written one session a corner.

Two sessions of the flow's own read the final database on its SPEF before
the sign-off run (``/var/cache`` scripts, the same reading on top run 14
matched top sign-off run 4's clock-pin slew and slew to 0.01 ps):

.. list-table::
   :header-rows: 1

   * - final extraction
     - top run 14 (no ECO)
     - top run 15
   * - setup, func, SS
     - -61.41 ps
     - -28.84 ps
   * - hold, func, SS
     - +2.23 ps
     - -3.78 ps
   * - clock pins over 60 ps at TT (of 11,045)
     - 31, worst 185.06 ps at ``scan_lockup_4_3``
     - 3, worst 99.77 ps at ``u_ingress.u_head_gate.u_icg``
   * - pins over the 0.32 ns slew limit at SS
     - 36, worst 0.4001 ns at ``_69623_/Y``
     - 3, worst 0.3374 ns at ``beat_addr[37]/D``
   * - port registers of ``clk``: latest and earliest against their mean
     - +48.6 ps, -24.4 ps
     - +48.8 ps, -30.3 ps

The port-register figures are the session's own, from late arrivals with the
derate: on top run 14 sign-off read 45.3 ps where the session read 48.6 ps.
No lockup latch reads over 49.1 ps (``scan_lockup_5_1``, which was not moved). The
two clock gates over the limit hang on one net, ``delaynet_24_clk``, about
95 um from its driver, which the route of every net laid again:
``u_ingress.u_head_gate`` read 88.8 ps before the ECO, whose driver the
ECO's first session upsized, and ``u_pack.u_stage1_gate`` was under 50 ps. The hold miss at SS, where the ECO had left every path at +10 ps on
its own extraction, also follows the new wires, since the repair ran before
the route. A second round, whose route keeps the wires of untouched nets, is
meant to mend these (``ECO_ROUND`` in ``flow/eco.tcl``).

Top sign-off run 5 on this layout (Sign-off runs) ended SIGNOFF OPEN: setup
-11.9 ps at SS, hold -10.1 ps at FF on the fabric output registers, port
skew 51.5 ps, one clock pin at 60.93 ps and 13 slew pins, with every other
check passed.

Top run 16: second ECO round (trial)
------------------------------------

A second round on top run 15's ECO database (``build/vwc_t15/5_3_eco.odb``,
commit ``33cdbda`` with ``ECO_ROUND=2``, four threads, into
``build/vwc_t16``, from 08:57 beside top sign-off run 5) read, on its own
extraction, five clock pins over 50 ps at TT (the worst 99.8 ps at
``u_ingress.u_head_gate.u_icg``, whose driver ``delaybuf_24_clk`` was
already the largest buffer) and upsized two drivers; setup -28.84 ps (TNS
-1.39 ns) with 467 endpoints under the margin; hold -10.12 ps, with 1,233
endpoints under the 10 ps margin and 1,376 + 1 buffers placed; 30 pins over
90% of the slew limit before the driver mend. It legalized 1,428 new or
resized cells and began to route the 3,019 nets whose pins had changed among
the old wires; the detailed route read 2,709 violations after its first iteration
(the first round's route among the old wires: 4,825). At about 10:08 the
kernel stopped the session for want of memory (21 GB resident), while the
sign-off run's routing check ran beside it.

Top run 17: second ECO round on top run 15
------------------------------------------

Top run 17 is the second round of top run 16 again, with the machine to itself
but for a slice run of two threads: ``flow/eco_clock.tcl`` and
``flow/eco.tcl`` of commit ``c88f888`` with ``ECO_ROUND=2`` on
``build/vwc_t15/5_3_eco.odb``, 13 threads, into ``build/vwc_t17``, from 11:27
on 2026-12-27, by the same scratch chain as top run 15.

- The first session read the same five clock pins over 50 ps at TT and
  upsized ``clkbuf_leaf_147_clknet_root_east`` and ``clkbuf_leaf_4_clk`` to
  ``BUFx24_ASAP7_75t_L``.
- On its own extraction before the edits: setup -28.84 ps, hold -10.12 ps.
  Setup repair by sizing and pin swaps ended at -28.00 ps (29 resized, 136
  pin swaps, 119 endpoints left under the margin, led by ``fab_ready`` into
  ``fab_addr[29]_reg``); hold at the 10 ps margin: 1,233 endpoints, 1,376 +
  1 buffers; 31 drivers upsized for slew; 1,428 cells legalized.
- The route among the old wires of the 3,019 changed nets read 2,709, 518,
  490 and 10 violations after its first four iterations and 0 after the
  fifth (33 minutes, 781,578 um of wire, 744,852 vias).
- Fill, DEF, netlist, SPEF and GDS followed (12:08 to 12:10).

Read on its final extraction by the flow's own sessions, with the parasitics
read before the constraints (see below): hold -2.15 ps at FF in ``func``, one
endpoint (``fab_ready`` into ``fab_data[56]_reg``), +3.80 ps at SS; setup
-21.16 ps at SS, ``fab_ready`` into ``fab_addr[17]_reg``; no pin over the slew
limit at SS or FF; at TT three clock pins over 60 ps: the two clock gates on
``delaynet_24_clk`` (99.7 and 96.2 ps) and ``rec_valid[1]`` at 60.03 ps, whose
driver was now the largest buffer. The latest port register was still
``beat_addr[56]``, 45.9 ps after the mean of the port registers. No sign-off
run was made on this layout.

Port reference chosen before the parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints time the ports from the register whose clock arrives nearest
the mean, and choose it when they are read. ``flow/eco.tcl`` read them before
the extraction, so the choice was made on pin loads alone. Read that way, the
flow's session at FF on top run 17 chose ``u_egress.pair_word[273]`` (early
arrival 254.4 ps; mean of the registers 312.9 ps) and read hold -39.40 ps from
``fab_ready`` into ``fab_data[56]_reg``, with 1,050 endpoints under zero. The
same session with the parasitics read first chose
``u_ingress.skid_beat[271]`` (early arrival 291.7 ps) and read -2.15 ps on the
same path, one endpoint under zero. On top run 15 the early order had chosen
``u_egress.pair_word[35]`` at FF (early arrival 297.0 ps), near the mean, by
chance. Top sign-off run 5 chose ``scan_lockup_4_1`` at FF, 310.9 ps. The
flow's readings of top run 15 in this record (setup -28.8 ps, hold -3.8 ps)
were made in the early order; they are not repeated in the later one.
``flow/eco.tcl`` now reads the parasitics first.

Top run 18: third ECO round (stopped)
-------------------------------------

A third round on top run 17 with ``ECO_CLOCK_CLONE`` for the ingress head
gate's tree (below), from 12:13, read the constraints in the early order. It
read hold -39.40 ps and 1,464 endpoints under the margin, placed two hold
buffers, resized 319 cells for hold on the ``fab_ready`` paths into the
fabric output registers, and was stopped at 12:30 in its detailed route once
the cause above was found (``build/vwc_t18_stopped``).

Top run 19: third ECO round with clock clones
---------------------------------------------

Top run 19 is the third round on top run 17's ECO database
(``build/vwc_t17/5_3_eco.odb``), ``ECO_ROUND=3``, 13 threads, into
``build/vwc_t19``, from 12:37 on 2026-12-27, with ``flow/eco.tcl`` as of
commit ``87a523b`` (the parasitics read before the constraints) and the
top's ``ECO_CLOCK_CLONE`` list. A first start at 12:32 left out the clone of
``rec_valid[1]``, since the database keeps that name with escaped brackets;
it was stopped before its route and started again with the name looked up
both ways.

Three clones were placed:

- ``eco_clone_1`` (``BUFx12_ASAP7_75t_L``) at (160.4, 125.6) um, fed from
  ``clknet_1_1_0_u_ingress.head_clk``, takes leaves 58, 57, 55 and 52 of
  ``clkbuf_3_4_0_u_ingress.head_clk``. That buffer, at (98.0, 123.9) um, fed
  them over 55 to 80 um of wire; on top run 15's extraction at SS their
  inputs saw 127 to 136 ps of slew, arrived at 538.6 to 542.2 ps and their
  outputs at 591 to 595 ps, against 540 to 553 ps for the leaves of the other
  branches. Top sign-off run 5 read their 39 port registers 48.1 to 51.5 ps
  after the reference register, against 47.15.
- ``eco_clone_2`` at (159.1, 125.2) um, from the same net, takes leaves 60,
  59, 56, 54, 53 and 51 of ``clkbuf_3_5_0_u_ingress.head_clk`` (82 to 96 ps
  of slew at SS, outputs at 569.7 to 576.8 ps).
- ``eco_clone_3`` at (233.0, 157.4) um, fed from
  ``clknet_4_1__leaf_clknet_root_east``, takes ``rec_valid[1]``, 96 um from
  its leaf buffer ``clkbuf_leaf_147_clknet_root_east``, whose other three
  loads stand within 10 um of it.

On its own extraction before the edits the session read setup -20.06 ps and
hold -1.17 ps. Setup repair by sizing and pin swaps reached -12.27 ps (10
resized, 49 pin swaps, 23 endpoints under the 10 ps margin, led by
``fab_ready`` into ``fab_addr[29]_reg``); hold at the 10 ps margin: 96
endpoints, the worst -14.9 ps into ``pack_addr[14]/SI`` (registers of the
head gate's tree, now clocked earlier), 93 buffers; one driver upsized for
slew; 106 cells legalized and 279 nets routed again among the old wires:
1,181, 177, 152 and 16 violations after the first four iterations and 0
after the fifth (33 minutes, 781,919 um of wire, 745,490 vias). Fill, DEF,
netlist, SPEF and GDS followed (13:17 to 13:19), then the top's views, one
session a corner, into ``build/vwc``; top run 15's files went to
``build/vwc/run15``.

The flow's own sessions on the final extraction, parasitics first, one
corner a session:

.. list-table::
   :header-rows: 1

   * - final extraction
     - top run 17
     - top run 19
   * - setup, func, SS
     - -21.16 ps, ``fab_ready`` into ``fab_addr[17]_reg``
     - -28.10 ps, ``beat_format[0]`` into ``u_pack.g_lane[3].u_lane.mid_q[124]``
   * - hold, func, SS
     - +3.80 ps
     - +14.78 ps
   * - hold, func, FF
     - -2.15 ps, 1 endpoint
     - -1.57 ps at ``u_steer.g_queue[1].ready_q/SI``, 1 endpoint
   * - clock pins over 60 ps at TT (of 11,045)
     - 3: the two gates on ``delaynet_24_clk`` and ``rec_valid[1]`` (60.03 ps)
     - 2: the two gates on ``delaynet_24_clk`` (99.8 and 96.3 ps); the next
       pin 59.0 ps, ``rec_valid[1]`` under 43.4 ps
   * - pins over the slew limit at SS and at FF
     - none
     - none
   * - port registers of ``clk``, latest against their mean (SS, late)
     - +45.9 ps, ``beat_addr[56]``
     - +34.5 ps, ``fab_addr[18]_reg``

The worst setup path of top run 19 leaves ``beat_format[0]``, a register on
leaf 70 of the head gate's tree that no clone moved, and reaches the pack
lanes through ``place16267`` (142 ps) and ``_61298_`` (142 ps), nets that
cross the lanes. The ECO's setup repair swaps Vt, sizes and swaps pins only,
and does not shorten them. Its session before the edits had read this
path at better than -20.06 ps. The launch moved later: on top run 15's
extraction at SS, ``clkbuf_3_7_0_u_ingress.head_clk`` drove at 498.3 ps and
``clkbuf_leaf_70`` at 552.9 ps; on top run 19 they drive at 511.2 and
566.0 ps, since the two clones' input wires now hang on the net that feeds
``clkbuf_3_7_0`` (``clkbuf_1_1_0`` itself moved by 2.8 ps only). A clone fed
from that net's driver through a buffer of its own, or from a point nearer
the root, was not tried.
