RTL defects found after the layout
==================================

Four defects of the frozen RTL were reported against the interface manual,
each with its input and its cause. Each got a directed sequence in the
testbench first, which was run on the RTL before the mend and failed, and
all four were mended, the last in commit ``2275256``. The runs below used
Verilator builds of the testbench in scratch clones, and ``signoff run --only
bench`` on the merged trees.

Egress admission at four FP16 records a cycle
---------------------------------------------

The egress wrote beat 0 of a line only in the odd cycle of its two-cycle
phase and beat 1 in the next cycle. The two-entry receive buffers of
``u_slice1`` and ``u_slice3`` can deliver a line's two beats two cycles
apart, and each time that happened the admission held for four cycles and one
line slot was lost. At four records a cycle there is no spare slot, so the
backlog grew until ``exp_ready`` fell.

A line from a direct slice is now admitted only once both of its beats are in
its receive buffer (``next_valid`` of ``vwc_egress_rx``, decoded from the
existing count). This adds two OR gates and no flop, and nothing on the
``fab_ready`` or ``evict_epoch`` to ``pair_word`` paths.

``+test=line_rate`` offers the reported stream and the virus pattern at other
base addresses, from both cycle parities, with the slices completing lines
together and staggered by one to three records (16 sequences, 8,339 cycles).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=line_rate``
     - ``+test=virus``
   * - before
     - ``BENCH FAIL: line_rate: 127 errors, first: fabric idle with 3 complete lines waiting`` (all 16 sequences)
     - 4000.0 records and 500.1 lines per 1,000 cycles
   * - after
     - ``BENCH PASS``
     - 4000.0 and 500.1

Weaknesses: the checks start after four lines of each slice, so a slot lost
earlier is not seen, and the virus tail is not judged. Beat 1 of a line from
the pair arbiter (``u_slice0``, ``u_slice2``) can still arrive a cycle late.
It did so four times in the first 30 cycles of ``line_rate`` and never at full
rate, and in the random, capacity and fence-storm runs. The protocol models'
egress admission was not checked against the new rule.

FORMAT kind of a held beat
--------------------------

The ingress skid buffer kept only a beat's format index, and the pack unit
read the kind from the live configuration as the beat left, so a ``FORMAT``
write, or a reload after a core reset, changed the conversion of beats taken
before it. The ingress now looks the kind up in the cycle in which it takes
the beat and keeps the 2-bit kind in its head and skid registers (two flops
fewer than the index). The pack unit takes the kind with the beat, so the
table multiplexer left the ``beat_format`` path into the pack lanes.

The sequence (now at the end of ``+test=formats``) holds ``fab_ready`` at 0
until ``exp_ready`` has been low for 200 cycles, changes both entries' kinds,
each to each other kind (12 cases), and last reloads the set after a core
reset with ``pclk`` stopped through the fill.

.. list-table::
   :header-rows: 1

   * - RTL
     - result (as its own run, before it joined ``+test=formats``)
   * - before
     - ``BENCH FAIL: format_take: 52 errors``, every case failing on its two
       held lines; the reset case left a line with dwords of two epochs
   * - after
     - ``BENCH PASS``, 50,714 cycles

Weakness: each case exposes only the two beats in the skid buffer.

Fence token under sparse evict_ready
------------------------------------

The eviction unit sent the fence token only in a cycle with ``data_busy`` 0
and a permission, while a retried put of the next epoch kept ``data_busy`` at
1 in exactly the cycles with a permission. The token no longer waits for the
compare stage: a put there can neither complete nor evict a line while the
flush runs.

The sequence (now at the end of ``+test=fence_storm``) drives a second
``vwc_slice`` of the testbench on its own ports, with ``evict_ready`` 1 one
cycle in N for N = 2 to 8 at every phase, five epochs of one line and a token
each.

.. list-table::
   :header-rows: 1

   * - RTL
     - result (as its own run, before it joined ``+test=fence_storm``)
   * - before
     - ``fence token of epoch 1 did not leave within 112 cycles, with
       evict_ready one cycle in 3 at phase 0``; N = 3 at phases 0 to 2 and
       N = 6 at phases 1 to 5 failed
   * - after
     - ``BENCH PASS``

Weakness: only N = 3 and 6 hung before the mend on this bench, not 4 and 8 as
reported, because the retried put comes back every third cycle here and the
sequence does not vary when records arrive.

Merged tree
-----------

``signoff run signoff/vwc.toml --only bench`` on commit ``dc43548`` (the
three mends, twelve runs): PASS, ``fp16_records_per_kcycle`` 4000,
``lines_per_kcycle`` 500.1, ``line_latency_cycles`` 13.

FP32 line latency
-----------------

A whole-line FP32 beat leaves 20 to 21 cycles after the beat, a beat of three
records that completes a line 17 to 18 and one of two 14 to 15, against 14
(the run's lines on the four slices, local Verilator build on the RTL of commit
``894a46b``). Each 16-byte
record that misses the merge entries is an array write through the tag
pipeline, and the merge unit holds the head from the grant until the compare
returns, so the four records issue three cycles apart. ``+test=latency`` now
measures these beats on each slice and fails: ``FP32 beat of four line
000100060 left 21 cycles after its completing beat, limit 14``,
``FIGURE line_latency_cycles 21``.

A trial outside the tree let a 16-byte record issue every cycle, handling
none of the hazards (retries after the head has popped, a victim's late data
write, the macro outputs during a merge, the tag word during write-back). The
records were then granted one a cycle and the beat of four still took 15
cycles, because a line completed by one record in the array already takes 11
to 12 cycles and the fourth record arrives three cycles after the first. The
mend needs a shorter path after the completing write, or the later records of
a beat kept out of the array. The run stays in as a listed miss
(``signoff/pending``).

A second trial, in a scratch clone of commit ``88ad8a2``, kept the array
writes as they are and let a 16-byte record that misses allocate a merge entry
while more entries than the watermark plus one are free, as a narrower record
does (one term in ``lookup_req`` and ``gwrite_req`` of ``vwc_merge.sv``).
Its local Verilator build ran the twelve runs:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``+test=latency``
     - ``BENCH PASS``, ``FIGURE line_latency_cycles 13``
   * - ``+test=capacity``
     - ``BENCH FAIL: capacity: 12 errors, first: victim order: no line of the
       full set 48 in slice 0 left for a new line``
   * - the other ten
     - ``BENCH PASS``

The capacity run writes single FP32 granules of new lines and expects each to
take a way of the array at once, as the specification's rule for 16-byte
records says, so under the trial the victim leaves only when the entry spills
or its epoch closes. The trial changes that rule of the architecture and the
capacity run's victim sequence with it, and its effect on the slice's timing
and on the mutants was not measured, so it was not taken.

Trials of 2026-12-29
~~~~~~~~~~~~~~~~~~~~

Four more trials ran in scratch clones of commit ``e19ac05``, each with a
local Verilator build of the testbench. In all of them ``+test=latency``
measured the FP32 beats of four, three and two records twice on each slice,
the second time one cycle later, so that both parities of the egress's
two-cycle phase are met. Without that, the second trial's worst figure of 13
was seen at one parity only.

.. list-table::
   :header-rows: 1

   * - trial
     - rule for a 16-byte record that misses
     - FP32 beats (cycles)
     - other runs
   * - lookahead
     - takes an entry when the record behind it in the slice's queue is of
       its line and epoch, and at an empty queue waits one cycle to see it
     - 13 to 15 (15 on ``u_slice1`` and ``u_slice3``)
     - ``+test=capacity`` fails (96 errors, first: victim order, set 48)
   * - watermark
     - takes an entry while more entries than the watermark plus one are
       free (the second trial)
     - 11 to 14
     - all pass once the capacity run's victim-order, way-tag and hidden-way
       sequences set the watermark so that their 16-byte records still go to
       the array (15, or ``MERGE_ENTRIES`` - 2 with one entry open)
   * - free entry
     - takes an entry whenever one is free, and goes to the array only when
       none is
     - 12 to 14
     - all pass with the same testbench
   * - free entry below the top watermark
     - takes an entry whenever one is free, unless the watermark is
       ``MERGE_ENTRIES`` - 1 or more, where every entry spills at once
     - 12 to 14
     - all pass with the same testbench

The lookahead trial pays one cycle for the wait at an empty queue, which
costs two on the direct slices at one parity. It is out.

The watermark trial was put through a design review of the changed slice,
working cases through the RTL by reading only. No functional fault was found
for an allocation beside a complete or spilling entry of the same line, for a
line that already holds a way, at the watermark boundary, during a flush, or
in the places that hold a 16-byte record in an entry. Two faults were shown:

- The limit of 14 cycles holds only while at most ``MERGE_ENTRIES`` minus
  the watermark minus 2 entries are open. With three partial lines open in a
  slice at the reset settings, a whole-line FP32 beat is four array writes
  again (about 20 cycles), because partial entries never leave by idling.
  The latency run starts every measurement with an empty slice, so it does
  not see this.
- At the reset watermark the first 16-byte record of several existing
  sequences now takes an entry, so they no longer reach their cases: the O1
  and O2 sequences of ``+test=review`` and ``+test=latency``, the second
  review's case 3 in ``+test=review`` and ``+test=capacity``, and the lone
  slice's sequence for P16 in ``+test=fence_storm`` (``cfg_spill`` tied to
  2). Their runs still pass.

By reading, the free-entry trial keeps the limit with partial lines open,
since a spill at the watermark keeps an entry free, as long as the watermark
is below ``MERGE_ENTRIES`` - 1 (at higher settings the new entry itself can
spill before the beat's last record merges); no run measured either case. It
leaves the array write to a 16-byte record only when no entry is free, so
that path is reached mostly through spills, and the sequences above move to
the spill path too. Its
coverage and mutants, and those of the watermark trial, were started with
``signoff run signoff/vwc.toml --only design,bench,coverage,mutants`` on the
two trial branches and had not ended when this was written.

The last trial keeps the free-entry rule at the watermarks at which entries
merge at all, and at ``WATERMARK`` 15, which the capacity and walk sequences
already use, a 16-byte record goes to the array as before, so those
sequences reach the array write path unchanged. Sequences that need a
granule in the array and narrow records merging beside it (O1, the second
review's case 3, the hidden way) would write the granule at watermark 15 and
the narrow records at the reset watermark. This is the candidate for the
mend; it has had no review, coverage or mutant run yet.

The mend
~~~~~~~~

The last trial was taken in commit ``2275256``. A 16-byte record that misses
takes a free merge entry, as a narrower record does, unless ``cfg_spill`` is
``MERGE_ENTRIES`` - 1 or more, where an entry would spill as soon as it is
taken. With no entry free, or at those watermarks, the record is an array
write as before. In ``vwc_merge.sv`` this is a compare of the 4-bit watermark
with a constant and one term each in ``lookup_req`` and ``gwrite_req``, and no
flop. A spill at the watermark keeps an entry free, so the limit holds with
partial lines open at every watermark up to ``MERGE_ENTRIES`` - 2.

``+test=latency`` on the mended RTL (local Verilator build of ``2275256``,
``MERGE_ENTRIES`` 6, reset watermark), worst of the four slices:

.. list-table::
   :header-rows: 1

   * - beat
     - before (``894a46b``)
     - after (``2275256``)
   * - four FP32 records, a whole line
     - 20 to 21
     - 13 to 14
   * - three FP32 records that complete a line
     - 17 to 18
     - 12 to 13
   * - two FP32 records that complete a line
     - 14 to 15
     - 11 to 12
   * - ``FIGURE line_latency_cycles``
     - 21
     - 14

The twelve runs of that build passed, and so did ``signoff run
signoff/vwc_slice.toml --only bench,coverage,mutants`` for bench and coverage
(its only finding: the pending rows of the latency run and of coverage had
nothing left to hold).

A design review of ``2275256`` (probe builds of the testbench with
``MERGE_ENTRIES`` 4, 6 and 12, 2,352 lines at 6 over every watermark, 0 to 5
partial lines open, both parities, first granules in an entry or in the array,
and 72 random runs with the watermark rewritten during traffic) found no
functional fault and three more cases:

- A whole-line FP32 beat over a line that already holds an array way took 15
  cycles in 82 of 240 such lines at every watermark up to 4. The entry copied
  the way at its lookup, and the send then read the array and merged it,
  although the entry's own dwords covered the line. Commit ``d5cfddb`` sends
  such an entry without a read: it frees its way with no data command and
  leaves on the path of an entry without a way. The latency run's new
  sequence (``FP32 beat over a way``, commit ``af107ee``) failed on
  ``2275256`` with ``left 15 cycles after its completing beat, limit 14`` and
  reads 13 to 14 on ``d5cfddb``. The twelve runs, 20 more random seeds and the
  review's probes pass on ``d5cfddb``, with the probe's worst line at 14 for
  every watermark up to 4.
- At a watermark of ``MERGE_ENTRIES`` - 1 or more the FP32 beats take 20 to 21,
  17 to 18 and 14 to 15 cycles, as before the mend. The interface manual's
  latency rule and ``WATERMARK`` row now state that condition.
- One beat whose four lanes complete four lines of one slice sends the later
  lines 3 to 4 cycles apart, 19 to 26 cycles after the beat, as before the
  mend. The interface manual now names this as contention.

The same commit takes the entries' completeness out of the new lookup term
(``!(|match)`` for ``!(|sibling)``, equal on a miss), which the review gave as
a timing risk on the slice's worst path. Neither change has had synthesis or
timing yet.

The review also counted the array writes of each sequence on ``2275256`` and
found sequences that, at the reset watermark, no longer reach the 16-byte array
writes they were written for, because those records now take entries: in
``+test=review`` the cases from O2 to the younger-line fence trace and the tag
model's fence-over-an-entry and write-back bypass traces (no array write), in
``+test=latency`` the FP32-then-FP16 case, in ``+test=fence_storm`` the lone
slice (no put at all, so the guard of commit ``b98c1ec`` has no compare-stage
put to wait on), and in ``+test=capacity`` the hidden-way case and the second
review's case 3 at watermark 0.

Latency at high watermarks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mend of commit ``2275256`` held the limit only below a watermark of
``MERGE_ENTRIES`` - 1. From there on every entry spilled as soon as its lookup
returned, so the records of one beat reached the array one at a time. A
16-byte record was an array write held at the head for three cycles, and a
narrower record that met its line's entry while it spilled waited for the
spill and then allocated a new entry. A whole-line FP32 beat took 20 to 21
cycles and an FP16 beat that completes a line 17 to 18, at every watermark
from 5 to 15.

Commit ``94e5a39`` makes three changes in ``vwc_merge.sv``:

- The oldest spillable entry does not spill in a cycle in which the record at
  the head merges into it. Such an entry is mergeable, so the head pops in
  that cycle and the spill waits only while one line's records arrive back to
  back.
- A 16-byte record that misses takes a free entry at every watermark, and is
  an array write only when no entry is free.
- An entry that the head's record completes is sent in the cycle of that
  merge, with the mask that the merge gives. With the first two changes alone
  the FP16 beat still took 14 to 15 cycles at watermarks of 5 and more,
  because the first half of its line had spilled and the send read the array.

The early send was checked by reading for the hazards of a send in the cycle
of a merge. The entry's data and mask are written at the end of that cycle
and read through the registered select one cycle later, as for every send. A
send waits while a data operation issues or holds the compare stage, so no
put can release or evict the entry's way in that cycle. The array read uses
the mask that the merge gives (an entry whose own dwords then cover the line
reads nothing). An entry whose lookup returns in the same cycle is not yet a
candidate, and a flush sends member entries as before. The spill rule keeps
the completing entry from being granted a spill in that cycle.

The tag-pipeline protocol model has the same spill rule (``make model``:
14,755,536 states, no error; every fault of ``make model-faults`` is still
reported).

``+test=latency`` now runs the FP32 beats of four, three and two records and an
FP16 beat of four records that completes a line whose first half came 40
cycles earlier, at every ``WATERMARK`` value, both parities and on each slice
(512 lines). Local Verilator builds, ``MERGE_ENTRIES`` 6:

.. list-table::
   :header-rows: 1

   * - beat, watermarks 5 to 15
     - before (``659fddb``)
     - spill rule and wide entries only
     - after (``94e5a39``)
   * - four FP32 records, a whole line
     - 20 to 21
     - 13 to 14
     - 12 to 13
   * - three FP32 records that complete a line
     - 17 to 18
     - 13 to 14
     - 12 to 13
   * - two FP32 records that complete a line
     - 14 to 15
     - 12 to 13
     - 12 to 13
   * - FP16 beat that completes a line begun earlier
     - 17 to 18
     - 14 to 15
     - 13 to 14
   * - ``FIGURE line_latency_cycles``
     - failed, 41 lines over 14
     - failed, 17 lines at 15
     - 14

The first two runs stopped at the run's old cycle limit of 60,000, after 52
and 54 lines at these watermarks. The run on ``94e5a39`` measured 88.

On ``94e5a39`` the twelve runs pass at ``MERGE_ENTRIES`` 6, and also in probe
builds at 4 and 12 (worst line 14 in both). The latency run now takes 87,883
cycles, and its cycle limit is 120,000.

Weaknesses:

- The early send adds the head's line compare to the send decision. The
  slice's placement of this RTL (scratch build, 4 threads) reads +6.2 ps on
  ``u_in.empty`` to ``u_data.addr_q[1]``, where the RTL before read +31.4 ps on
  a macro-read path.
- With 16-byte records taking entries at watermark 15 as well, the sequences
  that set watermark 15 so that their records are array writes (victim
  orders, way tags, write-back bypass, the O2 latency case) now reach the
  array through spills. An array write of a 16-byte record is reached only
  with every entry in use. No count of the array writes that each sequence
  reaches was made for this commit.
- The whole-line beat with twelve other lines of its slice open, which the
  report of this defect also measured, has no sequence in the latency run.
- ``signoff run --only bench,coverage,mutants`` on ``94e5a39`` passed at both
  levels. Coverage no longer reaches ``if (clear_hit[i])`` in ``vwc_merge.sv``
  at either level. The slice's survivors include two on the changed lines:
  survivor 2 reads another entry's mask in ``own_full``, and survivor 94
  inverts ``!hit`` in ``gwrite_req``. No better test was written for them in
  this change.

Tests for the surviving mutants of 94e5a39
------------------------------------------

The mutants check of ``94e5a39`` left nine survivors at the slice and five at
the top. Commits ``c63e62a`` to ``511fc41`` add testbench sequences for them
and change no RTL. Each verdict below comes from a local Verilator build of the
sign-off's own mutated netlist (``mutants/mutated.v`` of a ``signoff run
--only mutants`` into a scratch folder) with the new testbench, run with the
sign-off's plusargs (``+verilator+seed+1 +verilator+rand+reset+1
+signoff_mutant=N``). The sign-off's mutants check has not run on the new
testbench, so the counts in the README are still those of ``94e5a39``.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - test
     - local result
   * - slice 2
     - ``own_full`` of entry 4 reads a mask outside the entries, so an entry
       full by its own dwords reads the array
     - ``+test=latency``, an entry full by its own dwords with and without an
       array way, at the second merge slice
     - fails (4 cycles with the way, 3 without)
   * - slice 13
     - ``clear_hit`` of entry 5 misses the release of way 1
     - ``+test=capacity``, the copied way evicted for every entry and way
     - fails (mask ``00cf``, expected ``00c0``)
   * - slice 23, slice 95
     - ``walk_set_live`` misses the clear of the lowest set, or stuck at 1
     - ``+test=fence_storm``, a fence walk over 19 lines with
       ``evict_ready`` at 1
     - fails (no eviction beat in cycles 14 to 15 between walk lines)
   * - slice 94
     - ``!hit`` inverted in ``gwrite_req``, so no 16-byte record is written
       to the array
     - ``+test=capacity``, 16-byte records of new lines while every merge
       entry holds a complete line
     - fails (record not taken)
   * - slice 98
     - ``line_soon`` stuck at 1, so the walk holds the tag pipeline
     - ``+test=fence_storm``, 24 younger records behind a slow walk
     - fails (13 of 24 taken before the token, at least 18 required)
   * - top 93
     - ``blocked`` of entry 5 in ``u_slice1`` never set at allocation
     - ``+test=capacity``, a second copy of a line in the last merge entry
       of every slice
     - fails (memory image wrong at dword 5)
   * - slice 18, slice 104
     - a rank bit of the victim compare inverted or stuck
     - none
     - survives: the mutant run starts the tag macro at all ones, so every
       rank is 3 and a fill never lowers another way's rank; the victim-order
       steps of ``+test=capacity`` fail on it from a zero start
   * - slice 90
     - ``t1_highest`` stuck at 0
     - none
     - survives: younger records wait two more cycles just after a walk ends,
       and the specification gives no figure for that wait
   * - top 23, 24, 92, 95
     - a rank bit of ``u_slice3``, way 2 hidden by a complete entry 0 of
       ``u_slice2``, the write-back bypass of way 2 in ``u_slice0``, the
       status handshake of ``vwc_cfg_sync``
     - none yet
     - survive; top 24 and 92 change behaviour that the specification
       defines, so they still need a test

With every mutant off, the twelve runs pass on the new testbench (local
build of commit ``511fc41``, fast recipe); the bench grew from 313,172 to
330,443 cycles. Its time in the sign-off's own build was not measured. A
counter in a scratch copy of ``vwc_merge.sv`` showed ``if (clear_hit[i])``
reached 28 times in ``+test=capacity``; the coverage check has not run on it.

Weaknesses:

- The new sequences at the second merge slice reach only that slice. The top's
  mutants sit in one ``u_sliceN``, and most sequences of the top use slice 0.
- The bound of 18 younger records of 24 in ``+test=fence_storm`` is not a
  figure of the specification: it was set between the unchanged RTL (22) and
  mutant 98 (13).
- From the sign-off's all-ones start no rank mutant can change a victim, so
  the victim-order steps hold their check only from a zero start.
- Top 92 probably needs two tag operations on one set in consecutive cycles;
  whether the write-back bypass sequence still makes them since ``94e5a39``
  was not checked.
