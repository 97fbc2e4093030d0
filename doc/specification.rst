Aspen-VWC specification
=======================

Aspen-VWC is the vertex writeback combiner of one geometry engine, and a GPU
contains eight of them. Skinned-vertex exports reach it as beats of four lanes,
one record per lane, scattered over memory. The block converts each lane's
attribute to its output format, steers each record to one of four merge slices
by a hash of its line address, merges the records into 64-byte lines and
writes the lines to the L2 fabric as two 256-bit beats, oldest epoch first.
The core clock is 1.06 GHz (943 ps) in the ASAP7 PDK. Configuration is written
over APB on a 100 MHz clock that is asynchronous to the core.

The ports, the register map, the reset behaviour at the pins and the ordering
rules that a testbench checks are those of the interface manual. This
specification describes how the block meets them and gives the budgets from
which it is built. Where a rule is stated in both, the interface manual
governs.

Levels and units
----------------

The block is built at two levels. The merge slice is hardened once and placed
four times in the top level.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned size
   * - top
     - ``vwc``
     - one
     - about 17,000 cells and 5 macros of its own
   * - merge slice
     - ``vwc_slice``
     - ``u_slice0`` to ``u_slice3``
     - about 24,000 cells and 5 macros each

Together that is about 113,000 placed instances and 25 SRAM macros in the plan.
The first synthesis (the run record Synthesis cell counts) gives 41,781 cells
for a slice with 8 merge entries and 57,534 for the top without its slices,
about 225,000 in all, so the plan's cell figures are exceeded, and the
floorplans set the outlines from the synthesized area. The testbench top is
``vwc_tb`` with the design as ``dut``, and the slice is tested where it stands,
as ``dut.u_slice0`` to ``dut.u_slice3``.

.. list-table::
   :header-rows: 1

   * - item
     - names
   * - clocks
     - ``clk`` (core, 943 ps), ``pclk`` (APB, 10 ns, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` (core), ``presetn`` (APB), both active low and asynchronous at the pins
   * - modes
     - ``func``, ``shift`` (scan shift, both clocks at 10 ns)
   * - test ports at both levels
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - sizing parameter
     - ``MERGE_ENTRIES`` of ``vwc_slice``, 6 (planned 8, accepted from 4 to
       12, see Floorplan)

Top units:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingress
     - ``vwc_ingress``
     - two-entry skid buffer behind ``exp_ready``, current epoch label, epoch check
   * - pack
     - ``vwc_pack``, ``vwc_pack_lane``
     - 16 component converters in two pipeline stages
   * - steering crossbar
     - ``vwc_steer``
     - slice index of each lane, four per-slice queues, fence tokens in order with records
   * - fence
     - ``vwc_fence``
     - open epochs, fence completion from each slice, oldest open epoch
   * - egress queue
     - ``vwc_egress``
     - admission from the slices, 128-line store, drain in epoch order, fabric port
   * - APB
     - ``vwc_apb``, ``vwc_cfg_sync``
     - registers on ``pclk`` and the transfer of the register set to the core
   * - wrappers
     - ``vwc_sram_64x256``, ``vwc_sram_256x128``, ``vwc_sram_128x64``,
       ``vwc_clock_gate``, ``vwc_clock_gate_slvt``, ``vwc_sync``,
       ``vwc_reset_sync``
     - every macro, clock gate and synchronizer is instantiated through these

Slice units:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input
     - ``vwc_slice_in``
     - receive buffer of four entries, one record a cycle to the merge buffer
   * - merge buffer
     - ``vwc_merge``
     - ``MERGE_ENTRIES`` line entries with associative lookup and clock-gated
       entry writes, choice of the entry to send or spill
   * - tag pipeline
     - ``vwc_tag``
     - tag macro, one-cycle read, compare and way select, write-back with
       bypass, way-valid flops, victim choice, fence walk, occupancy maps and
       line counts
   * - data array
     - ``vwc_data``
     - four granule macros with their command registers, read-merge-write
   * - eviction
     - ``vwc_evict``
     - line register and two-beat output, fence flush sequence

Data flow
---------

A beat taken at the export port passes the ingress skid buffer and enters the
pack unit. The ingress looks up the conversion kind of the format-table entry
that ``exp_format`` selects in the cycle in which it takes the beat, and the
beat carries that kind with it. For each lane whose bit is set in
``exp_lane_mask``, the pack unit converts the four components by that kind.
The result is a record of 16 bytes (FP32), 8 bytes (FP16) or 4 bytes (UNORM8
or SNORM8) at its size-aligned dword address. The conversions are
those of the interface manual.

The steering crossbar computes each record's slice index from its line address
and the two hash masks, and writes the record into that slice's queue. The
lanes of one beat are written in lane order, and two records of one beat for
one line therefore reach their slice in lane order. Each queue sends at most
one record a cycle across its slice port.

Inside the slice, a record that hits an open merge entry of the same line and
epoch merges into it. A record that misses allocates a free merge entry, so the
four records of a whole-line FP32 beat complete their line in one entry. A
16-byte record that misses goes through the tag pipeline straight to its
granule macro instead when no entry is free. Lines leave the slice as two beats
on its eviction port when they are full, when capacity forces them out, or when
a fence closes their epoch.

The egress queue admits the lines of the four slices into a 128-line store
and sends them to the fabric oldest epoch first, as two beats each. Within an
epoch lines leave in order of admission.

Epochs and fences
~~~~~~~~~~~~~~~~~

The ingress holds the current epoch label. It is 0 after a core reset and
advances by one, modulo 16, after each fence beat. A beat whose ``exp_epoch``
differs from the current label is taken as a beat of the current epoch and
sets ``EPOCH_ERR``.

A fence beat closes the current epoch after its own records. The steering
crossbar writes a fence token for the epoch into all four slice queues behind
the records of that beat. A slice answers the token with ``evict_fence`` once
every line of the epoch has been sent. The fence unit marks the epoch flushed
when all four slices have answered, and closes it when its last line has left
the fabric port. A label is therefore in use from the first beat of its epoch
until that epoch closes. At most 15 epochs are open, and the ingress holds
``exp_ready`` at 0 while 15 are open and the current one has been fenced, so
that a label is never in use twice.

Memories
--------

Every macro is single-port, with one read or one write a cycle and no write
mask. The read data holds until the next read. The kit provides LEF and
typical-only Liberty views of these macros, and the project provides their
simulation models. Timing figures that rest on these views are estimates.

.. list-table::
   :header-rows: 1

   * - macro
     - wrapper
     - level
     - count
     - words x bits
     - size (um)
     - contents
   * - ``fakeram7_64x256``
     - ``vwc_sram_64x256``
     - slice
     - 1 each, 4 in all
     - 64 x 256
     - 33.25 x 46.80
     - tags, one word per set
   * - ``fakeram_256x128``
     - ``vwc_sram_256x128``
     - slice
     - 4 each, 16 in all
     - 256 x 128
     - 16.72 x 84.00
     - granule g of each line in the array
   * - ``fakeram7_64x256``
     - ``vwc_sram_64x256``
     - top
     - 4
     - 64 x 256
     - 33.25 x 46.80
     - egress line data, one beat per word
   * - ``fakeram7_128x64``
     - ``vwc_sram_128x64``
     - top
     - 1
     - 128 x 64
     - 16.72 x 21.60
     - egress line address, dword mask and epoch

The Liberty views give a clock-to-output delay of 218 ps and a setup time of
50 ps on each input. With the 10% derate that applies to instances with only a
typical view, these are 240 ps and 55 ps.

Array words
~~~~~~~~~~~

A slice holds 64 sets of four ways. Granule macro g (0 to 3) holds dwords 4g
to 4g+3 of each line in the array, dword 4g in bits 31:0, at word
set x 4 + way.

Tag word
~~~~~~~~

The tag macro holds one word per set (line address bits 7:2), with way w in
bits 64w+63:64w. The fields of one way are:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 27:0
     - ``tag``
     - line address bits 33:8 in tag bits 27:2 and bits 1:0 in tag bits 1:0
   * - 43:28
     - ``mask``
     - dwords of the line that the array holds
   * - 47:44
     - ``epoch``
     - epoch label of the line
   * - 49:48
     - ``rank``
     - age for the victim choice, 3 for the newest
   * - 63:50
     -
     - written as 0

Whether a way holds a line is kept in the way-valid flops, not in the macro,
because reset must clear it and the macro has no reset. A way whose valid bit
is 0 is free whatever its macro word holds.

Egress words
~~~~~~~~~~~~

The egress store has 128 slots. Each beat has two data macros, one for the
even and one for the odd slots. Slot s of beat b lies in the beat-b macro of
bank s[0] at word s[6:1]. The meta macro holds slot s at word s:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 33:0
     - line address
   * - 49:34
     - dword mask of the line
   * - 53:50
     - epoch label
   * - 63:54
     - written as 0

Slice micro-architecture
------------------------

A slice holds lines of at most two epochs. Outside a fence flush, all merge
entries and array lines belong to the current epoch of the slice. During
the flush of epoch e, the slice holds lines of e and of the next epoch only,
because a second fence token waits at the head of the receive buffer until the
first flush has ended. Several rules below rest on this.

Receive buffer
~~~~~~~~~~~~~~

Every slice input is taken into a port register. Behind it the receive buffer
holds four entries and passes the oldest to the merge buffer, or the port
register itself when the buffer is empty. A record arrives three cycles after
its permission (``rec_ready`` in cycle t, the top's register in t+1,
``rec_valid`` in t+2 and the port register in t+3), and a record is never
refused. The slice therefore drives ``rec_ready`` only while the buffer has an
entry for each permission in flight and for the new one. Four entries keep one
record a cycle flowing. The merge lookup compares the line and epoch of both
candidates for the head, the port register and the held head, and a flop
chooses between the results, so that the wide choice of the head word stays
off the lookup path.

Merge buffer
~~~~~~~~~~~~

Each of the ``MERGE_ENTRIES`` entries holds a valid bit, a line address, an
epoch, 64 bytes of data, a dword mask, the way and array mask that its lookup
found, and its age in an age matrix. Each record is compared with all entries
by line address and epoch in one cycle, and the result drives the clock gates
of the entry that it writes, one for each dword, so that the record's mask
needs no multiplexer. On a hit the record's dwords are written into the entry,
and the later record's data replaces the earlier one.

A narrower record that misses allocates a free entry at once and starts a tag
lookup. The lookup returns in the next cycle, and on a hit of the same line and
epoch the entry keeps that way and its mask. Records of the line can merge into
the entry before the lookup returns. A line is complete when the entry's mask
and the array mask together cover all 16 dwords. Whether an entry is complete
is kept in flops. For an entry whose lookup returns, it is formed for every way
beside the compare, and the hit only selects the result.

An entry that is complete, or whose spill is in the tag pipeline, takes no more
records. A later narrow record of the same line and epoch allocates a second
entry, which may not leave until the first has left, so that the copies of one
line leave in order. A 16-byte record that meets such an entry waits until it
has left, and a record that meets an entry whose spill is in progress waits
for the spill.

Tag pipeline
~~~~~~~~~~~~

The tag pipeline has three stages. In the issue stage one operation reads the
tag word of its set. In the compare stage the four ways are compared with the
line address, epoch and way-valid bits, a way is selected and the new tag word
is formed. The way-valid bits are read in the compare stage, not at issue, so
that a way freed in between is seen. In the write-back stage the new word is
written. Because the macro has one port, nothing issues in a cycle with a
write-back. An operation in the compare stage takes the word of the write-back
stage instead of the macro output when both are for the same set, because
back-to-back writes to one set need the updated mask.

The set index is line address bits 7:2, and the tag holds bits 33:8 and 1:0.
With the reset hash, which uses bits 1:0 for the slice index, all sets of all
slices are used. A hash that uses bits 7:2 leaves some sets of each slice
unused, which costs capacity and never correctness.

.. list-table::
   :header-rows: 1

   * - operation
     - issued for
     - priority
   * - walk
     - the next marked set of a fence flush
     - 1 (highest)
   * - spill
     - the oldest spillable entry
     - 2
   * - array write
     - a 16-byte record that missed all entries and takes none
     - 3
   * - lookup
     - an allocation
     - 4

A spill or array write (a put) that hits a way of the same line and epoch adds
its dwords to that way. A spill uses the hit of its own compare, not the way
that its entry copied. If the way's mask becomes full, the line is read out and
sent and the way is freed, with no tag write. A put that misses takes the
lowest-numbered free way, that is the lowest way whose way-valid bit is 0. In
a set with no free way it evicts a victim and takes its way. The victim
is the candidate with the lowest age, ties going to the lower way. Outside a
flush any valid way is a candidate, and during the flush of e only the ways
of epoch e are. A put that finds no candidate, that would complete a line of a
younger epoch during a flush, or that must send a line while the eviction unit
holds one, is not done and is issued again later.

Way-valid bits (4 x 64) are flops that reset clears, so that no way looks
valid after reset or power-up. The age is a 2-bit rank in the tag word. A way
that is filled gets rank 3, and the ranks above that of the way it replaces
drop by one. The rank is approximate after ways have been freed. That only
changes which line of one epoch is evicted, because outside a flush all lines
of a slice belong to one epoch and during a flush only the flushing epoch's
lines are candidates.

The tag macro has no reset, so after power-up the ranks of a set are
whatever the macro holds. A fill takes the old rank of the way that it fills,
valid or not, as the rank that it replaces: the other ways of the set whose
rank is above it drop by one, and the filled way gets rank 3. Until every way
of a set has been filled once, two ways can therefore hold the same rank, and
the tie goes to the lower way as above. This changes only which valid line is
the victim, never whether a put finds one.

The pipeline also keeps, for the current epoch and for the epoch being
flushed, a map of the sets that hold its lines and a count of those lines.
When a flush starts, the current epoch's map and count become those of the
flushing epoch, and the current ones start from zero.

Data array
~~~~~~~~~~

The tag pipeline and the eviction unit send commands to the data array, whose
address, enable and write registers sit beside the macros. The macros have no
write mask. A put into a granule that holds no dwords, or that covers the whole
granule, writes it directly. A put into a granule that already holds dwords
reads it, and in the next cycle writes the put's dwords merged over the read
data (the late write). The two cycles are back to back, and nothing else uses
the macro in between.

Eviction
~~~~~~~~

The eviction unit holds one line at a time and sends it as two transfers on the
eviction port, beat 0 with dwords 0 to 7 and beat 1 with dwords 8 to 15 and
``evict_last`` set, with the whole line's mask on both. It can take the next
line in the cycle in which beat 1 leaves, and a slice can therefore send a line
every two cycles.

A complete merge entry leaves at once, oldest first. An entry that the record
at the head completes is a candidate in the cycle of that merge, with the mask
that the merge gives, since its data is read from the entry one cycle later. If
it holds an array way, the granules that the array holds are read, the entry's
dwords are merged over them, and the way is freed. An entry whose own dwords
cover the line reads nothing and frees its way without a data command, so it
leaves as fast as an entry without a way. A line that a put completes in the
array is read out the same way, and so is a victim or a line found by the walk.
A send that needs the array waits while a late write is still to come, and
every send waits while a data operation issues or holds the compare stage. The
send decides on the entry's set, way and granules, which free the way and read
the array. In the next cycle the line register takes the entry's data, masks
and address from a registered select, and beat 0 leaves straight from the
entry.

A victim or walk line, which is read whole from the array, first waits in a
pending register with its address, mask and epoch while the macro outputs hold
its data, and moves into the line register when that is free. The line
register is then busy only for the line's two beats, and a line can be read
while the previous one is still leaving. A read-merge-write that would read the
data macros waits while a pending line still holds its data on their outputs,
and ``evict_fence`` waits for the pending register to empty.

When the free entries fall to ``cfg_spill``, the oldest entry that is not
complete spills into the array as a put. Outside a flush all entries belong to
the current epoch, and this is therefore the oldest entry of the newest open
epoch. An entry of the epoch being flushed never spills, and nothing spills
while a fence token is at the head of the receive buffer. That oldest entry
does not spill in a cycle in which the record at the head merges into it, so
the records of one line that arrive back to back complete it in the entry at
every watermark; the head takes one record a cycle, so the spill waits only
while they last.

Two rules keep the merge entries consistent with the array. When a way is
freed or evicted, each entry that holds that way clears its copy of the way
and mask, and then behaves as an entry with no array line. A way held by an
entry that is complete, or that a flush is about to send, is hidden from every
compare, so that no lookup, put or victim choice touches it before it is read.

A way released in the compare stage (a full line, a victim or a walk) is
cleared, together with the copies, in that cycle. A way released by a send from
a merge entry has its valid bit, its copies and the line counts cleared one
cycle after the send, to keep the send off the compare's timing path, and it
stays hidden from the compare until then. An allocation whose lookup is in the
compare stage therefore never takes a copy of a way that is being freed. The
line counts and the new marks of the set maps follow each change one cycle
after the compare for the same reason, and the walk clears its marks in the
compare cycle. Because a flush starts only with the compare stage empty, the one
pending change is the only one that moves with the counts to the flushing
epoch.

Fence flush
~~~~~~~~~~~

A fence token for epoch e reaches the head of the receive buffer and starts a
flush once the compare stage is empty. The flush has three phases.

#. The token stays at the head while all merge entries of epoch e are sent,
   complete or not. An entry that holds an array way is merged with it, the
   entry's dwords taking priority (with no read when they cover the line), its
   way is freed and one line is sent.
   Because the token blocks the head, no younger record allocates an entry
   before all entries of e have left.
#. The token is removed and the walk visits the sets in the map of epoch e. The
   lowest and the highest marked set are found a cycle ahead, and the highest
   is taken while the lowest is being cleared in the compare stage. The walk
   sends each array line of e. It stops as soon as the count of e reaches
   zero, and an epoch with nothing in the array ends the walk at once. The walk has priority
   on the tag and data macros. Younger records go on meanwhile, but none of
   them completes a line or evicts a younger line, and none of the younger
   entries leaves.
#. When the eviction unit is empty, the slice sends ``evict_fence`` for e at
   the next permission. The token does not wait for the compare stage, because
   a put of a younger epoch there can neither complete nor evict a line until
   the token has left. Such a put is issued again until then.

Until then the slice presents no line younger than e. Each slice therefore
presents its lines in epoch order.

Top units
---------

Ingress
~~~~~~~

The ingress is a two-entry skid buffer, so that ``exp_ready`` is driven from a
flop and does not depend on ``exp_valid``. It keeps the current epoch label
and counts the open epochs, one more at the first beat of an epoch and one
less when the fence unit closes one. It holds ``exp_ready`` at 0 while 15
epochs are open and the current one has been fenced, and while the skid
buffer is full because the pack unit cannot take a beat. A beat with no lane
and no fence is taken and dropped here. Each beat leaves the ingress with the
block's own epoch label, whatever ``exp_epoch`` said, and with the conversion
kind looked up when it was taken, so a format table that the core takes while
the beat waits in the skid buffer does not change its conversion.

Pack
~~~~

The pack unit holds 16 component converters, one for each component of the four
lanes, in two pipeline stages. The first stage classifies each component,
aligns the FP16 significand and scales the 8-bit kinds, and its register holds
the intermediate values and the address of every lane. Each lane keeps its own
copy of the format kind for the rounding stage, so that no flop drives all 16
converters, and a lane without a record takes the FP32 kind. The second stage
rounds, and ends in the record registers of the steering queues, which take
each lane's record straight from the rounding logic. FP16 rounds to nearest
even, and UNORM8 and SNORM8 saturate, as the interface manual specifies. Each
record carries its aligned dword address, its size, its epoch and the beat's
fence marker.

Steering crossbar
~~~~~~~~~~~~~~~~~

Slice index bit k is the XOR of the bits of (line address bits 31:0 AND
``HASHk``). The index of each lane is computed from the ingress output as the
beat enters the pack unit and is registered beside the pack unit's first
stage, so that the queue write decodes a flop.

Each of the four queues is one record register per lane and one fence-token
register, so that a lane writes only its own register. Each entry carries the
sequence number of the beat that wrote it. A queue sends the lowest lane of its
oldest beat first and that beat's token last. The entry to send next is chosen
a cycle ahead from the next state of the queue, so that a send depends only on
that choice and the permission, both flops. Records therefore leave in beat
and lane order, and a token leaves behind all records of its beat. A lane
register that is being sent can take the next record in the same cycle. The
entry sent is loaded into a port register that drives the slice port, and a
queue sends only on a permission from its slice. A fence beat writes its
records first and its tokens in a later cycle when the tokens cannot be written
with the records. A queue whose lane register is still full stops the pack unit
and, through it, the ingress.

The active hash masks load from the configuration while the epoch is fresh,
that is from a fence until the next beat enters the pack unit, and hold
from then on. A new hash therefore takes effect with the first beat after a
fence, or at once if the current epoch has taken no beat yet, so that the
records of one epoch never use two slice choices.

Because the four queues and the pack unit sit at the west end of the block,
only the queue outputs for ``u_slice1`` and ``u_slice3`` run east along the
spine.

Fence unit
~~~~~~~~~~

The fence unit keeps the label of the oldest open epoch and, for each label,
one answer bit per slice. The ingress keeps the current label and the count of
open epochs. ``evict_fence`` takes no egress
slot, is always accepted and reaches the fence unit behind its slice's lines
on the same path, in order. The fence unit closes the oldest epoch when every
slice has answered it and the egress store holds no line of it, that is when
its last line has left the fabric port. Closing clears that label's answer
bits, and only then may the ingress open an epoch with that label.

A line whose slice has already answered its epoch, and a second answer from
one slice for one epoch, are protocol errors. The RTL carries assertions for
both.

Egress queue
~~~~~~~~~~~~

Each slice's eviction port ends at the top in a receive buffer of two entries
(parameter ``DEPTH`` of ``vwc_egress_rx``), which the port writes directly.
Because a permission in cycle t allows a transfer in t+2, the buffer drives
``evict_ready`` only while it has an entry for what it holds and for the two
permissions in flight. Two entries hold one line. They carry a slice at one
beat every two cycles, or two beats in three cycles where a beat can leave in
the cycle in which it arrives, and a slice at full rate sends a line every
eight cycles. The beats of one line can therefore arrive two cycles apart,
which the admission allows for as described below.

The evictions of ``u_slice0`` and ``u_slice2`` are merged by a pair arbiter
west of the middle of the spine, so that one eviction bus crosses its middle.
The receive buffers of these two slices hand an arriving word straight to the
arbiter when they are empty, and the bus register then stands in for their
own, so these slices pay no extra cycle. The arbiter loads one beat a cycle
into the bus register, alternates between the two slices, keeps the two beats
of a line together and passes ``evict_fence`` tokens in order with the lines
of their slice. The evictions of ``u_slice1`` and ``u_slice3`` reach the
admission from their receive buffers directly.

Admission follows these rules, which the fence model checks:

#. A line of the oldest open epoch is admitted whenever a slot is free. On the
   shared bus it is granted without a reservation and waits for any free slot.
#. A line of a younger epoch is admitted only while more than four unreserved
   slots are free, so that the oldest epoch always finds room.
#. The pair arbiter grants a younger line only in a cycle in which it can
   reserve a slot for it under rule 2. The reservation is made in the grant
   cycle, and the line is written into a slot when it reaches the admission.
   Any line on the shared bus can therefore be admitted, and a younger line
   of one slice never blocks an older line of the other.
#. A reserved slot counts as used in all later decisions, for lines of the
   oldest epoch as well as younger ones.
#. Whether a line is of the oldest epoch is decided at the grant, and a
   reservation is never dropped when the oldest epoch advances.
#. The lines of the direct slices are admitted by the same two thresholds,
   with reserved slots counted as used.

The admission keeps one count of free slots less reservations, takes the three
sources (the bus and the two direct slices) in rotating priority, and writes a
line into the lowest free slot. A slice presents its lines in epoch order and
only after it has answered all older epochs. A younger line at the head of a
direct slice's receive buffer therefore never holds up an older one.

At full rate the meta macro is accessed in each cycle, one write and one read a
line, and the egress therefore runs on a two-cycle phase from reset. Beat 0 and
the meta word of a new line are written in the odd cycles of the phase and read
in the even ones, and beat 1 the other way round. Beat 1 of a line is written
in the first even cycle in which it is at its source, and no other line is
admitted before it. A line of a direct slice is therefore admitted only once
both of its beats are in the receive buffer, so that its beat 1 is written in
the cycle after its beat 0 whichever cycle of the phase each beat arrived in.
No macro is ever read and written in one cycle, and a line is admitted once
every two cycles, which is the full rate.

Lines leave oldest epoch first and, within an epoch, in order of admission.
For that the admission links each line into a list of its epoch, one list per
label, and the drain takes the head of the oldest epoch's list. A line of the
oldest epoch that finds its list and the read pipeline empty is written into
the store but bypasses the list. Because a line address always maps to one
slice within an epoch, the copies of one address leave in the order in which
their slice sent them. The RTL asserts that each line that leaves the store
belongs to the oldest open epoch.

A line of the oldest open epoch that finds its drain list, the read pipeline
and the fabric outputs empty skips the store. It goes from the admission
straight into the fabric output registers, beat 0 at once and beat 1 as it
arrives, with no macro write or read, and takes no slot. The read pipeline
waits while such a line still has a beat to come. A line on the shared bus
that holds a reservation always goes through the store. Whether a line may
skip the store is decided from flops, because the drain list comes too late
for the macro write path, so a line of the oldest epoch can wait one cycle
while the list hands its head to the read pipeline. The bypass is used only
while the fabric output is idle. A stream of lines keeps the output busy and
therefore goes through the store at full rate.

The fabric outputs are driven from flops. Behind them a skid register holds
one more beat, so the output stage holds two beats, and the read pipeline
decides from the skid's valid bit alone whether a beat read now will find
room. The read pipeline, the macro chip enables and every other clock-gate
enable therefore depend on flops only. ``fab_ready`` reaches only three ends:
the enable of the output registers' clock gate, which opens when the fabric
takes the beat on show or when a beat is pushed into an empty output,
``fab_valid`` and the skid's valid bit. A slot is freed when its beat 1 is read. The fence unit
sees the oldest epoch idle when its list, the read pipeline, a line that
skips the store and the output stage are all empty.

APB and configuration transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers live on ``pclk``. The response (``apb_pready``,
``apb_pslverr`` and the read data) is decoded in the setup cycle and taken
into flops at its end, so ``apb_pready`` is 1 in the first access cycle of
each transfer and 0 while the APB logic is in reset, and every APB output
comes from a flop. A read returns the register's value at the end of the
setup cycle. The registers see the synchronized reset one edge after it
changes, so the response flops take the synchronized reset itself, and the
register writes follow a flop copy of it taken on that edge. Both therefore
change at the edge at which the APB logic is reset, and run again at the edge
at which it runs, as in the interface manual's reset table. A write completes into its register at once
and sets ``PENDING``.

The whole register set is then sent to the core as one bundle of 84 bits: the
eight 2-bit format kinds, both 32-bit hash masks and the 4-bit watermark. The
transfer is a four-phase request and acknowledge with two-flop synchronizers.
When a request starts, the bundle is copied into hold flops on ``pclk``, which
have no reset and change only while no request is up. The core takes the hold
flops on the rising edge of its synchronized request, about three ``clk``
cycles after the request rises, and its acknowledge is the synchronized
request. The core therefore never takes a mix of two bundles, and a bundle in
flight when ``presetn`` asserts is taken whole or not at all. The core takes
no bundle while ``presetn`` is low at the pin, which it sees through a
two-flop synchronizer on ``clk`` (``u_apb_reset_clk``), because until the
first APB reset has acted the request and hold flops can hold any value.
``PENDING`` stays
1 until the acknowledge of the bundle that holds the last write has come back.
A write that comes while a bundle is in flight is sent in the next one.

Status crosses back by a second four-phase transfer on the same pattern. The
core sends ``LOADED`` and ``EPOCH_ERR`` again as soon as the last report has
been acknowledged, and the APB copies follow the core within a few ``pclk``
cycles, inside the 40 cycles that the interface manual allows. A report that
shows ``LOADED`` at 0 starts a bundle without a write, which is how the core
gets its configuration back after a core reset alone. A core held in reset
sends no report, so the core reset, synchronized into ``pclk``, clears the
APB copies of ``LOADED`` and ``EPOCH_ERR`` directly. A core reset too short to
be seen there is followed by a report with ``LOADED`` at 0. Both transfers,
the core reset into ``pclk`` and the reset pins into the first stage of their
synchronizers are bounded by ``set_max_delay`` to one core period (943 ps)
without clock latency. They have no hold check, because their data is held
while the request is up or enters a two-flop synchronizer.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``pclk`` drives the APB registers and the APB half of the transfer, and
``clk`` drives everything else. The two clocks are asynchronous, and the only
paths between them are the transfer and status synchronizers and the
synchronizer that brings the core reset into ``pclk``.

Resets
~~~~~~

Each reset is synchronized in its own domain by ``vwc_reset_sync``, assertion
and release alike, and the logic behind it is reset synchronously. No output
therefore changes between clock edges when a reset asserts, and every
functional flop can be a scan flop (ASAP7 has no scan flop with an
asynchronous reset). Registers behind clock gates hold data only and have no
reset. The valid bits and control state that qualify them are on the ungated
clock and are reset, so no gated register needs the reset in its enable. The
synchronizer's two flops have no reset of their own.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - synchronized reset falls
     - logic is reset from
     - synchronized reset rises
     - logic runs from
   * - ``rst_n``
     - 8 cycles of ``clk``, with ``clk`` running
     - 2nd ``clk`` edge after the pin falls
     - 3rd ``clk`` edge after the pin falls
     - 2nd ``clk`` edge after the pin rises
     - 3rd ``clk`` edge after the pin rises
   * - ``presetn``
     - 4 cycles of ``pclk``, with ``pclk`` running
     - 2nd ``pclk`` edge after the pin falls
     - 3rd ``pclk`` edge after the pin falls
     - 2nd ``pclk`` edge after the pin rises
     - 3rd ``pclk`` edge after the pin rises

The logic of the top is in reset from the edge in the fourth column up to the
edge in the sixth. These lengths are the interface manual's. The synchronizer
and the slice registers delay the reset but keep its length, and a pin edge
close to a clock edge can make the reset inside one cycle longer or shorter.
One edge with the logic in reset clears all flops behind it, including the core
side of both clock-domain transfers. The lengths cover these edges with margin,
and they cover the synchronizer flops themselves, which hold unknown values at
power-up until the pin value has passed through them.

The top takes the core reset to the four slices through one more register, so
that it crosses the spine from a flop, and each slice registers it again as it
does with all its inputs. The slices' logic is therefore reset, and runs, two
``clk`` edges later than the top's, and its reset lasts as long. While
``test_mode`` is 1 the register at the top is bypassed.

No port accepts a transfer while the logic behind it is in reset. From the edge
at which the top's logic is reset until it runs again, ``exp_ready`` and
``fab_valid`` are 0, driven by the same clock edge as the logic behind them. In
the cycles before that edge both ports keep working normally. The slice ports
are cleared by the slices' own reset. A transfer that crosses a slice boundary
in the two cycles between the top's reset and the slices' reset is lost with
all other records and lines. After the release no transfer crosses a slice
boundary before both sides are out of reset, because each side sends only on a
permission from the other, and both permissions come from flops that reset
clears. ``apb_pready`` is 0 from the edge at which the APB logic is reset until
it runs again.

A core reset alone loses all records and lines in the block, and beats taken
before the logic is reset. A line whose first fabric beat was taken ends
without its second beat and without ``fab_last``. The current epoch returns to
0, ``EPOCH_ERR`` and ``LOADED`` clear, and the core's configuration returns to
the reset values. ``exp_ready`` rises at most 4 cycles after the logic runs
again. The APB side sees ``LOADED`` at 0 and sends the register set again
without a write. APB transfers go on throughout.

An APB reset alone returns the APB registers to their reset values and clears
``PENDING``. ``STATUS`` reads its reset value until the first status report
after the reset arrives. The core keeps the configuration that it last took,
and traffic goes on. The next APB write sends the whole register set, reset
values included.

After both resets the block is in its reset state. When both have released,
the core loads the reset values of the register set and ``LOADED`` reads 1.

Modes and scan
~~~~~~~~~~~~~~

In ``func``, ``test_mode`` and ``scan_en`` are held at 0. In ``shift``,
``test_mode`` is 1, ``scan_en`` is an input, and both clocks run at 10 ns.
While ``test_mode`` is 1 both synchronizers and the slice reset register at
the top are bypassed, and the top's logic and the slice boundaries see the
reset pins directly. The register at each slice's own boundary is a scan flop
like any other and is not bypassed.

The design is fully scanned, with clock gating throughout. Flops are swapped
to SDFH cells by a script on the database after synthesis and stitched by
placement. Each slice has eight chains. At the top, chain i runs through the
top's own segment i and then through chain i of ``u_slice0`` to ``u_slice3``.
The ``pclk`` flops head chain 0, with a lockup latch where the chain changes
clock. ``vwc_clock_gate`` wraps an RVT ICG cell whose SE pin is driven by
``scan_en``; ``vwc_clock_gate_slvt`` wraps the SLVT one, for the fabric output
registers alone (Fabric ready path).

Floorplan
---------

Utilization is counted as standard cells and macros over the core area, from
the netlist with scan flops, at the floorplan.

Slice
~~~~~

The slice is a rectangle of about 1.6:1 in its own frame, with every port on
the south edge, which faces the spine. The plan's size of 180 x 112 um follows
from the macros and the plan's cell budget:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - four granule macros, 16.72 x 84.00 each
     - 5,618
   * - tag macro, 33.25 x 46.80
     - 1,556
   * - core area, 180 x 112
     - 20,160
   * - cells and macros at 54%
     - 10,886
   * - left for standard cells
     - 3,712

The cell budget in this table is the plan's. The first synthesis gives 31,045
logic cells and 8,106 flops per slice with 8 merge entries, against about
24,000 cells planned, and each entry adds about 610 flops and 1,900 logic
cells (the run record Synthesis cell counts).

``MERGE_ENTRIES`` is set to 6. Four entries give the logic count nearest the
planned 24,000 cells (23,473 logic cells), but the throughput of this
specification holds only from 6 entries up, and the slice must carry it. Six
entries give 27,043 logic cells, the smallest slice that meets the
throughput. These counts are those of the first slice RTL. The slice
restructured for timing is smaller, 34,490 cells at 8 entries against 41,781
(the run record Slice timing closure at placement), and no synthesis at 6
entries is recorded in a run record yet. The placed slice of the run record
Slice floorplan and placement has 8 entries and an outline of 201.096 x
126.630 um (1.59:1), with a band of 40.4 um under the granule macros. The
outline for 6 entries follows from its own netlist.

The floorplan script sets the outline from the area of the synthesized
netlist with each flop counted as its scan flop, at 54% utilization and an
aspect of 1.6, with a margin of 1.08 um round the core. 3,712 um2 for about
24,000 cells is 0.155 um2 a cell. A netlist that needs more area gives a larger
outline at the same aspect, and the script stops if the band under the granule
macros falls below 20 um or the core is too narrow for the macro row.

The four granule macros stand along the north edge as two facing pairs. The
pins of a fakeram macro lie on its west edge in R0. The west macro of each pair
is therefore placed in MY and the east one in R0, and both face a shared
channel of 16.2 um that holds their write and read registers. The tag macro
sits in R0 midway between the pairs, above the tag pipeline. Across the north
edge this takes 2 x (2 x 16.72 + 16.2) + 33.25 = 132.5 um of the slice's
width. The merge buffer lies between the ports and the macros, in the band
under the granule macros and in the larger region under the tag macro. Each
macro has a keep-out of 2.16 um. The macros block M1 to M4 only, and M5 and M6
also route over them.

The ports lie on the south edge, on M4 and M5, in three groups that follow the
data flow of the top: the record ports in the west part (4% to 44% of the
edge), configuration, clock, reset and test in the middle (45% to 55%) and the
eviction ports in the east part (56% to 96%). The record buses for the two
eastern slices therefore stop at the west end of those slices, and every
eviction bus starts at the east end of its slice, toward the egress block.

Top
~~~

The top is a rectangle. The slices stand in two rows of two, ``u_slice0`` and
``u_slice1`` north in R0 and ``u_slice2`` and ``u_slice3`` south in MX, so
that the ports of all four slices face the spine between the rows. The plan's
outline of about 467 x 279 um (0.130 mm2) rests on the plan's slice. The top
floorplan (the run record Top floorplan and placement) is built round the
placed slice with 8 merge entries and is 520.614 x 310.500 um (0.162 mm2),
with a margin of 1.08 um round the core.

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - plan (um)
     - floorplan (um)
   * - width
     - west strip, two slices, channel, east block
     - 20 + 180 + 180 + 12 + 75 = 467
     - 20.1 + 201.1 + 201.1 + 11.9 + 84.3, with the margins 520.6
   * - height
     - two slices, spine
     - 112 + 112 + 55 = 279
     - 126.6 + 126.6 + 55.1, with the margins 310.5

The west strip and the west end of the spine hold the ingress, the pack unit
and all four steering queues. The spine holds the pair arbiter, the fence unit
and the eviction admission. The east block holds the four egress data macros
as a 2 x 2 group with the meta macro beside it. The two columns of the group
face each other across a register channel, and the rows are mirrored so that
the chip enables and clock pins of all four macros meet at mid-height. The
fabric output registers sit in that channel, beside the macros' read data,
and ``fab_ready`` enters the east edge beside it, so that the pin's fanout to
the output registers stays short. In the floorplan the farthest chip enable is
59.4 um from the pin. The group is 2 x 33.25 um plus the channel wide, which
sets the east block.

APB, clock, reset and test pins enter on the south edge through the channel
between ``u_slice2`` and ``u_slice3``. The export ingress lies on the west
edge and the fabric port on the east edge. Channels between the slices of a row
are at most 12 um.

Spine width
~~~~~~~~~~~

The wires that cross the middle of the spine run east and west on M4 (48 nm
pitch) and M6 (64 nm pitch), which give 36.5 tracks per um. With a quarter of
them lost to vias, blockages and power, 27.3 tracks per um are usable.

.. list-table::
   :header-rows: 1

   * - crossing the middle
     - wires
   * - record ports of ``u_slice1`` and ``u_slice3`` (174 each, with ready)
     - 350
   * - merged eviction bus of ``u_slice0`` and ``u_slice2`` (313, with ready)
     - 314
   * - fence, admission and configuration control
     - about 40
   * - total
     - about 700

A 55 um spine has about 1,500 usable tracks, of which the through-traffic takes
under half. The rest serves the spine's own units, the turns of the four
slices' ports into the spine, and the straps that the virus hot spots may need.
The first layout, with all four record buses and two eviction buses crossing a
45 um spine, needed 1,324 wires on about 1,230 tracks. The final width is set
from the global-route congestion map of the top.

Clocking
--------

The ``clk`` pin enters on the south edge. The top's tree drives the clock pin
of each slice, the west strip, the spine units and the east block. Each slice
has its own tree. Both trees are built by the tree builder and then adjusted
in the same step, because the builder puts every clock gate and macro on a
shallow tree of its own, which clocked the slice's gated registers up to
250 ps ahead of its free-running ones.

* Each clock gate is moved to the net of the register tree whose arrival,
  plus the measured delay of the gate and its own subtree, comes nearest the
  median latency of the free-running registers. Two passes are made, the
  second with the delays measured where the first put the gates.
* Each macro gets a buffer of its own at its clock pin, fed from the register
  tree so that the pin sits at the registers' median latency. The macros'
  clock pins are therefore balanced with the registers that their read data
  reaches in one cycle, and there is no separate macro tree.
* At the top, each slice's clock pin is fed earlier by the slice's own median
  register latency, which the slice's tree step writes into its reports. If
  the top's own tree is shallower than that, the whole top tree is moved
  behind a chain of buffers until the two meet.

The constraints are read again once the tree is built, so that the port
budgets follow the tree's latency rather than an ideal clock.

The port budget of ``fab_ready`` (see Timing budgets) counts from the mean
clock arrival at the port registers. Those registers are the fabric output
registers, ``fab_valid`` and the skid's valid bit. ``fab_ready`` reaches no
egress macro, so the macros are not on a port path.

Sign-off holds the slew at every clock pin of a register or macro to 60 ps at
the typical corner. The constraints set no clock-path limit of their own, so
the tree step is held to the cells' library limits, and the 60 ps is met by
the tree's buffering rather than by a constraint. The ``pclk``
tree serves the APB registers and the APB half of the transfer, which lie by
the south pins.

Power grid and IR drop
----------------------

Grid
~~~~

The slice has M1 and M2 rails, M5 vertical and M6 horizontal straps, and
supply pins on M6, with nothing above M6.

.. list-table::
   :header-rows: 1

   * - slice layer
     - direction
     - width (um)
     - pitch (um)
   * - M1, M2 rails
     - horizontal, on the cell rows
     - 0.018
     - 0.27
   * - M5 straps
     - vertical
     - 0.12
     - 2.16
   * - M6 straps, the supply pins
     - horizontal
     - 0.288
     - 4.32

The macros' supply pins are M4 bars across each macro, which the M5 straps
passing over them take up through vias. The top has M7 vertical straps over
the whole die, which also reach the slices' M6 pins, and power-only meshes on
M8 (horizontal) and M9 (vertical). Signal routing ends at M6 in the slices and
at M7 at the top.

VDD and VSS bumps lie on a 50 um grid in both directions and alternate like a
checkerboard over the whole block. Each bump feeds the M9 straps under a 16 um
square pad, and these feed points are the top's power sources. The M8 and M9
meshes are sized at the floorplan by an early IR run with the bumps as
sources, before placement. That run places the cells roughly in its own
session, spreads the estimated logic power over them by area and gives every
macro its own figure. Hot spots are cleared with added straps and vias.

IR budget
~~~~~~~~~

The requirement is a static drop of at most 3% per rail at 1.25 times the virus
power. Because static drop is linear in current, that is 2.4% at the virus
power, and the sign-off runs use the virus power itself. Because the drops of
the two levels add, the 2.4% is shared out:

.. list-table::
   :header-rows: 1

   * - level
     - limit at virus power
     - at 0.7 V
   * - slice, inside its own grid
     - 0.4%
     - 2.8 mV
   * - top, from the bumps to each slice's pins
     - 2.0%
     - 14.0 mV
   * - flat, top drop at a slice's pins plus that slice's own worst drop
     - 2.4%
     - 16.8 mV

The project's own script adds the top's worst drop at each slice's pins to
that slice's worst drop and holds the sum to 2.4%.

The early IR runs at the floorplan (the run record Early IR drop at the
floorplan) used the plan's virus power of 200 mW, 66 bumps on the
checkerboard and a supply of 0.63 V. They sized the top's M7 straps at 0.544
um on an 8.64 um pitch and the M8 and M9 meshes at 1.6 um on a 5.0 um pitch.
On the final top outline they gave these worst drops:

.. list-table::
   :header-rows: 1

   * - level
     - worst drop
     - limit
   * - slice
     - 0.11%
     - 0.4%
   * - top, with the slice current spread along the slices' M6 pins
     - 0.70%
     - 2.0%
   * - sum
     - 0.81%
     - 2.4%

These figures rest on the plan's power, which is an estimate, and not on the
activity of the virus run. The worst top nodes are the egress macros.

Power estimate
~~~~~~~~~~~~~~

SRAM power for IR is 3.5 mW for each 256x128 or 64x256 macro and 1.5 mW for
the 128x64. That is 17.5 mW per slice and 15.5 mW at the top, 85.5 mW in all.
With the standard cells and the clock trees, the virus power is estimated at
about 0.2 W over the 0.130 mm2 of the block, or 1.5 W/mm2. The figures in
this paragraph are plan figures, and no power run on the virus activity has
been made yet.

On the checkerboard each rail's bumps lie on a 70.7 um diagonal grid, one per
5,000 um2, which is twice as sparse as a plain 50 um grid of one rail. At
1.5 W/mm2 a VDD bump carries 7.5 mW, about 11 mA at 0.7 V, and the meshes and
via arrays are dense for that reason.

Timing budgets
--------------

Setup and hold are met at SS (0.63 V, 100 C), and hold at FF. Setup
uncertainty is 28 ps and hold uncertainty 8 ps. Cells and nets carry a 5% OCV
derate, and the macros, which have typical views only, 10%. SLVT cells are at
most 35% of the instances, counted by the project's script.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - outside (in and out)
     - left inside
   * - export ingress ``exp_*``
     - west
     - 380 ps
     - 535 ps
   * - L2 fabric ``fab_*``
     - east
     - 613 ps
     - 302 ps
   * - APB ``apb_*``
     - south
     - 4.5 ns of 10 ns
     - 5.47 ns
   * - test ports
     - south
     - half the period of their clock
     - half, less uncertainty
   * - slice ports, both sides
     - spine
     - 40% of the period, 377 ps
     - 538 ps

The inside figure is the period less the outside budget and the setup
uncertainty. Budgets count from the mean clock arrival at the port registers.

The APB response is decoded in the setup cycle and taken into flops at its
end, so the APB inputs reach only flops and the APB outputs leave flops. In
shift, where every port has half the 10 ns period outside, a path from an
input port to an output port would have no time at all.

Fabric ready path
~~~~~~~~~~~~~~~~~

The fabric router sits across the shader array, and its ready loop has no room
for another flop, so ``fab_ready`` is used in the cycle in which it arrives.
It reaches only the output stage of the egress queue: the enable of the clock
gate of the 325 fabric output registers, ``fab_valid`` and the skid's valid
bit. It reaches no macro pin, no other clock-gate enable and no register of
the read pipeline, so the plan's path of 247 ps from the pin to the egress
chip enables does not exist. The path is the pin, a buffer and one gate that
picks ``fab_ready`` while a beat is on show and the push otherwise, into the
enable of an SLVT clock gate (ICGx1, enable setup 34 to 50 ps at SS against
57 to 73 ps for the RVT gate, over the Liberty's slew range up to about
80 ps):

.. list-table::
   :header-rows: 1

   * - term
     - ps
   * - period
     - 943
   * - outside budget
     - -613
   * - setup uncertainty
     - -28
   * - left for the path from the pin to the clock gate's enable, its setup
       included, when the gate's clock pin is clocked with the register that
       the port budgets are timed from
     - 302

The gate's clock pin is clocked ahead of the registers behind it by the tree
under the gate, about 110 ps in top run 20, and the register that the port
budgets are timed from is clocked later than most (top run 20: the gate
152 ps ahead of it, of which clock reconvergence gives back about 25 ps), so
about 90 ps of the 302 ps are left for the pin, the buffer, the gate and the
enable setup.

Up to top run 27, each output register had a multiplexer in front of it, and
``fab_ready`` went through a buffer tree over 327 ends and two gates into each
register's data pin. That path took 234 ps from the pin where 222 ps were
left, and missed setup by 11.8 ps at SS in top sign-off run 7; ECO rounds
and routing trials on top runs 21 to 27 left it between 9.7 and 15.2 ps short.
The clock gate does the same choice for all 325 registers at once.

The output registers sit in the register channel of the egress block, with
the pin beside it. The first synthesis and top placement 1 were made on an
earlier egress, in which ``fab_ready`` also reached the read pipeline, and
their failing ``fab_ready`` paths (-18 ps in synthesis, -116.6 ps at
placement) end at ``u_egress.want_first_bank``, which no longer depends on the
pin.

Slice paths
~~~~~~~~~~~

The tag read, 4-way compare and way select complete in one cycle. The derated
clock-to-output of the tag macro (240 ps) and the setup uncertainty leave about
650 ps for the compare, way select, mask update and bypass into the
write-back register. The merge lookup, an associative compare of line address
and epoch over all entries, drives the clock-gate enable of the entry that it
writes in the same cycle. Both are known long paths. To keep them within the
cycle, the outcome of a put and the fullness of a returning lookup are formed
for every way beside the compare, and the set match of every merge entry is
registered at issue, so that the one-hot hit only selects among the results.
The first placed slice missed the clock by 300 ps on paths of 27 to 35
stages. With these changes the slice with 8 merge entries meets it at
placement, at SS with ideal clocks, with a worst slack of +33.9 ps (the run
record Slice timing closure at placement, run 6).

The slice port budgets are the project's own, 40% of the period outside the
slice in both directions to start, and they are checked by flat timing of the
whole block. Each slice port is registered just inside the boundary. The inside
path is therefore short, and the outside budget carries the run of the record
buses for ``u_slice1`` and ``u_slice3`` from the west end of the spine.

Latency
~~~~~~~

A line's first fabric beat leaves at most 14 cycles after the export beat
that completes it, with no contention. With no contention the egress output
is idle, so the line skips the store. The table counts the registers on the
way of an FP16 line completed in a merge entry, for the plan and for the RTL.

.. list-table::
   :header-rows: 1

   * - stage
     - plan
     - RTL
   * - ingress skid buffer
     - 1
     - 1
   * - pack, first stage
     - 1
     - 1
   * - pack, second stage, which is the steering queue register
     - 1
     - 1
   * - steering port register
     - 1
     - 1
   * - slice input register
     - 1
     - 1
   * - merge
     - 1
     - 1
   * - eviction select
     - 1
     - 0
   * - slice output register
     - 1
     - 1
   * - egress receive buffer (``u_slice1``, ``u_slice3``) or pair arbiter
       bus register (``u_slice0``, ``u_slice2``)
     - 1
     - 1
   * - egress macro write and read
     - 2
     - 0
   * - fabric output register
     - 1
     - 1
   * - total
     - 12
     - 9

The top's share is therefore 6 cycles (ingress 1, pack 2, steering 1, receive
buffer or pair register 1, output register 1). The slice's share, from its
record pins to its first eviction beat, is 3 cycles for a line that a merge
completes and that needs no array read, and 4 for one that reads granules from
the array, because the merge that completes an entry also selects it for
eviction. A line that a record completes at its entry's lookup takes one cycle
more. A line that waits for the lookup of an entry behind a spilled one takes
longer. A line that finds the fabric output busy goes through the store, which
is contention and outside the limit.

The latency run (``+test=latency``) on the RTL at commit ``94e5a39``, with
``MERGE_ENTRIES`` at 6, measured each kind of line on each of the four slices
(local Verilator build of the testbench). The first rows are at the reset
watermark. The last four kinds run at every ``WATERMARK`` value from 0 to 15
and at both cycle parities.

.. list-table::
   :header-rows: 1

   * - line
     - cycles
   * - FP16, completed in a merge entry
     - 9 to 10
   * - FP32, first granules spilled at watermark 15, completed from the array
     - 12 to 13
   * - UNORM8, completed in a merge entry
     - 9 to 10
   * - FP32 granule, then FP16 records
     - 9 to 10
   * - spilled, then completed
     - 13 to 14
   * - first line after a fence
     - 9
   * - FP32 beat of four records over a line with an array way
     - 12 to 13
   * - FP32 beat of four records, a whole line
     - 12 to 13
   * - FP32 beat of three records that completes a line
     - 11 to 13
   * - FP32 beat of two records that completes a line
     - 10 to 13
   * - FP16 beat of four records that completes a line whose first half came
       in an earlier beat
     - 12 to 14
   * - worst (``FIGURE line_latency_cycles``)
     - 14, against the limit of 14

The FP32 beats meet the limit at every watermark because their records complete
the line in one merge entry, which does not spill while the records arrive, and
an entry whose own dwords cover the line leaves without an array read. At a
watermark of ``MERGE_ENTRIES`` - 1 or more the first half of the FP16 line
spills into the array, and its second half is read from there. The send in the
cycle of the completing merge keeps that line within the limit.

Throughput
~~~~~~~~~~

FP16 records whose four lanes go to four different slices enter at four a
cycle, one record a cycle per slice. With eight FP16 records to a line, each
slice completes a line every eight cycles and the four complete one every two
cycles. With two fabric beats to a line, the fabric port carries a beat every
cycle. Each line is written once into and read once from each of the two data
macros of its bank, and the admission takes one line every two cycles, which is
its whole capacity. The requirements expect this throughput from 6 merge
entries up.

The virus run (``+test=virus``) on the RTL at commit ``7aadef2``, with
``MERGE_ENTRIES`` at 8, gives 4000.0 FP16 records and 500.1 lines per 1,000
cycles in its power window. No run with 6 merge entries is recorded yet.

Power virus
-----------

The virus is the testbench run ``+test=virus`` and is the power workload. It
runs for at most 20,000 cycles. FP16 records enter at four a cycle spread over
the slices, the slices merge full granules, each macro is accessed as often as
the throughput allows, and the pack unit is busy in each cycle.

Each wide bus flips all its bits in each cycle, with neighbours switching in
opposite directions where the data allows it. The reference paper on data
encoding for NoC interconnects (section III) splits the dynamic power of a
bus into a self-switching term, weighted by the substrate and load
capacitance, and a coupling term, weighted by the capacitance between
neighbouring wires. It also sorts the transitions of three neighbouring wires
into crosstalk classes, of which a middle wire switching against both
neighbours is the worst. In the coupling accounting that the paper surveys in
section II, a pair of neighbours switching in opposite directions counts twice
and a wire switching beside a quiet neighbour counts once. The virus data
therefore aims at both the largest self count (every bit toggles) and the
largest coupling count (neighbours toggle against each other). The bus codes
of that paper are not used in the design.

The packed data must carry these patterns, so the FP16 halves alternate
between 0x5555 and 0xAAAA. The FP32 inputs are:

.. list-table::
   :header-rows: 1

   * - FP32 input
     - value
     - FP16
     - bits dropped by the conversion
     - rounding
   * - 0x42AAAFFF
     - 85.34374
     - 0x5555
     - 0x0FFF, below half
     - down
   * - 0xBD555000
     - -0.0520782
     - 0xAAAA
     - 0x1000, exactly half
     - tie, to the even mantissa 0x2AA

The two inputs differ in all 32 bits (their XOR is 0xFFFFFFFF), so all bits of
``exp_data``, of the skid buffer and of the pack input toggles when a lane
alternates between them. Both still round exactly to 0x5555 and 0xAAAA, and
the rounding logic sees a sticky bit in one and a tie in the other. The
alternatives 0x55555555 and 0xAAAAAAAA pack to +infinity and -0, and
0x42AAA000 and 0xBD554000 leave the 13 dropped bits at 0, so 208 of the 512
``exp_data`` bits never toggle.

Lane i of each beat goes to slice i, and all components of a beat carry the
same value, which alternates from beat to beat. Record k of a line holds dwords
2k and 2k+1, and records 0 to 3 carry 0x42AAAFFF while records 4 to 7 carry
0xBD555000. Each slice opens a new line every eight records with its records 0,
4, 1, 5, 2 and 6, and completes the line that it opened 12 lines earlier with
records 3 and 7. The values of consecutive records of a slice therefore
alternate, and beat 0 (0x5555 throughout) and beat 1 (0xAAAA throughout) of
each line are complements, and consecutive fabric beats alternate too. With
about 12 lines open in each slice, more than its merge entries, the open lines
spill into the array and complete from it. The tag and granule macros are
therefore accessed for each line as well as the egress macros.

The run must show:

.. list-table::
   :header-rows: 1

   * - measure
     - limit in the power window
   * - ``exp_data`` bits that never toggle
     - 0
   * - self transitions between consecutive ``exp_data`` beats
     - 512
   * - neighbour pairs switching in opposite directions, same beats
     - 287 of 511, set by the two values
   * - self transitions between consecutive ``fab_data`` beats
     - 256
   * - neighbour pairs switching in opposite directions, same beats
     - 255 of 255
   * - FP16 records per 1,000 cycles
     - at least 4,000
   * - lines per 1,000 cycles
     - at least 500

The testbench counts transitions on ``exp_data`` and ``fab_data`` and must fail
the run on a miss of any limit in the table. At present it fails the run only
on a static ``exp_data`` bit and prints the other counts and rates. The
project's own script is to count transitions on the internal wide buses
(record, eviction and macro write data) from the run's waveform. The run
prints ``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns``, which bound the
power window, ``FIGURE fp16_records_per_kcycle``, ``FIGURE lines_per_kcycle``
and the transition counts of both buses.

Verification plan
-----------------

The specification and the reference model come before the RTL. The testbench
is self-checking and is written from this specification and the interface
manual by an engineer other than the RTL's author. It compares the memory image
at the fabric with the reference model after each epoch and checks the
protocol rules at all ports, including the permission rule at each slice
port. It holds the following runs, which take at most 40 s together.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks and figures
   * - ``+test=formats``
     - every conversion kind through every format-table entry, with zeros,
       subnormals, infinities, NaNs, ties, saturation and every lane mask;
       then ``fab_ready`` held at 0 until the ingress holds a beat of format
       entries 0 and 1, and each kind of both entries changed to each other
       kind over APB before ``fab_ready`` rises; last, a core reset with
       ``pclk`` stopped through the fill, so that the reload arrives while
       beats are held
     - packed records against the reference model, alignment of every size,
       every beat converted by the kinds held when it was taken
   * - ``+test=random +seed=1``
     - random beats, formats, lane masks and fences over a small set of lines,
       ``fab_ready`` random
     - memory image after each epoch, order rules at the fabric
   * - ``+test=random +seed=2``
     - as seed 1, with another seed
     - as seed 1
   * - ``+test=virus``
     - the power virus above
     - transition limits, ``FIGURE virus_start_ns``, ``virus_end_ns``,
       ``fp16_records_per_kcycle``, ``lines_per_kcycle``
   * - ``+test=latency``
     - single lines with no contention: FP16 in an entry, FP32 in the array,
       FP32 then FP16, spill then complete, a line after a fence, FP32 beats
       of four, three and two records that complete a line, and of four over
       a line with an array way, at both cycle parities; the FP32 beats and
       an FP16 beat that completes a line begun in an earlier beat at every
       ``WATERMARK`` value; at the second merge slice of
       ``+test=fence_storm``, an FP16 line that its own dwords complete in
       each entry that it can take at ``cfg_spill`` 0, over an array way and
       without one
     - ``FIGURE line_latency_cycles``, the largest, at most 14; at the second
       slice, the same cycles from the last record to beat 0 with the way and
       without it
   * - ``+test=reset``
     - each reset alone in mid-traffic and both together, at the minimum
       lengths, from a random start state, asserted in each cycle of a
       configuration transfer
     - all ports from the edge at which the logic is reset, an access in
       the first cycle after each reset ends, the state after each reset
   * - ``+test=apb``
     - every register, illegal addresses and alignments, writes during traffic
       and during a transfer
     - read values, ``apb_pslverr``, ``PENDING`` and ``LOADED``, the point at
       which a format, hash and watermark take effect
   * - ``+test=epoch_wrap``
     - ``fab_ready`` held low while epochs 0 to 15 each write one line and fence
     - ingress stall at 15 open epochs, no label reuse, order after release
   * - ``+test=capacity``
     - the victim order of the four ways over fills, frees and random steps
       from every possible start of the ranks; a line completed in the array
       from every way with every tag bit at 1 and at 0; a complete merge entry
       hiding only its own way; a compare right behind a fill; a line
       completed beside every number of open merge entries; a lone partial
       line at every watermark; a read-merge-write behind a walk line that
       holds the macro outputs; then full sets, spills at every watermark, two
       spills into one granule, a way evicted while a merge entry holds its
       copy, 16-byte records of new lines while every merge entry holds a
       complete line behind a held eviction port, a second copy of a line in
       the last merge entry of every slice while the first waits there
       complete; at the second merge slice,
       the copied way evicted for every entry and way, with the other three
       ways hidden by complete entries
     - memory image, no lost or stale dword, the victim of each step against
       the rank rules above, a completed line leaving whole within 40 cycles,
       the spill point of each watermark, the 16-byte records taken with the
       fabric stopped, the entry that lost its copy leaving with its own
       dwords alone
   * - ``+test=fence_storm``
     - younger lines completed in merge entries while a fence walk drains 48
       older lines of one slice; then fences at a high rate, with full
       sets and a nearly full egress queue,
       one slice holding many lines of the closing epoch while the others
       complete younger lines; then a second merge slice of the testbench on
       its own ports, with ``cfg_spill`` 2 and ``evict_ready`` 1 one cycle in
       N for N = 2 to 8 at every phase, records sent at their own
       permissions: for each of five epochs the four 16-byte records of one
       line, then the epoch's fence token; a fence walk there over 19 lines
       with ``evict_ready`` at 1, and again at 1 in 3 with 24 younger records
       behind the token
     - no hang, epoch order, one copy per dword per epoch; at the second
       slice every line of epoch e, then its token, before any younger line,
       each transfer within 16 N + 64 cycles of the last, line data and mask,
       the permission rule at the eviction port, a beat in every cycle of the
       first walk, at least 18 of the 24 younger records taken before the
       token of the second
   * - ``+test=review``
     - the failing case of each review finding as a directed sequence
     - memory image and the order rules
   * - ``+test=line_rate``
     - FP16 records at four a cycle, one lane to each slice, as runs of
       random lines and as the virus pattern at other base addresses, each
       started at both cycle parities, with the four slices completing lines
       in the same cycle and staggered by one to three records
     - after four lines of each slice, every beat taken and no idle fabric
       cycle while a line completed 14 or more cycles ago waits; the virus
       tail, which completes lines faster than the fabric takes them, is not
       judged

Every counterexample of the protocol models becomes a directed sequence in
``+test=review``. The run that covers each finding is listed in the design
review.

Protocol models
~~~~~~~~~~~~~~~

The fence and egress ordering protocol and the slice tag pipeline are
model-checked with Murphi, at the smallest size at which requests collide, and
the protocol models manual gives the models, their sizes and what they leave
out. The fence model follows the messages between the slices, the pair arbiter,
the admission, the fence unit and the fabric, and treats a message that its
receiver does not expect as an error. The tag-pipeline model follows one slice
cycle by cycle with all its tables. Both check ownership, data, order and
deadlock. ``make model`` runs them outside CI, and each rule that a review
found faulty stays in its model behind a switch, which ``make model-faults``
turns on to show that the checks fail.

Both models pass with no error, and each of their eleven fault switches gives
its expected error, in the runs of ``make model`` and ``make model-faults``
whose figures the protocol models manual records (section Results). The
admission rules of the egress queue, the closing rule of the fence unit and the
fence flush of the slice above are the rules with which the models pass. Each
counterexample is a directed sequence in ``+test=review``.

The tag-pipeline model is simpler than the slice described here on a few
points, which the protocol models manual lists in its section Differences
from the specification. The RTL follows this specification on those points,
so they are outside what the model has checked and rest on the testbench. The
largest are these:

* A narrow record of a line whose entry is complete allocates a second entry
  here, where the model lets it wait at the head.
* The line counts and new set marks follow a change one cycle after the compare
  here, where the model follows it in the same cycle.
* A put that cannot be done during a flush is issued again here. The model
  sets it aside until ``evict_fence`` and stops the input stage and the spills
  meanwhile.

Mutants, coverage and other checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench also runs on the synthesized and final netlists. Its runs must
catch the mutants that sign-off draws, and from RTL freeze they must reach the
coverage that sign-off requires. A surviving mutant is answered with a better
test. The project's own scripts add a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown
after reset, flat timing across the hierarchy, the flat IR sum, the SLVT count
and the transition counts on the internal buses.

Status
~~~~~~

The protocol models have been run, with the results above. All eleven
testbench runs pass on the RTL at commit ``7aadef2``, from zero and from a
random initial state, with ``MERGE_ENTRIES`` at 8. Their latency and
throughput figures are given under Latency and Throughput. The merge slice
was changed for timing at commit ``49c0e81``. The run record Slice timing
closure at placement gives the same latency and virus figures for the changed
slice with 8 merge entries. No testbench run with 6 merge entries is recorded
yet.

A first synthesis of both levels, early IR runs at the floorplan and a
placement of each level are recorded (the run records Synthesis cell counts,
Early IR drop at the floorplan, Slice floorplan and placement, and Top
floorplan and placement). The slice meets the clock at placement after the
changes of the run record Slice timing closure at placement, with 8 merge
entries, and no placement of the slice with 6 is recorded yet. The top
placements were made from a netlist synthesized before the present RTL and
rest on an abstract of the earlier placed slice, so their timing is an
estimate. They miss the clock, and no placed top exists on the final
outline. No
clock tree, routing or sign-off run has been made, and the transition-count
script, the scan shift simulation, the four-state reset simulation and the
flat timing and flat IR scripts are not written yet. Every other figure in
this specification is a plan figure, and those that rest on the typical-only
macro views or on the plan's power are estimates.
