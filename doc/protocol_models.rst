Aspen-VWC protocol models
=========================

Two Murphi models check the ordering protocol of the block before the RTL of
the fence unit, the egress queue and the slice fence flush is written. The
fence model (``model/murphi/vwc_fence.m``) follows the transfers that cross
the slice boundaries and the egress admission, one message at a time, and
treats a message that its receiver does not expect as an error. The
tag-pipeline model (``model/murphi/vwc_slice_tag.m``) follows one merge slice
cycle by cycle, with every table of the tag pipeline and the merge buffer. Both
check ownership, data, order and deadlock at the smallest size at which
requests collide, and both are checked with rumur outside CI.

Running the models
------------------

``make model`` generates each verifier with rumur into ``build/model``,
compiles it with ``cc -O2 -mcx16`` and runs it on four threads. A model passes
when its verifier reports no error within 600 s. A violated assertion or
invariant, a deadlock, a run past the limit and a verifier that does not build
all fail the target.

The rules that the reviews found faulty stay in the models behind switches,
which are off in the checked models. ``make model-faults`` turns each switch
on in a copy of its model under ``build/model/faults``, runs the copy on one
thread, so that the first error found does not depend on thread timing, and
fails unless the verifier reports the expected error within 1200 s. Every check
is thereby seen to fail on a bad input. With ``make -j4`` the copies run four
at a time.

.. list-table::
   :header-rows: 1

   * - model
     - switch
     - unfixed rule
     - finding
     - expected error
   * - fence
     - ``FAULT_ADMISSION``
     - the pair arbiter grants any line, which then waits on the shared bus
       for admission
     - second review, case 1
     - deadlock
   * - fence
     - ``FAULT_FLUSH_ORDER``
     - a flushing slice presents a line of a younger epoch
     - R2
     - deadlock
   * - fence
     - ``FAULT_LABEL_REUSE``
     - the ingress opens epochs without the limit of open labels
     - R3
     - line after the evict_fence of its epoch
   * - tag pipeline
     - ``FAULT_FENCE_SEPARATE``
     - a fence sends a merge entry and its array way as two lines
     - second review, case 2
     - line sends older data over newer data
   * - tag pipeline
     - ``FAULT_STALE_WAY``
     - a freed way stays in the merge entries that copied it
     - second review, case 3
     - line carries data of another address
   * - tag pipeline
     - ``FAULT_SPILL_OVERWRITE``
     - a spill writes the whole granule
     - R4
     - line sends older data over newer data
   * - tag pipeline
     - ``FAULT_ENTRY_MASK_ONLY``
     - an entry is full only by its own mask
     - O1
     - full entry is complete
   * - tag pipeline
     - ``FAULT_ARRAY_NOT_TESTED``
     - an array write does not test the way's mask
     - O2
     - no full way stays in the array
   * - tag pipeline
     - ``FAULT_SPILL_IN_FLUSH``
     - entries of the flushing epoch are sent after the walk and may spill
       meanwhile
     - O3
     - evict_fence with lines of its epoch counted in the array
   * - tag pipeline
     - ``FAULT_NO_BYPASS``
     - the compare stage uses the macro word without the write-back bypass
     - write-back bypass of the tag pipeline
     - way held by one line
   * - tag pipeline
     - ``FAULT_YOUNGER_VICTIM``
     - during a flush a younger put may evict a younger line
     - R2, inside the slice
     - line presented ahead of the evict_fence of an older epoch

Fence and egress model
----------------------

The model contains the producer, three steering queues, three slices with
their eviction receive buffers at the top, the pair arbiter and its shared
bus, the egress admission and store, the fence unit and the fabric port.
Slices 0 and 1 stand for ``u_slice0`` and ``u_slice2`` behind the pair
arbiter, and slice 2 stands for a slice with its own path to the admission.
Each rule moves one message one step.

.. list-table::
   :header-rows: 1

   * - transfer
     - from
     - to
     - receiver's check
   * - record
     - steering queue
     - slice
     - its epoch is the slice's current epoch
   * - fence token
     - steering queue
     - slice
     - its epoch is the slice's current epoch
   * - line
     - slice
     - receive buffer, bus, admission
     - its epoch is open, its label matches, and its slice has not yet sent
       ``evict_fence`` for it
   * - ``evict_fence``
     - slice
     - receive buffer, bus, fence unit
     - its epoch is open, and the slice has not answered that epoch before
   * - admission
     - bus or direct slice
     - egress slot
     - the slot is free, or reserved for exactly this line
   * - drain
     - egress slot
     - fabric
     - the line belongs to the oldest open epoch and is newer than memory

A slice is reduced to its lines. In each epoch the hash gives a slice at most
one address, and the slice holds at most one line of it. A record starts or
merges into that line and may complete it. A complete line leaves at once,
unless its slice is flushing an older epoch. A fence token starts the flush
of its epoch, in which the slice sends its line of that epoch, if it has one,
and then ``evict_fence``. While it flushes, the slice takes younger records
and keeps their lines. The hash changes at every fence, so address 0 belongs
to slice 0 in even epochs and to slice 2 in odd ones, and address 1 to slice 1
and then slice 0. One address therefore leaves from two slices in two epochs.

.. list-table::
   :header-rows: 1

   * - item
     - block
     - model
   * - slices
     - 4, two of them behind the pair arbiter
     - 3, two of them behind the pair arbiter
   * - epoch labels
     - 16
     - 3
   * - open epochs at most
     - 15
     - 2
   * - epochs in a run
     - unbounded
     - 4, so that label 0 is used twice
   * - records in an epoch
     - unbounded
     - 2
   * - line addresses
     - 2\ :sup:`34`
     - 2
   * - egress slots
     - 128
     - 2
   * - younger lines admitted while free slots exceed
     - 4
     - 1
   * - steering queue and eviction receive buffer
     - 4 entries each
     - 1 entry each

Two slots with one kept for the oldest epoch admit a younger line only into
an empty store, so a second younger line finds only the kept slot, which is
the collision of the second review's case 1. Three labels with two open are
the least at which a younger epoch runs beside the oldest one and a label is
used a second time. Two slices behind the pair arbiter and one beside it are
the least at which a younger line on the shared bus can block an older one
while another path fills the store. Slots are a scalarset, so the checker
treats them as interchangeable.

Each record carries a version, one more than the last record of its address.
A line carries the version of its newest record, and memory keeps the version
of the last line written.

.. list-table::
   :header-rows: 1

   * - check
     - property
   * - ownership
     - every slot is free, reserved for the line on the shared bus, or held by
       one line that appears once in the admission order
   * - ownership
     - younger lines and reservations for them never take the slots kept for
       the oldest epoch
   * - data
     - when the fence unit closes an epoch, memory holds for every address the
       version of its last record in that epoch or an older one
   * - order
     - a line leaves only in the oldest open epoch, and a line of an address
       is newer than what memory holds
   * - order
     - the receiver checks of the transfer table above
   * - deadlock
     - no state with work left has no rule enabled
   * - completion
     - when every epoch has closed, every queue, buffer, bus and slot is empty

A run ends in a quiescent state whose only rule changes nothing, and every
other rule moves a record, token or line forward or closes an epoch. The
state graph has no other cycle, so a run that never stops before completion
completes. The verifier is therefore built with deadlock detection of stuck
states only.

Tag-pipeline model
------------------

The model is one slice. One rule fires per clock cycle and advances every
stage, and two further rules let the producer place a record or a fence token
in the receive buffer between cycles. The eviction port takes a line in a
cycle chosen by the checker, so the output can stall in any cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - action
   * - t
     - issue
     - one operation reads the tag word of its set, in the order walk, put
       issued again, spill, and the operation of the record at the head
   * - t
     - input
     - merge lookup of the record at the head, which merges on a hit, and on
       a miss allocates an entry and issues its lookup or, for a 16-byte
       record, issues an array write
   * - t+1
     - compare
     - The tag word is taken from the write-back register when that register
       holds the same set and way, and is then held while the stage holds.
       Way-valid bits are read as they stand. The way is selected, the data
       macros are read and written, and a line that leaves is sent.
   * - t+2
     - write-back
     - the new tag word is written, and nothing issues in this cycle
   * - every cycle
     - eviction
     - the oldest complete entry that may leave is sent, merged with its way

A 16-byte record that misses every entry takes a free entry in the slice while
``cfg_spill`` is below the entry count less one, the reset setting included.
At that top watermark and above, or when no entry is free, it is an array
write. Because a ``WATERMARK`` write takes effect at once, the checker chooses
the path of such a record in every cycle in which an entry is free, so the
model covers both settings and a change between two records.

An operation in the compare stage ends in one of three ways. It is done. It
holds in the stage, when it must send a line and the eviction output is busy,
or when it finds no victim outside a flush. It is set aside in the replay
register, when during a flush it would complete a line of a younger epoch or
finds no way of the flushing epoch to evict. A put set aside issues again
once ``evict_fence`` has left, and until then the input stage and the spill
engine stop, so that no later record of its line overtakes it.

.. list-table::
   :header-rows: 1

   * - table
     - contents in the model
   * - tag macro
     - for each set and way, the line address, epoch and dword mask
   * - data macros
     - for each set, way and dword, the address and version of the record
       that wrote it
   * - way-valid bits
     - flops, and the order in which the two ways of a set were filled
   * - merge entries
     - valid, line address, epoch, dword mask, data, age, lookup pending,
       spill in progress, complete, and the copied way and array mask
   * - set-occupancy maps
     - for each epoch, one bit for each set that holds a valid way of it
   * - line counts
     - the number of valid ways of each epoch
   * - write-back register
     - set, way and new tag word of the operation that left the compare stage
   * - replay register
     - a put set aside during a flush
   * - release register
     - the way of an entry sent in the last cycle

A fence token at the head of the receive buffer starts the flush once the
compare stage is empty and no put is set aside. While the token is at the head
nothing spills, and in each cycle with the output free the oldest entry of the
epoch is sent, merged with its way. The token then leaves the head, the walk
issues for every marked set while the epoch's count is above zero, and younger
records enter behind it. ``evict_fence`` leaves when the count is zero, no walk
operation is in the compare stage and the eviction output is empty. A way held
by a complete entry is hidden from every compare until the entry has left, and
so is a way sent with an entry until it is released in the next cycle. A record
of a line whose entry is complete or spilling waits at the head until that
entry has left.

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - model
   * - sets
     - 64
     - 1
   * - ways
     - 4
     - 2
   * - merge entries
     - 8 (4 to 12)
     - 2
   * - dwords in a line
     - 16, four granules of four
     - 4, two granules of two
   * - record sizes
     - 4, 8 and 16 bytes
     - one dword and one granule
   * - line addresses
     - 2\ :sup:`34`
     - 3, a scalarset, all in the one set
   * - epochs
     - 15 open
     - 2
   * - records in a run
     - unbounded
     - 4
   * - ``cfg_spill``
     - 0 to 15
     - 0 or 1, chosen at reset
   * - eviction output
     - one line
     - one line

Three addresses in one set of two ways are the least that make a victim, and
the smaller record stands for every record narrower than a granule. Two
granules of two dwords are the least that give a granule shared by two
records, as in R4, and a line split between the array and an entry, as in O1.
With five records an earlier version of the model ran past the time limit
(39.8 million states and no end after 240 s), so a run has four.

Each dword of a record carries the address and a version, one more than the
last record to write that dword. The checker keeps for every address and dword
the last version sent and, for every epoch, the last version written up to the
end of that epoch.

.. list-table::
   :header-rows: 1

   * - check
     - property
   * - data
     - every dword that a line sends belongs to the line's address, is newer
       than the last one sent for that dword, and is no younger than the
       line's epoch
   * - data
     - at ``evict_fence`` for an epoch, every dword of every address has sent
       the last version written up to the end of that epoch
   * - ownership
     - no two valid ways of a set hold one line, no two entries hold one line,
       and no way is freed while its tag write is pending
   * - ownership
     - an entry's copied way is valid, holds the entry's line and has the
       copied mask
   * - tables
     - the line counts and the occupancy maps match the way-valid bits and
       tags
   * - order
     - the slice presents a line only when every older epoch has had its
       ``evict_fence``, and ``evict_fence`` only with no line, entry or count
       of its epoch left
   * - latency
     - an entry whose masks cover the line is complete, a complete entry that
       may leave is sent in that cycle unless the output is busy, and no way
       stays full at the end of a cycle
   * - deadlock
     - no state with work left is stuck (stuttering detection)

When both epochs have been fenced and the output is empty, a rule returns the
model to its reset state, so the only states without progress are deadlocks.

Results
-------

The figures below are from ``make model`` on this machine, on four threads,
from an empty ``build/model``, beside a detailed route on eight threads. The
whole target, generation and compilation included, took 7 minutes 14 seconds.
The choice of path for a 16-byte miss grew the tag-pipeline model from
9,905,652 to 14,318,486 states.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - seconds
     - result
   * - ``vwc_fence``
     - 19,221,606
     - 80,519,040
     - 176
     - no error
   * - ``vwc_slice_tag``
     - 14,318,486
     - 39,435,251
     - 223
     - no error

``make model-faults``, one copy at a time, reported the expected error for all
eleven switches in 16 minutes 27 seconds on a loaded machine. Each copy runs on
one thread, and the trace length counts the rules fired after reset.

.. list-table::
   :header-rows: 1

   * - switch
     - states
     - seconds
     - trace length
   * - ``FAULT_ADMISSION``
     - 318,811
     - 9
     - 26
   * - ``FAULT_FLUSH_ORDER``
     - 430,757
     - 15
     - 25
   * - ``FAULT_LABEL_REUSE``
     - 768,996
     - 25
     - 25
   * - ``FAULT_FENCE_SEPARATE``
     - 769,344
     - 35
     - 11
   * - ``FAULT_STALE_WAY``
     - 2,793,553
     - 123
     - 13
   * - ``FAULT_SPILL_OVERWRITE``
     - 602,022
     - 25
     - 10
   * - ``FAULT_ENTRY_MASK_ONLY``
     - 5,501
     - 0
     - 6
   * - ``FAULT_ARRAY_NOT_TESTED``
     - 5,488
     - 0
     - 6
   * - ``FAULT_SPILL_IN_FLUSH``
     - 784,211
     - 33
     - 10
   * - ``FAULT_NO_BYPASS``
     - 5,302
     - 0
     - 6
   * - ``FAULT_YOUNGER_VICTIM``
     - 8,494,070
     - 497
     - 16

Counterexamples
---------------

In the tag-pipeline traces, a 16-byte record that is written to the array
while an entry is free takes that path in the slice at the top watermark.

Shared eviction bus (second review, case 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With admission as first specified, the checker finds a deadlock.
Epoch 0 is fenced with no records. In epoch 1 one record goes to slice 0 and
one to slice 2, and epoch 1 is fenced. Slice 0 answers epoch 0 and flushes its
epoch 1 line, which wins the pair arbiter and waits on the shared bus. The
direct slice's epoch 1 line takes the free slot above the reserve. Slice 1's
``evict_fence`` for epoch 0 waits behind the bus, so epoch 0 never closes and
the store cannot drain epoch 1. It is the second review's case with one line
in place of 256. The fix, a slot reserved in the grant cycle of a younger
line, removes it.

Younger line during a flush (R2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a flushing slice may present a complete line of the next epoch, slice 0
takes the fence token of epoch 0 and then an epoch 1 record that completes its
line, and the line enters the receive buffer ahead of the slice's
``evict_fence`` for epoch 0. The direct slice's epoch 1 line takes the slot
above the reserve, the younger line is never granted, and epoch 0 never
closes.

Label reuse (R3)
~~~~~~~~~~~~~~~~

Without the open-epoch limit, epoch 3 takes label 0 while epoch 0 is open.
Slice 2 answers epoch 0 and then sends an epoch 3 line, which reaches the
admission after that slice's ``evict_fence`` for label 0. The admission cannot
tell the two epochs apart.

Fence over an entry and its way (second review, case 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shortest trace has three transfers and eight cycles. A 16-byte record
writes granule 0 of line A to the array, and a narrow record writes dword 0 of
A again and allocates an entry, which copies A's way. The fence sends the
entry with the new dword 0, and then the walk sends the way with the old one.
The second review's trace, with a spill in place of the 16-byte record, is the
same fault. The fix merges each entry with its way at the fence, the entry's
dwords taking priority, frees the way and sends one line.

Stale way copy (second review, case 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Line A has granule 0 in way 0, and a narrow record of A allocates an entry
that copies way 0 and its mask. Line B fills way 1, and a 16-byte record of
line C then needs a way in the full set. A is the victim, is sent and frees
way 0, and C takes it. A's entry still names way 0, and the fence merges it
with C's data. The fix clears the copy in every entry that names a way when
the way is freed or evicted, in the same cycle.

Spill over a shared granule (R4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 16-byte record puts granule 0 of a line in the array, and a narrow record
of dword 0 spills into it at once with ``cfg_spill`` at 1. Written whole, the
granule loses dword 1, and the record that completes the line sends it
without data. Read-merge-write of a granule that already holds dwords removes
it. Two spills into one granule, the review's case, meet the same rule.

Lines never seen full (O1, O2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line whose array granule and entry dwords together cover the line is never
marked complete, and a line completed by two 16-byte records stays full in
the array. In the shortest trace for O1 both records are 16 bytes wide, the
first written to the array and the second taking an entry, as when the
watermark is lowered or an entry is freed between them. Fullness taken as the
union of the entry's mask and its copied array mask, and a test of the way's
mask on every array write, remove both.

Entry spilled behind the walk (O3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the walk runs before the entries of the flushing epoch are sent, and the
entries may spill meanwhile, an entry spills into the array after the walk has
sent the line's way and found the count at zero, and ``evict_fence`` goes out
with the line still in the array.

Write-back bypass
~~~~~~~~~~~~~~~~~

Without the bypass, two 16-byte records of one line in consecutive issue
cycles both miss, and the line takes two ways.

Younger victim during a flush (R2 inside the slice)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a younger put may choose a younger victim during a flush, a younger
record that arrives after the walk has emptied the epoch, while the last line
of the epoch still occupies the output, evicts a line of its own epoch, and
that line is presented before ``evict_fence``. Only ways of the flushing epoch
are candidates during a flush, and a put that finds none is set aside until
``evict_fence`` has left.

Directed sequences
~~~~~~~~~~~~~~~~~~

Each counterexample becomes a directed sequence of the testbench at full
size. The sequences below keep the order of events of the traces, and an FP32
record that a sequence puts in the array needs the top watermark or every
entry taken.

.. list-table::
   :header-rows: 1

   * - finding
     - sequence
     - outcome checked
   * - second review, case 1
     - ``u_slice2`` holds many partial lines of epoch e at its fence, while
       FP16 records of epoch e+1 complete lines in the other slices until
       more than 124 younger lines have been offered
     - no hang, every line of e before any of e+1
   * - R2
     - a fence for e reaches a slice whose sets are full, followed at once by
       records of e+1 that complete lines and need ways there
     - no line of e+1 before the slice's ``evict_fence`` for e
   * - R3
     - ``fab_ready`` low while epochs 0 to 15 each write line A and fence
     - ingress stalls at 15 open epochs, A leaves in epoch order
   * - second review, case 2
     - FP32 record to granule 0 of A, FP16 record to dword 0 of A, fence,
       and the review's form, with a spill of the first narrow record
     - A holds the second record's dword 0
   * - second review, case 3
     - FP32 record to A, narrow record to A, FP32 records to other lines of
       A's set until A is the victim, then a fence or the records that
       complete A's entry
     - A and the line that took A's way hold their own data
   * - R4
     - FP32 record to granule 0 of A, narrow record of dword 0 spilled at once
       (``WATERMARK.SPILL`` at the entry count less one), FP32 record to the
       rest of A
     - A holds every dword of granule 0
   * - O1, O2
     - FP32 then FP16 records that complete A between array and entry, and
       four FP32 records that complete A in the array
     - each line leaves within the latency limit
   * - O3
     - entries of e at the fence with records of e+1 behind the token
     - no line of e after ``evict_fence`` for e

Rules for the RTL
-----------------

The models pass with the following rules, which the fence unit, the egress
queue and the slice must follow.

Admission and fence unit:

#. The pair arbiter grants a line of a younger epoch only in a cycle in which
   it can reserve a slot for it, that is while more than four unreserved slots
   are free. The reservation is made in the grant cycle, and the line is
   written into that slot when it reaches the admission.
#. A reserved slot counts as used for every later decision, for the lines of
   the oldest epoch as well as for younger ones.
#. A line of the oldest open epoch is granted without a reservation and waits
   on the bus for any free slot. Whether a line is of the oldest epoch is
   decided at the grant, and a reservation is never dropped when the oldest
   epoch advances.
#. The direct slices' lines are admitted by the same two thresholds, with
   reserved slots counted as used.
#. ``evict_fence`` takes no slot, is always accepted by the fence unit and
   travels behind its slice's lines on the same path, in order.
#. The fence unit closes the oldest epoch when every slice has answered it and
   the store holds no line of it. Closing clears that label's answer bits, and
   only then may the ingress open an epoch with that label. At most 15 epochs
   are open.
#. A line whose slice has already answered its epoch, and a second answer from
   one slice, are protocol errors, and the RTL asserts on both.

Slice:

#. The tag pipeline has an issue, a compare and a write-back stage. Nothing
   issues in a cycle with a write-back. The compare stage takes the tag word
   from the write-back register when it holds the same set and way, and keeps
   the corrected word while it holds.
#. Way-valid bits are read in the compare stage, not at issue, so a way freed
   after the tag read is already invalid for the compare.
#. A spill uses the hit of its own lookup, not the way that the entry copied.
#. When a way is freed or evicted, every entry that names it clears its copy
   in the same cycle. A fullness test or send in that cycle already sees the
   cleared copy.
#. A way released in the compare stage (a full line, a victim or the walk) is
   freed in that cycle. A way sent with an entry keeps its valid bit, the
   copies and the counts for one more cycle and is freed at the start of the
   next, after that cycle's write-back. It is hidden from every compare in
   between, so a lookup in the compare stage never copies a way that is being
   freed. One such release is pending at a time.
#. An entry is complete when its mask and its copied array mask cover the
   line. The test is made on every merge and when the allocation's lookup
   returns, and never while the lookup is outstanding.
#. A complete entry takes no more records, and its way is hidden from every
   compare until the entry has left. A record of a line whose entry is
   complete or spilling waits at the head until that entry has left.
#. The eviction unit sends the oldest complete entry that may leave, merged
   with its way. During a flush of epoch e no younger entry may leave.
#. A way that a put fills is sent at once and needs no tag write. A put that
   must send a line while the eviction output is busy holds in the compare
   stage.
#. The victim is the way of the oldest epoch, then the way filled first.
   During a flush only ways of the flushing epoch are candidates.
#. During a flush, a put that would complete a younger line or that finds no
   candidate is set aside and issued again after ``evict_fence``. Until then
   the input stage and the spill engine stop.
#. A fence token at the head waits until the compare stage is empty and no
   put is set aside. While it is at the head nothing spills.
#. The flush first sends every entry of the epoch, oldest first, each merged
   with its copied way. The entry's dwords win over the way's, the line's mask
   is the union of both, and the way is released as above. Then the token
   leaves the head.
#. The walk issues with the highest priority in every cycle in which it can
   issue while the epoch's count is above zero, and it is interrupted only by
   a busy eviction output, in which case it holds in the compare stage. A
   walk operation that finds only a way awaiting release does nothing, and
   the count reaches zero in the next cycle. Younger records enter behind the
   token and merge into younger entries, and their tag operations issue in
   cycles that the walk leaves free, which in practice means after the count
   has reached zero.
#. ``evict_fence`` leaves when the count is zero, no walk operation is in the
   compare stage and the eviction output is empty. A second fence token waits
   at the head until then.

Differences from the specification
----------------------------------

The tag-pipeline model follows the specification's section on the slice
micro-architecture with the following exceptions, each of which is simpler
than the specification and passes the checks. The RTL follows either the
model or the specification on each point, and a point taken from the
specification is outside what the model has checked.

.. list-table::
   :header-rows: 1

   * - point
     - specification
     - model
   * - narrow record of a line whose entry is complete
     - allocates a second entry, which leaves after the first
     - waits at the head until the first entry has left
   * - line counts and set maps
     - follow each change one cycle after the compare
     - follow a change in the compare stage in the same cycle
   * - put that must send while the eviction unit is busy, or finds no
       victim outside a flush
     - issued again later
     - holds in the compare stage
   * - put that would complete a younger line during a flush
     - issued again later
     - set aside until ``evict_fence``, with the input stage and spills
       stopped meanwhile
   * - victim order
     - 2-bit age rank in the tag word, ties to the lower way
     - order of filling kept in flops
   * - start of a flush
     - compare stage empty
     - compare stage empty and no put set aside

What the models leave out
-------------------------

The fence model reduces a slice to one address in each epoch. It leaves out
the beats of a line, the permission timing of the slice ports, the fabric's
``fab_ready`` timing and the fixed read and write phase of the 128x64 macro.
It checks freedom from deadlock, not fairness of the pair arbiter.

The tag-pipeline model has one set, so the walk visits a single set and each
occupancy map is one bit. It has two ways, two entries and four records. The
data macros are read and written in the compare cycle, so the read-merge-write
of a shared granule takes one cycle instead of two and the ports of the
granule macros are not modelled. A line leaves the slice as one transfer, and
the receive buffer and its permission rule are reduced to one register. The
walk moves to the next marked set within its compare cycle instead of finding
it a cycle ahead. Reset is not modelled.

Deadlock detection in the tag-pipeline model finds states in which every
cycle leaves the state unchanged. A cycle of several states without progress,
such as a put issued again and again during a flush, would not be reported,
and the walk's priority is what rules it out here. The model keeps a set-aside
put until ``evict_fence`` for that reason.
