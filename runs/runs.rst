Runs
====

The floorplan IR runs are described in Early IR drop at the floorplan, the
placement runs in Slice floorplan and placement and in Top floorplan and
placement, the clock tree and routing runs in Slice clock tree, Slice
routing and final layout, Slice ECO on the routed layout and Top clock tree
and routing, and the sign-off runs in Sign-off runs. Timing is
setup at SS from the ``func`` constraints: with ideal clocks and placement
parasitics up to detailed placement, with the tree and placement parasitics at
the clock tree, and with global-route parasitics at global route. Hold is
judged at SS and FF together from the clock tree on. The overflow is that of
global placement up to detailed placement and that of global routing after
it, and the DRC count is the detailed router's. Area is the design area that
``report_design_area`` gives (cells and macros, at the top the slices too).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
   * - slice floorplan IR
     - ``vwc_slice``
     - power grid
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.11% drop
   * - top floorplan IR, one node a slice pin
     - ``vwc``
     - power grid
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2.11% drop
   * - top floorplan IR, slice pins in pieces
     - ``vwc``
     - power grid
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.66% drop
   * - top floorplan IR, final outline
     - ``vwc``
     - power grid
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.70% drop
   * - slice placement 1, first netlist
     - ``vwc_slice``
     - detailed placement
     - -450 ps
     - -719 ns
     - not run
     - 0.099
     - not run
     - 13,072 um2
   * - slice placement 2
     - ``vwc_slice``
     - detailed placement
     - -300 ps
     - -497 ns
     - not run
     - 0.099
     - not run
     - 13,347 um2
   * - slice placement 3, ``scan_en`` cut, setup repair
     - ``vwc_slice``
     - detailed placement
     - -134 ps
     - -162 ns
     - not run
     - 0.100
     - not run
     - 13,347 um2
   * - top placement 1
     - ``vwc``
     - detailed placement
     - -230 ps (-117 ps without ``scan_en``)
     - -1,567 ns (-150 ns)
     - not run
     - 0.194
     - not run
     - 117,818 um2
   * - top placement 2, fabric ports in the middle gap
     - ``vwc``
     - global placement
     - -1,032 ps
     - -560 ns
     - not run
     - 0.098
     - not run
     - 118,127 um2
   * - top placement 3, fabric ports spread
     - ``vwc``
     - power grid, placement stopped
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - slice timing runs 1 to 6 (:doc:`slice_timing_closure`), 8 entries
     - ``vwc_slice``
     - detailed placement
     - -78.4 ps to +33.87 ps
     - -3.68 ns to 0
     - not run
     - not recorded
     - not run
     - 12,789 um2 (run 6)
   * - slice placement 4, committed RTL at 6 entries (:doc:`pnr_slice_placement`)
     - ``vwc_slice``
     - detailed placement
     - +22.4 ps
     - 0
     - not run
     - 0.193
     - not run
     - 12,007 um2
   * - slice clock tree trial 1, stock tree (:doc:`slice_clock_tree`)
     - ``vwc_slice``
     - clock tree, stopped in hold repair
     - -144.2 ps
     - -28.9 ns
     - -140.8 ps after 9,708 buffers
     - not run
     - not run
     - not recorded
   * - slice clock tree trial 4, gates on the register tree
     - ``vwc_slice``
     - global route
     - +0.8 ps
     - 0
     - +11.6 ps
     - 0
     - not run
     - 12,542 um2
   * - slice run 5, stitched (:doc:`slice_route`)
     - ``vwc_slice``
     - GDS and views
     - -9.8 ps at global route
     - -19.4 ps
     - +10.6 ps at global route
     - 0
     - 0 after detailed route
     - 12,996 um2
   * - top placement 4 and 5, present outline (:doc:`pnr_top_placement`)
     - ``vwc``
     - detailed placement
     - -305.8 ps, -480.2 ps
     - -378 ns, -511 ns
     - not run
     - not recorded
     - not run
     - 107,986 um2
   * - top placement 6, egress region
     - ``vwc``
     - global placement, diverged
     - not reached
     - not reached
     - not run
     - not reached
     - not run
     - not reached
   * - top run 7, final slice views
     - ``vwc``
     - global route, stopped in repair (DPL-0036)
     - -18.1 ps at placement, -471.2 ps after the tree
     - -1.76 ns, -22.3 ns
     - -53.7 ps after the tree
     - 0
     - not run
     - not recorded
   * - slice sign-off runs 1 and 2 (:doc:`signoff_runs`)
     - ``vwc_slice``
     - full sign-off run, then the checks that read parasitics
     - -27.0 ps (func, SS, extracted)
     - -0.35 ns
     - +4.5 ps (func, FF); -38.8 ps (shift, SS)
     - 0
     - 0
     - 12,904 um2 of cells and macros
   * - slice ECO on run 5's routed layout (:doc:`slice_eco`)
     - ``vwc_slice``
     - GDS and views
     - +0.46 ps (own extraction)
     - 0
     - +10.04 ps (own extraction)
     - not run
     - 0 after detailed route
     - not recorded
   * - slice sign-off run 3, after the ECO (:doc:`signoff_runs`)
     - ``vwc_slice``
     - full sign-off run, recorded
     - -2.7 ps (func, SS, extracted)
     - -2.7 ps
     - +3.3 ps (FF)
     - 0
     - 0
     - 57.9% utilization
   * - top trial A, run 7's tree (:doc:`top_route`)
     - ``vwc``
     - global route, stopped in hold repair
     - -1,819.1 ps at global route, -408.0 ps after setup repair
     - -58.6 ns
     - -175.0 ps
     - 0
     - not run
     - not recorded
   * - top trial B, present clock tree script (:doc:`top_route`)
     - ``vwc``
     - global route, stopped in hold repair
     - -109.3 ps after the tree, -428.7 ps after setup repair
     - -8.9 ns, -33.7 ns
     - -50.3 ps after the tree
     - 0
     - not run
     - 109,029 um2, 74%
   * - top run 8, detailed route of trial A's global route (:doc:`top_route`)
     - ``vwc``
     - detailed route, not ended
     - -1,819.1 ps at global route, no repair after it
     - not read
     - -149.4 ps at global route
     - 0
     - 1 from about the 20th count on
     - not recorded
   * - top run 9, present global-route script on trial B's tree (:doc:`top_route`)
     - ``vwc``
     - global route with repairs
     - -508.4 ps at global route
     - -144.6 ns
     - -67.4 ps at global route
     - 0
     - not run
     - 109,331 um2, 74%
   * - top run 10, detailed route of run 9, finish and GDS (:doc:`top_route`)
     - ``vwc``
     - GDS
     - not read in the flow
     - not read in the flow
     - not read in the flow
     - 0
     - 6 shorts after 30 iterations
     - not recorded
   * - top sign-off run 1, on run 10's layout and slice run 3's views (:doc:`signoff_runs`)
     - ``vwc``
     - full sign-off run, recorded
     - -517.2 ps (func, SS, extracted)
     - -135.3 ns
     - -46.8 ps (func, FF); -312.6 ps (shift, SS)
     - 0
     - 6
     - 73.63% utilization
   * - slice ECO, second round (:doc:`slice_eco`)
     - ``vwc_slice``
     - GDS and views
     - +5.10 ps (own estimate)
     - 0
     - +10.24 ps (own estimate)
     - not run
     - 0 after detailed route
     - not recorded
   * - slice sign-off run 4, after the second round (:doc:`signoff_runs`)
     - ``vwc_slice``
     - full sign-off run, recorded, SIGNOFF PASS
     - +5.25 ps (func, SS, extracted)
     - 0
     - +9.7 ps (FF)
     - 0
     - 0
     - 57.48% utilization
   * - slice run 5, supply vias beside the memory pins taken off run 4's layout (:doc:`slice_eco`)
     - ``vwc_slice``
     - GDS and views
     - unchanged
     - unchanged
     - unchanged
     - not run
     - 0 (not routed again)
     - not recorded
   * - top run 11, clock tree (:doc:`top_route`)
     - ``vwc``
     - clock tree with repairs
     - -163.5 ps after the tree
     - -18.3 ns
     - -91.8 ps after the tree
     - 0
     - not run
     - 108,908 um2, 72%
   * - top run 11, first global-route try, 40 ps hold margin on the placement estimate (:doc:`top_route`)
     - ``vwc``
     - stopped in hold repair (RSZ-0060 after 23,178 buffers), not kept
     - -106.7 ps after setup repair
     - -64.1 ns
     - not read
     - 0
     - not run
     - not recorded
   * - top run 11, global route, egress rebuilt (:doc:`top_route`)
     - ``vwc``
     - global route with repairs
     - -115.0 ps at global route
     - -87.9 ns
     - -4.4 ps at global route
     - 0
     - not run
     - 109,039 um2, 72%
   * - top run 11, detailed route, finish and GDS (:doc:`top_route`)
     - ``vwc``
     - GDS
     - not read in the flow
     - not read in the flow
     - not read in the flow
     - 0
     - 0 after 22 iterations
     - 72.20% utilization
   * - slice sign-off run 5, recorded, on run 5's layout (:doc:`signoff_runs`)
     - ``vwc_slice``
     - full sign-off run, recorded, SIGNOFF FAIL (rtl check only)
     - +5.25 ps (func, SS, extracted)
     - 0
     - +9.7 ps (FF)
     - 0
     - 0
     - 57.48% utilization
   * - top sign-off run 2, on run 11's layout, two partial runs (:doc:`signoff_runs`)
     - ``vwc``
     - every check but bench, coverage and mutants, in two partial runs, the first recorded
     - -89.7 ps (func, SS, extracted)
     - -36.6 ns
     - -8.4 ps (func, FF); -106.8 ps (shift, FF)
     - 0
     - 0
     - 72.20% utilization
   * - slice sign-off run 6, recorded, on run 5's layout (:doc:`signoff_runs`)
     - ``vwc_slice``
     - full sign-off run, recorded, SIGNOFF FAIL (rtl check only)
     - +5.25 ps (func, SS, extracted)
     - 0
     - +9.7 ps (FF)
     - 0
     - 0
     - 57.48% utilization
   * - top run 12, ECO round on run 11's routed layout, finish and GDS (:doc:`top_route`)
     - ``vwc``
     - GDS
     - -82.4 ps (own extraction, new wires estimated)
     - -17.0 ns
     - +10.0 ps (func and the shift relation)
     - not read
     - 0 after 7 iterations
     - 72.25% utilization
   * - top sign-off run 3, on run 12's layout, whole run, recorded (:doc:`signoff_runs`)
     - ``vwc``
     - full sign-off run, recorded, SIGNOFF FAIL (rtl; electrical on its pending row only)
     - -88.6 ps (func, SS, extracted)
     - -25.2 ns
     - -6.9 ps (func, FF); -80.2 ps (shift, FF)
     - 0
     - 0
     - 72.42% utilization
   * - slice sign-off run 7, recorded, on run 5's layout (:doc:`signoff_runs`)
     - ``vwc_slice``
     - full sign-off run, recorded, SIGNOFF PASS
     - +5.25 ps (func, SS, extracted)
     - 0
     - +9.7 ps (FF)
     - 0
     - 0
     - 57.48% utilization
   * - top run 13 trial, clock tree with west and east register trees on run 11's placement (:doc:`top_route`)
     - ``vwc``
     - clock tree with repairs; global route stopped in its setup repair after two hours on one thread, not judged
     - -79.3 ps after the tree
     - -27.3 ns
     - -9.3 ps after the tree
     - 0
     - not run
     - 108,992 um2, 72%
   * - top run 14, global route without setup buffering on run 13's tree, detailed route (:doc:`top_route`)
     - ``vwc``
     - detailed route, then finished without an ECO round
     - -84.1 ps at global route (worst ``func`` path; -142.0 ps on a scan input)
     - -14.1 ns
     - +8.0 ps at global route
     - 0
     - 0 after 19 iterations
     - 109,023 um2, 72%
   * - top run 14, ECO round with a 20 ps hold margin (:doc:`top_route`)
     - ``vwc``
     - stopped in the detailed route (DRT-1231 twice)
     - -63.7 ps (own extraction, before routing)
     - -7.2 ns
     - 6,847 + 356 buffers placed
     - not read
     - 13,645 after a restart's first iteration
     - not read
   * - top run 14 trials, lockup latches in the split groups (:doc:`top_route`)
     - ``vwc``
     - clock tree, then global route
     - -102.6 ps at global route
     - -33.1 ns
     - +6.6 ps
     - 0
     - not run
     - 109,067 um2, 72%
   * - top run 14 trial, lockup latches moved onto register-tree nets within 40 um (:doc:`top_route`)
     - ``vwc``
     - clock tree with repairs
     - -86.6 ps after the tree
     - -30.1 ns
     - -9.3 ps after the tree
     - 0
     - not run
     - 109,000 um2, 72%
   * - top sign-off run 4, timing and layout groups on run 14's routed layout (:doc:`signoff_runs`)
     - ``vwc``
     - partial sign-off run, 15 checks
     - -53.8 ps (func, SS, extracted)
     - -8.3 ns
     - -11.1 ps (func, FF); -40.3 ps (shift, FF)
     - 0
     - not run
     - 72.18% utilization
   * - top run 15, ECO round on run 14, route among the old wires (:doc:`top_route`)
     - ``vwc``
     - stopped after its detailed route (566 violations from the 6th to the 64th iteration)
     - -34.7 ps (own extraction, before routing)
     - -1.5 ns
     - 900 + 269 buffers placed
     - not read
     - 566
     - not read
   * - top run 15, the same ECO round, route of every net (:doc:`top_route`)
     - ``vwc``
     - final layout and GDS
     - -28.8 ps (func, SS, own extraction of the final layout)
     - -1.4 ns
     - -3.8 ps (func, SS, the same)
     - 0
     - 0 after 9 iterations
     - 72.25% utilization
   * - top sign-off run 5, whole run on run 15's layout (:doc:`signoff_runs`)
     - ``vwc``
     - SIGNOFF OPEN, 26 checks passed
     - -11.9 ps (func, SS, extracted)
     - -0.26 ns
     - -10.1 ps (func and shift, FF)
     - 0
     - 0 (routing check)
     - 72.25% utilization
   * - top run 16 trial, second ECO round on run 15 (:doc:`top_route`)
     - ``vwc``
     - stopped by the kernel for want of memory in its detailed route
     - -28.8 ps (own extraction, before the edits)
     - -1.4 ns
     - 1,376 + 1 buffers placed
     - not read
     - 2,709 after the first iteration
     - not read
   * - top run 17, second ECO round on run 15, route among the old wires (:doc:`top_route`)
     - ``vwc``
     - final layout and GDS
     - -21.2 ps (func, SS, own extraction of the final layout)
     - not read
     - -2.2 ps (func, FF, the same), 1 endpoint
     - 0
     - 0 after 5 iterations
     - not read
   * - top run 18, third ECO round on run 17 (:doc:`top_route`)
     - ``vwc``
     - stopped in its detailed route: its port reference was chosen before the parasitics
     - not read
     - not read
     - -39.4 ps (own extraction, early reference), 2 buffers placed
     - not read
     - not read
     - not read
   * - top run 19, third ECO round on run 17, clock clones (:doc:`top_route`)
     - ``vwc``
     - final layout and GDS
     - -28.1 ps (func, SS, own extraction of the final layout)
     - -0.69 ns
     - -1.6 ps (func, FF, the same), 1 endpoint
     - 0
     - 0 after 5 iterations
     - 72.32% utilization
   * - top sign-off run 6, whole run on run 19's layout (:doc:`signoff_runs`)
     - ``vwc``
     - SIGNOFF OPEN, 28 checks passed
     - -28.1 ps (func, SS, extracted)
     - -0.69 ns
     - -1.6 ps (func and shift, FF), 1 endpoint
     - 0
     - 0 (routing check)
     - 72.32% utilization
   * - top run 20, fourth ECO round on run 19, a clock pin moved, two hold buffers out (:doc:`top_route`)
     - ``vwc``
     - final layout and GDS
     - -11.8 ps (func, SS, own extraction of the final layout)
     - -0.13 ns
     - +9.7 ps (func, FF, the same)
     - 0
     - 0 after 5 iterations
     - 72.32% utilization
   * - top sign-off run 7, whole run on run 20's layout (:doc:`signoff_runs`)
     - ``vwc``
     - SIGNOFF OPEN, 28 checks passed
     - -11.8 ps (func, SS, extracted)
     - -0.13 ns
     - +9.7 ps (func and shift, FF)
     - 0
     - 0 (routing check)
     - 72.32% utilization
   * - top run 21 trial, fifth ECO round on run 20 with the three optional steps (:doc:`top_route`)
     - ``vwc``
     - final layout and GDS; not taken: worse than run 20
     - -12.9 ps (func, SS, own extraction of the final layout)
     - -0.17 ns
     - +3.1 ps (func, FF, the same)
     - 0
     - 0 after 6 iterations
     - not read
   * - top run 22 trial, fifth ECO round on run 20, the pull step of bd8bbc0 (:doc:`top_route`)
     - ``vwc``
     - final layout and GDS; not taken: total and hold worse than run 20
     - -11.1 ps (func, SS, own extraction of the final layout)
     - -0.15 ns
     - +3.1 ps (func, FF, the same)
     - 0
     - 0 after 6 iterations
     - not read
   * - top run 23 trial, fifth ECO round on run 20, skew step alone (:doc:`top_route`)
     - ``vwc``
     - final layout and GDS; not taken
     - -12.8 ps (func, SS, own extraction of the final layout)
     - -0.16 ns
     - +3.1 ps (func, FF, the same)
     - 0
     - 0 after 6 iterations
     - not read
   * - top run 24 trial, fifth ECO round on run 20, hold-buffer step alone (:doc:`top_route`)
     - ``vwc``
     - final layout and GDS; not taken
     - -16.1 ps (func, SS, own extraction of the final layout)
     - -0.28 ns
     - +9.1 ps (func, FF, the same)
     - 0
     - 0 after 6 iterations
     - not read
   * - top run 25 trial, the long nets of the near-critical paths on run 20 routed again on M6 and M7 (:doc:`top_route`)
     - ``vwc``
     - final layout and GDS; not taken: worst slack worse than run 20
     - -14.4 ps (func, SS, own extraction of the final layout)
     - -0.08 ns
     - +9.3 ps (func, FF, the same)
     - 0
     - 0 after 4 iterations
     - not read
   * - top run 26 trial, sixth ECO round on run 25, pull step alone (:doc:`top_route`)
     - ``vwc``
     - final layout and GDS; not taken: worst slack worse than run 20
     - -13.9 ps (func, SS, own extraction of the final layout)
     - -0.11 ns
     - +9.7 ps (func, FF, the same)
     - 0
     - 0 after 4 iterations
     - not read
   * - top run 27 trial, the promote stage on run 26 (:doc:`top_route`)
     - ``vwc``
     - final layout and GDS; not taken: worse than run 26
     - -15.2 ps (func, SS, own extraction of the final layout)
     - -0.15 ns
     - +8.5 ps (func, FF, the same)
     - 0
     - 0 after 6 iterations
     - not read
   * - slice release run, the committed flow from an empty build to sign-off (:doc:`slice_route`)
     - ``vwc_slice``
     - final layout and GDS; SIGNOFF FAIL (not recorded)
     - -16.0 ps (func, SS, extracted)
     - -0.06 ns
     - +10.0 ps (sign-off's worst hold)
     - 0
     - 0 (routing check)
     - not read
   * - slice release run, third ECO round trial (:doc:`slice_route`)
     - ``vwc_slice``
     - final layout; sign-off timing group only (not recorded)
     - -21.8 ps (func, SS, extracted)
     - -0.13 ns
     - +0.4 ps (sign-off's worst hold)
     - 0
     - 0 after 4 iterations
     - not read
   * - slice trial 4, global route with HOLD_ROUTED_MARGIN_PS=12, two ECO rounds (:doc:`slice_route`)
     - ``vwc_slice``
     - final layout; sign-off timing group only (not recorded)
     - -17.7 ps (func, SS, extracted)
     - not read
     - +10.4 ps (sign-off's worst hold)
     - 0
     - not read
     - not read
   * - slice trial 5, trial 4's second round again without pin swaps (:doc:`slice_route`)
     - ``vwc_slice``
     - final layout; sign-off timing group only (not recorded): slack passes
     - +10.2 ps (func, SS, extracted)
     - 0
     - +10.4 ps (sign-off's worst hold)
     - 0
     - not read
     - not read
   * - slice release run of commit d7ef7bc, make from an empty build (:doc:`slice_route`)
     - ``vwc_slice``
     - ECO round 1, stopped
     - -0.82 ps (func, SS, global-route estimate)
     - not read
     - -34.63 ps (global-route estimate)
     - 0
     - 0 after the detailed route
     - not read
   * - slice release run of commit e19ac05, make from an empty build (:doc:`slice_route`)
     - ``vwc_slice``
     - detailed route; ECO round 1 not ended
     - +0.13 ps (func, SS, global-route estimate)
     - 0
     - -30.03 ps (global-route estimate)
     - 0
     - 0 after the detailed route
     - not read
   * - top run 28, fabric output clock gate RTL, make from synthesis (:doc:`top_route`)
     - ``vwc``
     - detailed route; ECO rounds not ended
     - -76.0 ps (func, SS, global-route estimate)
     - -0.42 ns
     - +8.1 ps (func, the stage's SS and FF corners, global-route estimate)
     - 0
     - 0 after the detailed route
     - not read
   * - slice release run of commit 2275256, make from an empty build (:doc:`slice_route`)
     - ``vwc_slice``
     - detailed route; ECO round 1 not ended
     - +0.26 ps (func, SS, global-route estimate); -51.88 ps on the routed extraction
     - 0
     - -5.70 ps (global-route estimate); -7.95 ps on the routed extraction
     - 0
     - 0 after the detailed route
     - not read
   * - slice release run of commit 94e5a39, make from an empty build (:doc:`slice_route`)
     - ``vwc_slice``
     - detailed route; ECO round 1 not ended
     - +0.20 ps (func, SS, global-route estimate); -34.33 ps on the routed extraction
     - 0
     - -16.28 ps (global-route estimate); -18.96 ps on the routed extraction
     - 0
     - 0 after the detailed route
     - not read
   * - slice release run of commit 94e5a39, second start from an empty build (:doc:`slice_route`)
     - ``vwc_slice``
     - detailed route; ECO round 1 not ended
     - -22.87 ps (func, SS, global-route estimate); -23.30 ps on the routed extraction
     - -0.03 ns (global-route estimate); -0.25 ns on the routed extraction
     - -25.29 ps (global-route estimate); -18.22 ps on the routed extraction
     - 0
     - 0 after the detailed route
     - not read
   * - top run 29 (trial), interim slice views, ``PORT_CLOCK_GATE`` (:doc:`top_route`)
     - ``vwc``
     - clock tree; stopped in global route
     - -143.63 ps (func, SS, clock tree on the placement estimate)
     - not read
     - -32.31 ps (clock tree, placement estimate)
     - not read
     - not reached
     - not read
   * - top run 30 (trial), ``-skip_gate_cloning`` in the placement and tree repairs (:doc:`top_route`)
     - ``vwc``
     - clock tree; stopped
     - -24.83 ps (func, SS, detailed placement, ideal clocks); the clone came back in the tree stage
     - not read
     - not read
     - not read
     - not reached
     - not read
   * - top run 31 (trial), the held gate fixed in the tree (:doc:`top_route`)
     - ``vwc``
     - clock tree, setup repair not ended
     - -361.16 ps (func, SS, clock tree on the placement estimate, before repair)
     - -110.3 ns (before repair)
     - not read
     - not read
     - not reached
     - not read
