Aspen-VWC design review
=======================

The plan was reviewed before any design work against the requirements alone,
by working concrete cases through it. A second review worked five more cases
through the plan. The project adds the faults that it finds itself while the
specification, the interface manual and the RTL are written. Each row gives the
failing case, its severity, the fix and its state, and the test or run that
covers it. The rules that the fixes introduced are stated in the specification
as they now stand.

The testbench runs named below are those of the specification's verification
plan. All eleven pass on the RTL with the fix of P11, from zero, from all
ones and from random initial states (Verilator seeds 1 to 20), with
``MERGE_ENTRIES`` at 6. Before that fix, nine of twenty random starts failed. The protocol models pass
with the figures of the protocol models manual (section Results). Where a row
names a script or a run that does not exist yet, it says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix and state
     - covered by
   * - R1
     - A partial line of epoch 6 stays in the tag macro across a 20-cycle core
       reset, and a record of epoch 6 to the same line after reset merges with
       the old data. At power-up random ways look valid.
     - high
     - Way-valid bits (4 x 64 per slice) in flops that reset clears. Built.
     - ``+test=reset`` and ``+test=review``, with a record to the same line
       in the first cycle after reset
   * - R2
     - During the flush of epoch 2 a full set of epoch-3 lines evicts one of
       them. It reaches the egress queue with only the reserved slots free and
       is not admitted, so the epoch-2 lines behind it never arrive.
     - high
     - A flushing slice presents no line younger than the epoch it flushes.
       The record that needs the way waits, and the walk has priority. Built.
     - fence model, tag-pipeline model, ``+test=capacity``, ``+test=review``
   * - R3
     - With ``fab_ready`` low, 16 epochs each write line A and fence. The 17th
       reuses label 0, and its A drains with the old label-0 lines ahead of
       epochs 1 to 15.
     - high
     - An epoch stays open until its last line leaves the fabric port. At most
       15 labels are live and the ingress stalls. Built.
     - fence model, ``+test=epoch_wrap``, ``+test=review``
   * - R4
     - Two FP16 records of one granule spill at different times. The second
       spill writes all 128 bits and erases the first, because the macros have
       no write mask.
     - high
     - Read-merge-write of a granule that already holds dwords. Built.
     - tag-pipeline model, ``+test=capacity``, ``+test=review``
   * - R5
     - A hash write that waits for no line to be open keeps ``apb_pready`` low
       while the producer waits for the CPU. ``presetn`` during a transfer lets
       the core take reset or mixed values.
     - medium
     - Writes complete into the APB registers with a pending bit. The core
       takes the whole set on the synchronized request's rising edge. The hash
       applies from the next epoch, the watermark at once. Built.
     - ``+test=apb``, ``+test=review``, ``+test=reset`` with ``presetn`` in
       each cycle of a transfer
   * - R6
     - A synchronized reset asserts two to three cycles after the pin falls,
       and until then ``exp_ready`` and ``fab_valid`` stay live, so beats are
       taken and then lost.
     - medium
     - The plan stopped the handshakes asynchronously, and S4 replaces that
       fix. The ports stop at the edge at which the logic is reset, and the
       beats taken before it are lost like all other records in the block, as
       the interface manual states. Built.
     - ``+test=reset`` and ``+test=review``, checking all ports from the edge
       at which the logic is reset
   * - O1
     - An FP32 record fills dwords 0 to 3 in the array and six FP16 records
       fill the merge entry to 0xFFF0. The entry alone never looks full.
     - high
     - Allocation keeps the array way and mask in the entry, and full is their
       union. Built.
     - tag-pipeline model, ``+test=latency`` (FP32 then FP16, 11 cycles),
       ``+test=review``
   * - O2
     - Four FP32 records fill a line in the array through the tag pipeline.
       No entry exists, so nothing evicts the line.
     - high
     - Every array write tests the way's combined mask, and a full way is
       read out, freed and sent. Built.
     - tag-pipeline model, ``+test=latency`` (FP32 in the array, 11 to 12
       cycles), ``+test=review``
   * - O3
     - Entries of epoch 3 wait at a fence while epoch-4 records allocate, and
       one of them spills behind the walk. ``evict_fence`` leaves while it is
       still in the array.
     - high
     - A fence sends its epoch's entries before any younger allocation, and an
       entry of a flushing epoch never spills. Built.
     - tag-pipeline model, ``+test=fence_storm``, ``+test=review``
   * - O4
     - With the array empty each fence still walks 64 sets, about 65 cycles.
     - medium
     - A set map and a line count for the current and for the flushing epoch,
       which are the only two a slice can hold. The walk visits marked sets
       and stops at count zero. Built.
     - ``+test=latency`` (a line after a fence, 11 to 12 cycles),
       ``+test=review``
   * - B1
     - A 150 x 96 um slice leaves a 12 um band under the 84 um macros for
       about 3,000 um2 of merge-buffer cells.
     - high
     - Utilization counts cells and macros, and the floorplan sets the outline
       from the netlist with scan flops. Built. At 8 merge entries the slice is
       201.096 x 126.630 um with a band of 40.4 um under the macros.
     - placed-design check on slice placement 3 (53.94% utilization)
   * - B2
     - The ``fab_ready`` path has 247 ps (943 - 613 - 28 - 55), not 300, and a
       stock tree clocks SRAMs about 150 ps early.
     - high
     - Fixed in part. ``fab_ready`` reaches no macro pin. It reaches
       ``fab_valid``, the skid valid bit and, through one gate, the enable of
       the SLVT clock gate of the 325 fabric output registers (P13). The port
       budget leaves 302 ps from the pin to that enable. The gate's clock
       pin is clocked ahead of the registers that the budget is timed from,
       so about 90 ps of them are left for the pin, a buffer, the gate and
       the enable setup (specification, Fabric ready path).
     - P13
   * - B3
     - FP32 0x55555555 and 0xAAAAAAAA pack to FP16 +infinity and -0, so 6 of
       16 bits toggle on the internal buses.
     - medium
     - FP32 inputs that pack exactly to 0x5555 and 0xAAAA. Built in the
       testbench.
     - ``+test=virus``. The transition-count script for the internal buses
       is not written yet.
   * - B4
     - The first IR split left the top no margin, because on the checkerboard
       each rail's bump feeds twice the area of a plain 50 um grid.
     - medium
     - 0.4% in the slice and 2.0% at the top. M8 and M9 are sized by an early
       IR run with the bumps as sources. Built in the grid scripts.
     - early IR runs at the floorplan (0.11% slice, 0.70% top on the final
       outline, estimates on the plan's power). IR sign-off and the flat IR
       script are not run or written yet.
   * - B5
     - 696 lane wires and 628 eviction wires cross a 45 um spine with about
       1,230 usable tracks.
     - medium
     - All four queues at the west end, the west slices' evictions merged
       before the middle, and a spine of 55.1 um in the top floorplan.
     - none yet: no global route, so no congestion map of the top

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix and state
     - covered by
   * - S1
     - ``u_slice2`` still flushes many lines of a fenced epoch while the other
       slices fill the egress queue with younger lines. A younger line of
       ``u_slice0`` wins the pair arbiter and waits on the shared bus for a
       slot that only the older epoch may take, and the older lines behind it
       never arrive.
     - high
     - Fixed. The pair arbiter grants a younger line only in a cycle in which
       it can reserve a slot for it, and the reservation is made at the grant.
       The egress RTL does this.
     - fence model, ``+test=fence_storm``, ``+test=review``
   * - S2
     - An entry of line L spills dword 0 (value A) into the array, and a later
       record of the same epoch writes B to that dword in a new entry. At the
       fence the entry leaves with B, then the walk sends the array line with
       A, and memory ends with A.
     - high
     - Fixed. A fence merges each entry with its array way, the entry's dwords
       first, frees the way and sends one line. The slice RTL does this.
     - tag-pipeline model, ``+test=capacity``, ``+test=review``
   * - S3
     - A merge entry keeps the way and mask of line L after L is evicted and
       its way given to line M. When the entry looks full, M's granules are
       sent under L's address and M is lost.
     - high
     - Fixed. Freeing or evicting a way clears the copies held by merge
       entries, and a way that a send releases stays hidden from the compare
       until its copies are cleared, so no allocation in the pipeline takes a
       stale copy. The slice RTL does this.
     - tag-pipeline model, ``+test=capacity``, ``+test=review``
   * - S4
     - ``rst_n`` falls at an arbitrary time and the asynchronous stop of R6
       changes ``fab_valid`` inside the setup window of the fabric's flops,
       which are not in reset. Timing and zero-delay simulation miss it.
     - high
     - Fixed. Assertion is synchronized too, and the port flops clear on the
       same edge as the logic behind them. The reset synchronizer is built
       this way.
     - ``+test=reset``, ``+test=review``. The four-state reset simulation
       is not written yet.
   * - S5
     - The virus values 0x42AAA000 and 0xBD554000 differ only in bits 31:13,
       so 208 of the 512 ``exp_data`` bits and the matching pack inputs never
       toggle, and the rounding logic sees no dropped bits. The transition
       counts had no pass limit.
     - medium
     - Fixed. The values are 0x42AAAFFF and 0xBD555000, which differ in every
       bit and still pack to 0x5555 and 0xAAAA, and the testbench fails the run
       on a static ``exp_data`` bit. The other transition limits of the
       specification are printed by the run but not yet checked.
     - ``+test=virus``, ``+test=review``

Project findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix and state
     - covered by
   * - P1
     - The virus asks that consecutive records of each slice alternate and
       that consecutive fabric beats alternate. With records sent in dword
       order, record k and record k+4 carry the same value, so beat 1 of a line
       equals beat 0 and ``fab_data`` toggles only between lines.
     - medium
     - Records 0 to 3 of a line carry one value and records 4 to 7 the other,
       and each slice receives them alternately (0, 4, 1, 5, 2, 6, then 3 and
       7), which puts 0x5555 in beat 0 and 0xAAAA in beat 1. Built in the
       testbench.
     - ``+test=virus``, which prints the ``fab_data`` transition counts. No
       check holds them to the limits yet.
   * - P2
     - Counted from the earlier RTL, the pair arbiter's bus register and the
       wait for the egress admission phase added two cycles for lines of
       ``u_slice0`` and ``u_slice2``, and the latency run measured up to 17
       cycles against the limit of 14.
     - high
     - Closed. The receive buffers of ``u_slice0`` and ``u_slice2`` hand an
       arriving word straight to the pair arbiter, and a line of the oldest
       epoch that finds the egress idle goes from admission into the fabric
       output registers, with no macro write or read.
     - ``+test=latency`` at commit ``7aadef2``: worst 13 cycles
   * - P3
     - With the record queues at the west end, the record ports of
       ``u_slice1`` and ``u_slice3`` are driven across most of the spine within
       the slices' 40% outside budget (377 ps).
     - medium
     - Still open. The record pins lie in the west part of each slice's spine
       edge and the eviction pins in its east part, which shortens the run.
       Flat timing decides whether the budget moves.
     - none yet: the flat timing script is not written and the top is not
       routed
   * - P4
     - The plan gives 207 ps for the ``fab_ready`` path with macros clocked
       30 ps early, but 247 - 30 is 217 ps.
     - low
     - No longer applies, with B2. The 10 ps were the 5% early derate on the
       macros' clock path.
     - none needed
   * - P5
     - The interface manual placed ``FORMAT0`` to ``FORMAT7`` at 0x010 to
       0x02C, so ``FORMAT4`` and ``FORMAT5`` fell on ``HASH0`` (0x020) and
       ``HASH1`` (0x024). A write to 0x020 cannot be both.
     - medium
     - Fixed. The map puts ``HASH0``, ``HASH1`` and ``WATERMARK`` at 0x030,
       0x034 and 0x040, clear of the format table, and the decoder follows it.
     - ``+test=apb``
   * - P6
     - The interface manual says that in scan test the core reset inside
       follows the ``rst_n`` pin directly. Each slice also registers its reset
       at its boundary, and that register is not bypassed, so in capture the
       slice logic takes its reset from a scan flop.
     - low
     - No change. The register is a scan flop, so its value in capture is set
       by the chain, and the synchronous reset has no effect while shifting.
       The specification states the exception.
     - none yet: the chains are not stitched and the scan shift simulation
       is not written
   * - P7
     - The interface manual made ``exp_ready`` and ``fab_valid`` 0 from the
       2nd ``clk`` edge after ``rst_n`` falls. The synchronizer output falls
       at that edge, so the port flops clear at the 3rd, and a beat offered in
       the cycle between is taken and lost.
     - medium
     - Fixed. The interface manual's reset table counts the logic as reset
       from the 3rd edge, as the RTL does.
     - ``+test=reset``
   * - P8
     - The first synthesis gives 41,781 slice cells at 8 merge entries and
       57,534 top cells, against about 24,000 and 17,000 in the plan. Most of
       the top's 13,095 flops were the four-entry eviction receive buffers
       (5,020) and the steering queues (2,868). The outlines, utilization and
       spine width of the plan rest on the smaller counts.
     - medium
     - Partly fixed. The floorplans set the outlines from the synthesized
       area (slice 201.096 x 126.630 um, top 520.614 x 310.500 um at 8
       merge entries). The egress receive buffers now hold two entries, the
       slice restructured for timing has 34,490 cells at 8 entries, and
       ``MERGE_ENTRIES`` is set to 6. No run record holds a synthesis of the
       present RTL, and the power estimate still rests on the plan.
     - placed-design check on slice placement 3, early IR run on the final
       top outline
   * - P9
     - The interface manual says that the slices' logic is reset, and runs,
       one ``clk`` edge later than the top's. The RTL registers the slice
       reset once at the top and once more at each slice boundary, which makes
       two edges.
     - low
     - Fixed in the interface manual, which now gives two edges: the
       register at the top is there for the wire to each slice and the one in
       the slice for its fan-out. Both sides of a slice port send only on a
       permission that reset clears, so the offset loses or duplicates no
       transfer.
     - none yet: ``+test=reset`` checks the top's ports only, not the
       slices' reset edge
   * - P10
     - ``apb_pready`` and register writes followed the synchronized
       ``presetn``, which falls one ``pclk`` edge before the APB logic is
       reset, so a transfer in that cycle did not complete in its first access
       cycle. The APB copies of ``LOADED`` and ``EPOCH_ERR`` kept their values
       while the core was held in reset, because a core in reset sends no
       status report.
     - medium
     - Fixed. ``apb_pready`` and register writes follow a flop copy of the
       synchronized reset, so they change at the edge at which the APB logic
       is reset, as the interface manual's reset table says. The core reset,
       synchronized into ``pclk``, clears the APB copies of ``LOADED`` and
       ``EPOCH_ERR``.
     - ``+test=apb``, ``+test=reset``
   * - P11
     - When both resets fall together, the core can leave reset before the APB
       logic is reset, which happens from the third ``pclk`` edge after
       ``presetn`` falls. From a random start the core then takes a bundle
       from request and hold flops that still hold their power-up values and
       runs on a format table that nobody wrote (FP16 for entry 0 in one
       start), so ``+test=formats``, ``+test=latency`` and ``+test=capacity``
       show lines with wrong dword masks and dwords of two epochs. Separately,
       the top-level RTL as Yosys reads it lost every write of a ``FORMAT``
       entry other than entry 0, so ``+test=reset`` and ``+test=apb`` failed
       from zeros and from ones and no mutant of the top was drawn.
     - high
     - Fixed. The core takes no bundle while ``presetn`` is low at the pin,
       which it sees through a reset synchronizer of its own on ``clk``.
       ``presetn`` is low from power-up until the APB logic has been reset, so
       every bundle that the core takes was started after that reset. Each
       ``FORMAT`` entry decodes its own index, because Yosys writes a store
       through a variable part-select as a select at a negative offset, which
       Verilator reads as zero. The interface manual does not state the rule
       on ``presetn`` yet.
     - all eleven runs from zeros, from all ones and from random starts with
       seeds 1 to 20, and the mutants check of the top, which now draws its
       mutants (25 of 30 and 17 of 20 caught)
   * - P12
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` were decoded from
       ``apb_psel``, ``apb_penable`` and ``apb_paddr`` in the access cycle, so
       the APB inputs reached the APB outputs through logic alone. In shift
       every port has half the 10 ns period in and half out, which leaves such
       a path no time: the top's first sign-off run missed output setup by
       669 ps from ``apb_paddr`` to ``apb_prdata``.
     - medium
     - Fixed. The response is decoded in the setup cycle and taken into flops
       at its end, together with the synchronized reset, so every APB output
       comes from a flop. Every transfer still completes in its first access
       cycle, and ``apb_prdata`` is still 0 outside a read access. Read data
       is the register value at the end of the setup cycle.
     - ``+test=apb``, ``+test=reset``, and the shift timing of the top's
       next sign-off run
   * - P13
     - The fabric output registers each had a multiplexer that held the beat
       on show, so ``fab_ready`` drove a buffer tree over 327 ends and two
       gates into each register's data pin. Top sign-off run 7 missed setup by
       11.8 ps at SS in ``func`` on 43 endpoints, 23 of them from
       ``fab_ready`` into these registers (234 ps from the pin where 222 ps
       were left), and ECO rounds and routing trials (top runs 21 to 27) left
       that family 9.7 to 15.2 ps short.
     - high
     - Fixed in the RTL (a change of the architecture after the RTL freeze).
       The registers lose their multiplexers, and their clock gate opens on
       ``fab_valid ? fab_ready : push``. The gate is an SLVT ICGx1 (enable
       setup 34 to 50 ps at SS). Of the 302 ps that the port budget leaves
       from the pin to the gate's enable, about 90 ps are left for the pin,
       a buffer, the gate and the enable setup, because the gate's clock pin
       is clocked ahead of the registers that the budget is timed from
       (specification, Fabric ready path).
     - none yet. Top run 28, on this RTL, has no routed timing: at its global
       route the path missed by 76.0 ps, with its one gate placed 70 um from
       the clock gate.
   * - P14
     - FP16 records whose four lanes go to four slices were not taken at four
       a cycle at every phase: the egress wrote beat 0 of a line only in the
       odd cycle of its phase, a direct slice's receive buffer could deliver
       beat 1 two cycles later, and the line slot was lost (3,569 records per
       1,000 cycles with the virus pattern at other base addresses).
     - high
     - Fixed. A direct slice's line is admitted only once both beats are in
       its receive buffer. Beat 1 of a pair line can still reach the pair
       register a cycle late. The admission then loses a slot while other
       lines wait, which happens only while the pair's receive buffers are
       not backlogged, as among the first lines of a full-rate stream, and
       leaves the sustained rate unchanged.
     - ``+test=line_rate``
   * - P15
     - A beat held in the ingress skid buffer was converted with the
       ``FORMAT`` kind that the core held when it left, so a write or a
       reload after a core reset changed beats taken before it.
     - high
     - Fixed. The kind is looked up when the beat is taken and travels with
       it.
     - ``+test=formats`` (held beats across every change of kind, and a
       reload after a core reset)
   * - P16
     - A merge slice whose ``evict_ready`` came one cycle in three never sent
       its fence token: the token waited for an idle compare stage, and a
       retried put of the next epoch sat there at every permission.
     - high
     - Fixed. The token does not wait for the compare stage, where a put can
       neither complete nor evict a line during the flush.
     - ``+test=fence_storm`` (a second slice on its own ports, ``evict_ready``
       one cycle in 2 to 8 at every phase)
   * - P17
     - A whole-line FP32 beat leaves 21 cycles after the beat, against 14,
       because its four 16-byte records are array writes issued three cycles
       apart.
     - high
     - Fixed. A 16-byte record that misses takes a free merge entry, as a
       narrower record does. The entry that the record at the head merges
       into does not spill in that cycle, so the records of one beat complete
       their line in one entry at every watermark, and an entry that a merge
       completes is sent in the cycle of that merge. A line that one beat
       completes leaves after at most 14 cycles at every ``WATERMARK`` value.
     - ``+test=latency`` (beats of four, three and two FP32 records, and an
       FP16 beat that completes a line begun earlier, at both cycle parities
       and every ``WATERMARK`` value)
