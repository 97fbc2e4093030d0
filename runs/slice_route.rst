Slice routing and final layout
==============================

``make final-slice abstract-slice`` took the stitched slice of the record
Slice clock tree (run 5) through ``flow/route_global.tcl``,
``flow/route_detail.tcl``, ``flow/finish.tcl``, the GDS merge and
``flow/views.tcl``, with six and then eight threads. The picture is
``vwc_slice_final.png``.

Global routing
--------------

Signal layers are M2 to M6 and clock layers M4 to M6, with 45% of M2 and 25%
of M3 to M6 held back. Global routing found no overflow before or after the
repairs.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - after global route
     - -267.4
     - not read
     - -29.0
   * - after repair (414 hold buffers)
     - -9.8
     - -19.4
     - +10.6

The worst path after repair runs from ``u_merge.spill_t1[2]`` to
``u_evict.line_data[455]``. Its launch clock arrives at 462.6 ps and its
capture clock at 376.6 ps, so 86 ps of the loss is skew between the merge
buffer's registers and the eviction line gate, which the gate placement of the
clock tree step left early. The design area is 12,996 um2, 58% of the core.

Detailed routing
----------------

Detailed routing converged in eight iterations, in about 80 minutes with six
threads and up to 16 GB.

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
     - 13,704
     - 2,363
     - 1,824
     - 52
     - 6
     - 5
     - 5
     - 0

The wire length is 371,991 um (M2 64,886, M3 128,873, M4 79,851, M5 46,869 and
M6 51,510 um) with 443,214 vias. ``check_antennas`` finds nothing, because
the kit has no antenna rules.

Final layout and views
----------------------

``flow/finish.tcl`` places FILLER and FILLERxp5 cells of every flavour in
use. The first run stopped with ``DPL-0050 No fillers found for LVTN``, since
it offered RVT fillers only. The GDS merge first stopped because KLayout could
not tell the format from a ``.tmp`` file name. The database, DEF and netlist
are written ahead of extraction, and the SPEF comes from OpenRCX with the
kit's rules. The LEF and a Liberty view for each corner are written from the
final database and that SPEF, each in a session of its own, from the slice
constraints without input drivers.

Sign-off of this layout is recorded in Sign-off runs.

Release run from a clean clone (partial)
----------------------------------------

On 2026-12-27 a clone of commit ``c88f888`` with an empty build folder ran
``make final-slice abstract-slice THREADS=2``, from 11:27. It was stopped at
about 13:25 in the slice's detailed route, to leave the memory to top
sign-off run 6; a stop ends the stage, and make starts it again from the
saved global route.

Compared with the build that slice sign-off run 7 passed (``build/vwc_slice``):

- synthesis (``1_synth.v``), the floorplan, scan swap, power grid, global
  and detailed placement (``3_2_dpl.odb``) and the chain stage
  (``3_3_chains.odb``) came out byte for byte the same;
- the chain stage's hash differed, since ``flow/scan_stitch.tcl`` was
  reworded afterwards (commit ``c7f2489``, the same chains);
- the clock tree and global route differ: the signed-off slice's tree
  (``4_cts.odb``, 2026-12-25 13:16), global route (13:21) and detailed route
  (14:40) were made by the clock-tree and global-route scripts of commit
  ``6a69264``; since then ``flow/cts.tcl`` has changed in ten commits and
  ``flow/route_global.tcl`` in five, most of them for the top. The release run's global route ended at setup -16.92 ps and hold
  -30.78 ps (TNS -1.52 ns) on its routed estimate, with 21 slew pins
  repaired; the signed-off build's read -9.81 ps and +10.64 ps there.

The release run was started again at 14:45 on commit ``fcdd871`` with
``THREADS=8``, from the saved global route. Its detailed route read 13,798,
2,394, 1,880, 60, 5 and 5 violations and 0 after the seventh iteration (55
minutes, 371,882 um of wire; the signed-off build: 371,991 um). The first ECO
round read setup -46.69 ps and hold -24.37 ps on its own extraction before
its edits, upsized four clock drivers, placed 365 hold buffers for 265
endpoints, upsized 17 drivers for slew and began to route 1,073 nets again;
that route read 4,225, 834 and 736 violations, 1 after the fourth iteration
and 0 after the fifth (40 minutes, peak 19.0 GB); after it the round read
setup +8.22 ps and hold +1.76 ps on estimated new wires. The session stopped
there. On 2026-12-27 from 17:34 the clone, pulled to commit ``e6c80ae``, ran
``make final-slice abstract-slice final-top THREADS=8``; since that commit
changed ``flow/eco.tcl``, the ECO stage began again from the first round,
which ended as above (17:34 to 18:19). The second round's extraction put 35
clock pins over 50 ps at TT, the worst 144.3 ps at
``u_merge.entry[5].dword[8].u_gate.u_icg`` behind ``delaybuf_16_clk``, which
is already the largest buffer (the clock-pin limit is 60 ps); it then read
setup -20.13 ps and hold -0.01 ps, placed 39 hold buffers and had routed 161
nets to 336 violations after three iterations when it was stopped at 18:55:
its memory (19 GB) and the top's ECO (22 GB) had left 7 GB free, and
commits ``ad8206f`` and ``65f8986`` change ``flow/eco.tcl`` again, so the
stage runs again anyway. Pulled to ``65f8986`` it started again at 21:00 and
was stopped at 21:28 in its first round's route (4,225 violations after the
first iteration), to leave the memory to a top ECO round.

So the slice that slice sign-off run 7 passed is not the slice that the
committed flow builds. The cause of the hold at its global route was not
read.

On 2026-12-28 from 01:29 the clone, pulled to commit ``7518a08``, ran
``make signoff-slice THREADS=8 SIGNOFF_THREADS=10`` with the machine shared
with top runs 25 and 26. Make kept every stage up to the detailed route by
their hashes and ran the ECO stage's two rounds again, as above: the first
ended at setup +8.22 ps and hold +1.76 ps on estimated new wires, the
second read 35 clock pins over 50 ps at TT (144.3 ps at
``u_merge.entry[5].dword[8].u_gate.u_icg`` behind ``delaybuf_16_clk``,
already the largest buffer; the signed-off slice's second round had read
151.3 ps there) and routed to 0 violations. The via stage, finish and GDS
followed, and ``signoff run signoff/vwc_slice.toml -j 10`` (not recorded)
ran from about 02:40 to 03:58::

   SIGNOFF FAIL vwc_slice (not signed off): 24 passed; failed: rtl, slack, record

- slack: setup -16.0 ps in func at SS, from ``u_merge.lookup_done[2]`` into
  ``u_merge.set_match[4]``, 10 of 15,184 endpoints, 0.059 ns in all; the
  other 35 items of the group pass (hold +9.96 ps).
- record: the recorded setup slack (+5.25 ps, slice run 4) is not met.
- rtl: 256 of 7,132 registers' next states differ (``u_tag.way_valid``),
  and six RTL registers have no partner (``u_tag.valid_pend_set``), the
  failure that slice sign-off runs 5 and 6 showed beside other work, while
  other runs on the same synthesis netlist passed; its cause is still not
  found.
- electrical (clock-pin slew and slew), routing, DRC, LVS, the grid,
  equivalence, gatesim, coverage, mutants and the other groups pass.

So the slice that the committed flow builds misses setup by 16.0 ps at
sign-off after its two ECO rounds, where the signed-off slice, built by the
clock-tree and global-route scripts of commit ``6a69264``, met it by
5.25 ps.

Release slice, third ECO round (trial)
--------------------------------------

In a scratch clone of commit ``7518a08`` holding a copy of the release
run's slice folder, a third ECO round ran on the second round's database by
the stage's own commands (6 threads, from 04:06 to 04:53 on 2026-12-28,
beside top runs 26 and 27). On its own extraction it read setup -16.03 ps
and hold +9.96 ps, the figures of the release run's sign-off; setup repair
resized 18 cells (17 by Vt, one up) and swapped pins on one, to +10.25 ps on
its own estimate of the changed nets; hold repair placed one buffer; 57 nets
were routed again (773, 284, 260 and then 0 violations, 42 minutes, peak
18.5 GB). The via stage and finish followed, and ``signoff run
signoff/vwc_slice.toml --only timing -j 6`` (not recorded) read setup
-21.8 ps in func at SS on the same path (``u_merge.lookup_done[2]`` into
``u_merge.set_match[4]``; 16 endpoints, 0.1275 ns in all) and hold +0.43 ps:
the third round made the slice worse, and ``ECO_ROUNDS_vwc_slice`` stays 2.

Release slice, global route with hold repaired on the routed estimate (trial)
-------------------------------------------------------------------------------

Since the signed-off slice was built, ``flow/route_global.tcl`` repairs hold
on the placement estimate and only a level that sets
``HOLD_ROUTED_MARGIN_PS`` repairs it again on the routed estimate; the top
sets it, the slice did not. The release run's global route therefore ended
at hold -30.78 ps and setup -16.92 ps on its routed estimate, and its first
ECO round placed 365 hold buffers; the signed-off slice's global route,
whose script repaired hold on the routed estimate with a 12 ps margin, had
ended at +10.64 ps and -9.81 ps.

The stage ran again on the release run's clock tree with
``HOLD_ROUTED_MARGIN_PS=12`` (4 threads, 6.6 minutes, at 05:03 on
2026-12-28): the routed-estimate hold pass found 521 endpoints under the
margin and placed 4 buffers, and the stage ended at hold +6.58 ps and setup
-15.22 ps on its routed estimate. ``mk/pnr.mk`` now sets
``HOLD_ROUTED_MARGIN_PS=12`` for the slice, which makes the slice's stages
from the clock tree on run again. That layout's detailed route, ECO rounds
and sign-off timing had not ended when this record was written: in a
scratch chain from 05:10 (6 threads, beside top run 27 and CI), the detailed
route ended at 0 violations after 76 minutes (372,479 um; the release run:
371,882 um), and the first ECO round began at 06:30. On its extraction of
the routed layout that round read setup -73.56 ps (TNS -1.64 ns) and hold
+3.91 ps, where the release run's first round had read -46.69 ps (-1.52 ns)
and -24.37 ps: hold is mended at the route, the worst setup path is 27 ps
worse. The round's setup repair reached +10.07 ps on its own estimate (92
cells resized, 80 of them by Vt), hold repair placed 24 buffers (release
run: 365) and 404 nets were to be routed again (release run: 1,073). Whether
the slice then passes is not known yet; if its sign-off reads worse than
the release run's -16.0 ps, the setting goes back out.

The chain was stopped with the session during its second round; it was
started again from the first round's database on 2026-12-28 (8 threads: the
second round from 08:33 to 09:07, then the via stage and finish). That round
read setup -24.54 ps and hold +2.23 ps on its extraction, resized 3 cells,
swapped the pins of one and reported +10.41 ps on its own estimate; 12 hold
buffers, 36 nets routed again. ``signoff run signoff/vwc_slice.toml --only
timing -j 8`` (not recorded) then read setup -17.67 ps in func at SS (8
endpoints, ``u_merge.lookup_done[2]`` into ``u_merge.set_match[4]``) and
hold +10.38 ps. As promised above, commit ``8e8025a`` took the setting out;
the cause turned out to lie in the ECO (below), so the setting was not
judged on its own.

Slice trial 5: the second ECO round without pin swaps
-----------------------------------------------------

The flow's own session on trial 4's final extraction read -17.67 ps, as
sign-off did, and the path had the same cells as before the round. One
stage had changed: ``_32249_`` (AOI211x1), whose critical input the round had
moved from pin C to pin B. The round had timed it at 44.9 ps; the routed
layout, with the same 5.30 fF load, took 78.3 ps there (84.3 ps before the
swap). After a swap the extracted net has no wire to the new pin, so the
repair times that pin at its driver's slew (42 ps, where the wire gave about
100 ps). A session that repeated the round's setup repair on the same
database with ``-skip_pin_swap`` resized 15 cells (12 by Vt, 3 up) and read
the path at +10.85 ps.

The second round then ran again on trial 4's first-round database with
``-skip_pin_swap`` in ``flow/eco.tcl`` (4 threads, 10:21 to 11:31, beside top
run 28's route): 15 cells resized, 12 hold buffers, 64 nets routed again,
+10.41 ps on its estimate. The via stage, finish and ``signoff run
signoff/vwc_slice.toml --only timing -j 6`` (not recorded) followed: setup
+10.19 ps in func at SS, hold +10.38 ps; the timing groups pass (36 of 36
slack items, 11 of 11 corner items). The estimate and sign-off now agree to
0.2 ps. The release run's third-round trial above had also swapped one pin
(+10.25 ps estimated, -21.8 ps at sign-off). Its picture is
``vwc_slice_trial5_final.png``. The timing group's figures line::

   figures: period_ns=0.943 setup_slack_ns=0.010192 hold_slack_ns=0.010378 timed_endpoints=38249 exceptions=3 excepted_endpoints=0

Commit ``a28370a`` puts ``-skip_pin_swap`` into ``flow/eco.tcl`` for both
levels. Trial 5's layout came from the global route with
``HOLD_ROUTED_MARGIN_PS=12`` and a first round with swaps, which the committed
flow no longer makes; the slice that make builds from this commit (the
release run's global and detailed route, which make keeps, and two rounds
without swaps) has not run yet.

Release run of commit d7ef7bc (partial)
---------------------------------------

On 2026-12-28 from 22:19, on a replaced machine, a clone of commit
``d7ef7bc`` with an empty build folder ran ``make signoff-slice THREADS=8
SIGNOFF_THREADS=10`` beside other work. This is the RTL before the mends of
``runs/rtl_defects.rst``.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - setup -0.82 ps, hold -34.63 ps (TNS -1.67 ns) on the routed estimate
   * - detailed route
     - 0 violations, 371,718 um, 440,093 vias, 117 minutes, peak 17.1 GB
   * - ECO round 1, before its edits
     - setup -52.81 ps, hold -26.32 ps on the extraction

The run was stopped at 02:38 in its first ECO round, after 107 minutes of that
round, to free the cores for the testbench and CI. So the slice that make
builds with the ECO of commit ``a28370a`` still has no sign-off figure.

The Liberty writer of commit ``e49b84a`` was run on this run's detailed-route
database, with a SPEF extracted from it in a session of its own, at FF: with
the test pins free the slice's view has setup and hold arcs on ``scan_en``
(702 timing groups), and under the ``func`` case analysis it has none (700).
Both have the ``scan_in`` arcs. The library name is the file's name.

Release run of commit e19ac05
-----------------------------

On 2026-12-29 from 14:34 a clone of commit ``e19ac05`` (the egress, format
and fence-token mends, not the FP32 line latency) with an empty build folder
ran ``make route-slice THREADS=8``, and from 17:45 ``make signoff-slice
THREADS=8``, which kept every stage up to the detailed route by its hash. The
picture of the detailed route is ``vwc_slice_e19ac05_route.png``.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to clock tree
     - 14:34 to 14:58
   * - global route
     - no overflow (31.8% of the M2 to M6 resources), 433,669 um; before
       repair setup -261.48 ps and hold -24.17 ps, after repair setup
       +0.13 ps (TNS 0) and hold -30.03 ps (TNS -276.57 ps) on the routed
       estimate, 5 hold buffers placed on the placement estimate
   * - detailed route
     - 0 violations, 366,800 um, 430,355 vias, 2 h 18 min, peak 16.9 GB

The detailed route stayed at 9 violations from its fourth iteration through
the guides-tiles iteration and cleared them in the stubborn-tiles iteration.

Release run of commit 2275256
-----------------------------

On 2026-12-30 a clone of commit ``2275256`` (the four mends without the
no-read send of ``d5cfddb``) with an empty build folder ran ``make route-slice
THREADS=8`` and then ``make signoff-slice THREADS=8 SIGNOFF_THREADS=10``. The
picture of the detailed route is ``vwc_slice_2275256_route.png``.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - no overflow (29.4% of the M2 to M6 resources), 404,434 um; before
       repair setup -67.09 ps and hold -7.17 ps, after repair setup +0.26 ps
       (TNS 0) and hold -5.70 ps (TNS -13.28 ps) on the routed estimate
   * - detailed route
     - 0 violations, 339,849 um, 418,903 vias, 2 h 21 min, peak 16.6 GB
   * - ECO round 1, before its edits
     - setup -51.88 ps (TNS -523.27 ps) and hold -7.95 ps (TNS -27.31 ps) on
       the extraction of the detailed route; 4 clock drivers upsized, 130
       hold buffers placed, 2 drivers upsized for slew

The round's detailed route of the changed nets had reached 40% with 3,532
violations when the session stopped, which ended the run. The layout holds
the RTL before ``d5cfddb``, so it serves as a run of the flow only. Its
detailed route and first ECO extraction show the same gap as earlier release
runs between the global-route estimate and the routed extraction (+0.26 ps
against -51.88 ps).


Release run of commit 94e5a39
-----------------------------

On 2026-12-30 a clone of commit ``94e5a39`` (the RTL of the five mends) with an
empty build folder ran ``make route-slice THREADS=8``, to be followed by ``make
signoff-slice THREADS=8 SIGNOFF_THREADS=10``. An earlier start on the working
tree with only the spill rule and the wide entries was stopped in detailed
route, because the RTL changed again (global route setup -11.51 ps and hold
-6.68 ps after repair).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 31,400 cells, 11,500 um2
   * - placement
     - setup +6.2 ps, ``u_in.empty`` to ``u_data.addr_q[1]`` (the early send
       of ``94e5a39``)
   * - clock tree
     - setup +3.58 ps, hold +9.02 ps; 210 setup buffers and 2,830 hold
       buffers; slice clock latency 420.1 ps
   * - global route
     - no overflow (32.08% of the resources), 439,982 um; before repair setup
       -101.80 ps and hold -36.73 ps, after repair setup +0.20 ps
       (``u_merge.lookup_done[4]`` to ``u_tag.t1_set_below[40]``) and hold
       -16.28 ps on the routed estimate, 100 buffers and 5 hold buffers
   * - detailed route
     - 0 violations, 371,773 um, 437,987 vias, 2 h 3 min, peak 17.2 GB; no
       antenna violation
   * - ECO round 1, before its edits
     - setup -34.33 ps (TNS -375.51 ps) and hold -18.96 ps (TNS -352.60 ps)
       on the extraction of the detailed route; 290 hold buffers and 14
       buffers for slew placed

The picture of the detailed route is ``vwc_slice_94e5a39_route.png``. The
round was routing its changed nets when these records were written, and the
stop of the session ends it, so no figure of the ECO rounds' result or of the
sign-off exists yet. As in the earlier release runs, setup is about 35 ps
worse on the routed extraction than on the global-route estimate.

Release run of commit 94e5a39, second start
-------------------------------------------

The build folder of the first start was gone at the next session, so on
2026-12-31 from 15:00 a clone of commit ``d9c56e4`` (the RTL, flow and
constraints of ``94e5a39``) with an empty build folder ran ``make route-slice
THREADS=8`` and then ``make final-slice THREADS=8``. Synthesis, placement and
the clock tree repeated the first start's figures exactly. The global route did
not: its wire differs by 2 um, and the repair after it ended 23 ps lower on
the same early-send path, so the two starts part there.

.. list-table::
   :header-rows: 1

   * - stage
     - first start
     - second start
   * - clock tree
     - setup +3.58 ps, hold +9.02 ps, 2,830 hold buffers
     - the same
   * - global route
     - 439,982 um; after repair setup +0.20 ps, hold -16.28 ps
     - 439,980 um, no overflow; after repair setup -22.87 ps
       (``u_in.empty`` to ``u_data.addr_q[1]``), hold -25.29 ps
   * - detailed route
     - 0 violations, 371,773 um, 437,987 vias, 2 h 3 min
     - 0 violations, 373,500 um, 440,120 vias, 1 h 59 min, peak 17.4 GB
   * - ECO round 1, routed extraction
     - setup -34.33 ps, hold -18.96 ps
     - setup -23.30 ps (TNS -246.4 ps), hold -18.22 ps (TNS -254.9 ps)
   * - ECO round 1, repairs
     - 290 hold buffers, 14 slew buffers
     - 3 clock drivers upsized (worst clock pin 183.0 ps at TT), 14 slew
       buffers, 150 cells resized for setup (140 by Vt) to +10.03 ps on the
       round's estimate, 246 hold buffers to +10.13 ps, 5 drivers upsized
       for slew; 418 cells legalized, 1,026 nets to route again

The global route's repair had reached +0.16 ps before its last legalization
and incremental route; the final reading on the routed estimate was
-22.87 ps. The worst path runs from ``u_in.empty`` (clocked at 437.1 ps)
through the head's line compare to ``u_data.addr_q[1]`` (clocked at
378.8 ps), with 58 ps of clock skew against it::

   437.1  437.1   clock network delay (propagated)
    64.6  501.7 ^ u_in.empty/QN (SDFHx1_ASAP7_75t_L)
    32.8  534.5 ^ hold14446/Y (BUFx2_ASAP7_75t_R)
    74.0  743.1 ^ _31157_/Y (AO211x2_ASAP7_75t_SL)
    37.7 1328.9 v _43039_/Y (AO221x1_ASAP7_75t_L)
   378.8 1321.8   clock network delay (propagated)
   -22.9   slack (VIOLATED)

The first round's route of the changed nets started at 18:42 (4,109, then
977 violations after its first two passes). In the third pass the router
stopped on DRT-1231 (no access point at ``u_data.wdata_q[354]/D``), and the
round removed 70 wires around that pin and routed again as ``flow/eco.tcl``
provides, starting at 5,145 violations. The round had not ended when these records were written, and the run
stopped with them at 20:42 (1,882 violations after the restart's second
pass), so this start has no ECO result, no final layout, no views
and no sign-off either.

The picture of this start's detailed route is
``vwc_slice_94e5a39_route2.png`` (``flow/pnr_image.tcl`` and
``flow/pnr_image.py`` on ``5_2_route.odb``).
