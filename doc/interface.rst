Aspen-VWC interface
===================

This manual gives what is seen at the ports and registers of the top level
``vwc`` and of the merge slice ``vwc_slice``. It is written so that a testbench
can be built from it alone. Every number that verification needs is given
here once.

Conventions
-----------

All core ports are sampled and driven on the rising edge of ``clk``. APB ports
are sampled and driven on the rising edge of ``pclk``. A cycle is one period of
the clock that the port belongs to. A dword is 4 bytes, a granule 16 bytes and
a line 64 bytes. Addresses on the export side are dword addresses. The line
address is the dword address shifted right by 4 (34 bits). The byte address is
the dword address shifted left by 2 (40 bits).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``exp_valid``
     - in
     - 1
     - clk
     - a beat is offered
   * - ``exp_ready``
     - out
     - 1
     - clk
     - the block takes the beat; driven from a flop
   * - ``exp_lane_mask``
     - in
     - 4
     - clk
     - bit i set: lane i carries a record
   * - ``exp_data``
     - in
     - 512
     - clk
     - lane i in bits 128i+127:128i, component x in the low 32 bits, then y, z, w
   * - ``exp_addr``
     - in
     - 152
     - clk
     - lane i dword address in bits 38i+37:38i
   * - ``exp_format``
     - in
     - 3
     - clk
     - index into the format table
   * - ``exp_fence``
     - in
     - 1
     - clk
     - the beat closes its epoch after its own records
   * - ``exp_epoch``
     - in
     - 4
     - clk
     - epoch label of the beat
   * - ``fab_valid``
     - out
     - 1
     - clk
     - a fabric beat is offered; driven from a flop
   * - ``fab_ready``
     - in
     - 1
     - clk
     - the fabric takes the beat
   * - ``fab_addr``
     - out
     - 35
     - clk
     - bits 39:5 of the beat's byte address (line address and beat number)
   * - ``fab_data``
     - out
     - 256
     - clk
     - byte k of the beat in bits 8k+7:8k
   * - ``fab_be``
     - out
     - 32
     - clk
     - byte enables, bit k for byte k
   * - ``fab_last``
     - out
     - 1
     - clk
     - second beat of a line
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address of a register
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer error
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional operation, 1 in scan test
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs; 0 in the RTL, stitched after placement

Every fabric output (``fab_valid``, ``fab_addr``, ``fab_data``, ``fab_be``,
``fab_last``, 325 bits) and ``exp_ready`` is driven straight from a flop.
``fab_ready`` reaches only the enable of the fabric output registers' clock
gate, ``fab_valid`` and the valid bit of the skid register. It reaches no macro
pin.

Export ingress
--------------

A beat is transferred in a cycle in which ``exp_valid`` and ``exp_ready`` are
both 1. The producer may change a beat that was not taken. ``exp_ready`` does
not depend on ``exp_valid`` in the same cycle.

Lane i carries a record when bit i of ``exp_lane_mask`` is set. Its
conversion is the kind held in the format-table entry that ``exp_format``
selects (register ``FORMAT`` below):

.. list-table::
   :header-rows: 1

   * - kind
     - code
     - record size
     - record layout
   * - FP32
     - 0
     - 16 bytes
     - components x, y, z, w as 4 dwords, x at the lowest address
   * - FP16
     - 1
     - 8 bytes
     - 4 halves, x in bits 15:0 of the first dword, y in bits 31:16, z in
       bits 15:0 and w in bits 31:16 of the second dword
   * - UNORM8
     - 2
     - 4 bytes
     - 4 bytes, x, y, z and w in bits 7:0, 15:8, 23:16 and 31:24
   * - SNORM8
     - 3
     - 4 bytes
     - 4 bytes, two's complement, x, y, z and w in bits 7:0, 15:8, 23:16 and
       31:24

A record is size-aligned. The low dword address bits below the record size are
ignored (bits 1:0 for FP32, bit 0 for FP16), so the record lands at the
aligned address.

Conversions
~~~~~~~~~~~

Each component is an IEEE 754 binary32 value.

* FP32 passes the 32 bits unchanged.
* FP16 is the IEEE 754 conversion to binary16 with round to nearest, ties to
  even. Results beyond the largest finite value become infinity of the same
  sign. Small results become binary16 subnormals or zero with the same rule,
  and binary32 subnormal inputs therefore give signed zero. Infinity stays
  infinity. Every NaN gives the quiet NaN 0x7E00 with the input's sign
  (0xFE00 for a negative NaN).
* UNORM8 clamps the value to [0, 1] and gives round-to-nearest-even of
  255 times the clamped value. NaN gives 0.
* SNORM8 clamps the value to [-1, 1] and gives round-to-nearest-even of
  127 times the clamped value, in two's complement (-127 to 127). NaN gives 0.

Epochs and fences
~~~~~~~~~~~~~~~~~

Every record belongs to an epoch. The block keeps its own current epoch
label, 0 after a core reset and one more (modulo 16) after each fence. The
producer must label every beat with that epoch in ``exp_epoch``. A beat with a
different label is taken as a beat of the current epoch and sets the sticky
status bit ``EPOCH_ERR``.

A beat with ``exp_fence`` set closes the current epoch after its own records.
The next beat belongs to the next epoch. A fence beat with an empty lane mask
closes the epoch with no records of its own. Right after a fence, such a beat
opens an epoch with no records, which is open until every older epoch has
closed and every slice has passed its fence token. A beat with an empty lane
mask and no fence has no effect, and its ``exp_epoch`` is not checked.

An epoch stays open from its first beat until its last line has left the
fabric port. At most 15 epochs are open. ``exp_ready`` is held at 0 while 15
epochs are open and the current epoch has been closed by a fence, so that no
beat can open a sixteenth. The label of an epoch is never in use twice.

Lane order
~~~~~~~~~~

The lanes of a beat are taken in lane order, lane 0 first, and beats in the
order of transfer. Where two records of one epoch write the same byte, the later
one in this order wins. This holds for two lanes of one beat that write one
line or one dword.

L2 fabric write port
--------------------

A beat is transferred in a cycle in which ``fab_valid`` and ``fab_ready`` are
both 1. Once ``fab_valid`` is 1 it stays 1, with every other fabric output
unchanged, until the beat is transferred. A line is written as two beats in
order: beat 0 holds dwords 0 to 7 of the line (``fab_addr`` bit 0 clear,
``fab_last`` 0) and beat 1 holds dwords 8 to 15 (``fab_addr`` bit 0 set,
``fab_last`` 1). No beat of another line comes between them. Both beats are
sent even where the byte enables of one are all 0. A byte enable is set for
exactly the bytes of the line's dwords that records wrote. Data in bytes whose
enable is 0 is not specified.

Order of lines at the fabric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every line of an epoch leaves before any line of a younger epoch.
* A line never holds bytes of two epochs.
* Within an epoch, lines of different addresses leave in any order.
* A line address can leave more than once in an epoch (a full line leaves at
  once, and later records of the epoch start a new line). The copies of one
  address leave in the order in which they were assembled, so the memory image
  at the end of an epoch is that of applying its records in order.
* A line address written in two epochs leaves as separate lines, the older
  epoch's first.

The outcome that a testbench checks is therefore the memory image: applying
the fabric writes with their byte enables, in order, gives after each epoch the
image that applying every record of that epoch and the older ones in order
gives. Every byte written by a record is written, and no other.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

With ``fab_ready`` held at 1 and no beat taken in the 100 cycles before, the
first beat of a line is transferred at most 14 cycles after the transfer of the
export beat that completes the line. Lines that one beat completes in the same
slice leave one after another, which is contention and outside this limit. FP16
records whose four lanes go to four different slices are taken at four a cycle,
and lines leave at one every two cycles.

APB port and registers
----------------------

The port is APB with ``apb_pready`` and ``apb_pslverr``. Every transfer
completes in its first access cycle (``apb_pready`` is 1 in the access cycle
that follows each setup cycle), and the response is driven from flops.
``apb_pslverr`` is 1 for an address that is not listed below, for an address
with bits 1:0 not 0, and for a write to a read-only register. Such a write has no effect, and such a read returns 0.
``apb_prdata`` is 0 outside a read access. A setup cycle that ends at the 1st
or 2nd ``pclk`` edge after ``presetn`` falls still drives its response in the
next cycle.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5657_4301
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0000
     - bit 0 ``PENDING``, bit 1 ``LOADED``, bit 2 ``EPOCH_ERR``
   * - 0x010 + 4i, i = 0 to 7
     - ``FORMAT0`` to ``FORMAT7``
     - RW
     - i modulo 4
     - bits 1:0 ``KIND`` (conversion code); bits 31:2 read 0
   * - 0x030
     - ``HASH0``
     - RW
     - 0x0000_0001
     - mask of line-address bits 31:0 for slice-index bit 0
   * - 0x034
     - ``HASH1``
     - RW
     - 0x0000_0002
     - mask of line-address bits 31:0 for slice-index bit 1
   * - 0x040
     - ``WATERMARK``
     - RW
     - 0x0000_0002
     - bits 3:0 ``SPILL``: a slice spills a merge entry when its free entries
       fall to this number; bits 31:4 read 0

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``PENDING``
     - 1 from an APB write of a configuration register until the core has
       taken the register set that holds it. It clears at most 16 ``pclk``
       cycles after the last write while neither logic is in reset.
   * - ``LOADED``
     - 1 when the core holds the register set; 0 after a core reset until the
       register set has been sent to the core again
   * - ``EPOCH_ERR``
     - 1 after a beat whose ``exp_epoch`` was not the current epoch, until the
       next core reset

The status fields are copies of core state. They follow it within 40 cycles of
``pclk``.

Slice index
~~~~~~~~~~~

A record goes to slice s, with s = {s1, s0} and sk the XOR of the bits of
(line address bits 31:0 AND ``HASHk``). With the reset values the slice is
line address bits 1:0.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A write completes into the APB register at once and sets ``PENDING``. The
whole register set (formats, both hashes and the watermark) is then sent to the
core as one bundle. A write that comes while a bundle is in flight is sent in
the next bundle. The core never takes a mix of two bundles.

.. list-table::
   :header-rows: 1

   * - register
     - takes effect in the core
   * - ``FORMAT``
     - at a beat boundary: every beat is converted by the format table that the
       core holds in the cycle in which the beat is taken, the old or the new
   * - ``HASH0``, ``HASH1``
     - at the start of the next epoch; at once if the current epoch has taken no
       beat yet
   * - ``WATERMARK``
     - at once

A hash change therefore never splits the records of one epoch over two
slice choices. None of these changes alters the memory image at the fabric.
After a core reset alone, ``LOADED`` is 0 and the APB side sends the register
set again without a write. Records taken before the new bundle arrives use the
reset values.

Resets
------

Both resets are asynchronous at the pins and are synchronized in their own
domain, assertion and release alike. The logic behind them is reset
synchronously, so no output changes between clock edges when a reset
asserts. No port accepts a transfer while the logic behind it is in reset.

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

The logic is in reset from the edge in the fourth column up to the edge in the
sixth. The core reset reaches each merge slice through one register at the
top and one in the slice, so the slices' own logic is reset, and runs, two
``clk`` edges later than the top's.

Core reset alone
~~~~~~~~~~~~~~~~

* Every record and line held in the block is lost, together with beats taken
  before the logic is reset. A line whose first fabric beat was taken ends
  without its second beat, so without ``fab_last``.
* ``exp_ready`` and ``fab_valid`` are 0 from the edge at which the logic is
  reset until it runs again. In the cycles before that edge both keep
  working normally.
* ``exp_ready`` rises at most 4 cycles after the logic runs again.
* The current epoch returns to 0, ``EPOCH_ERR`` and ``LOADED`` clear and the
  core's copy of the configuration returns to the reset values until the APB
  side sends it again. The core holds the register set again at most 20
  ``pclk`` cycles after both logics run, and ``LOADED`` follows within the 40
  ``pclk`` cycles of the status copies.
* APB transfers go on normally throughout.

APB reset alone
~~~~~~~~~~~~~~~

* The APB registers return to their reset values and ``PENDING`` clears.
* The core keeps the configuration that it last took, and traffic goes on.
  The next APB write sends the whole register set, reset values included.
* A bundle in flight when the reset asserts is taken by the core whole or not
  at all.
* ``apb_pready`` is 0 while the APB logic is in reset.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Everything returns to its reset state. The core takes no register set while
``presetn`` is low at the pin, from the 3rd ``clk`` edge after the pin falls up
to the 3rd ``clk`` edge after it rises, so ``rst_n`` may rise before
``presetn``. After both release, the core loads the reset values of the
register set, so ``LOADED`` reads 1. The core holds the register set again at
most 20 ``pclk`` cycles after both logics run, and ``LOADED`` follows within
the 40 ``pclk`` cycles of the status copies.

Scan test
---------

In functional operation ``test_mode`` and ``scan_en`` are 0. In scan test
``test_mode`` is 1, ``scan_en`` selects shift, both clocks run at 10 ns and the
eight chains run from ``scan_in[i]`` to ``scan_out[i]``. While ``test_mode`` is
1 the core reset inside follows the ``rst_n`` pin directly.

Merge slice ports
-----------------

The merge slice ``vwc_slice`` sits at ``dut.u_slice0`` to ``dut.u_slice3``.
Its ports lie on the spine edge. Both handshakes are registered on both sides
of the boundary, so they use a permission rule in place of a same-cycle ready.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's slice reset register, active low. The
       slice registers it once, so its logic is reset from the ``clk`` edge
       after the first edge that samples ``rst_n`` low, and runs from the edge
       after the first that samples it high.
   * - ``cfg_spill``
     - in
     - 4
     - ``WATERMARK.SPILL``
   * - ``rec_valid``
     - in
     - 1
     - a record or fence token is transferred in this cycle
   * - ``rec_ready``
     - out
     - 1
     - permission: 1 in cycle t allows ``rec_valid`` in cycle t+2
   * - ``rec_addr``
     - in
     - 38
     - dword address, aligned to the record size
   * - ``rec_data``
     - in
     - 128
     - the record repeated to fill 16 bytes
   * - ``rec_size``
     - in
     - 2
     - 0: 4 bytes, 1: 8 bytes, 2: 16 bytes
   * - ``rec_epoch``
     - in
     - 4
     - epoch label
   * - ``rec_fence``
     - in
     - 1
     - a fence token for ``rec_epoch``: no record, the other fields are ignored
   * - ``evict_valid``
     - out
     - 1
     - a line beat or fence token is transferred in this cycle
   * - ``evict_ready``
     - in
     - 1
     - permission: 1 in cycle t allows ``evict_valid`` in cycle t+2
   * - ``evict_addr``
     - out
     - 34
     - line address
   * - ``evict_data``
     - out
     - 256
     - dwords 0 to 7 in beat 0, dwords 8 to 15 in beat 1
   * - ``evict_mask``
     - out
     - 16
     - dword mask of the whole line, the same on both beats
   * - ``evict_epoch``
     - out
     - 4
     - epoch label of the line or token
   * - ``evict_last``
     - out
     - 1
     - beat 1 of a line, or a fence token
   * - ``evict_fence``
     - out
     - 1
     - a fence token: every line of ``evict_epoch`` has been sent
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains

Every output of the slice is driven from a flop, and every input is taken into
a flop before use.

Handshake rule
~~~~~~~~~~~~~~

A transfer takes place in every cycle in which ``rec_valid`` (or
``evict_valid``) is 1. There is no ready term in that cycle. The sender may
drive valid 1 in cycle t only if the receiver drove ready 1 in cycle t-2. The
receiver keeps room for every transfer that its ready allowed, which needs a
receive buffer of four entries for one transfer a cycle. A line is two
transfers, beat 0 then beat 1, with no other transfer between them. Each beat
needs its own permission, so the two beats need not be in consecutive cycles.
A fence token is one transfer with ``evict_last`` set.

Slice order
~~~~~~~~~~~

A slice receives the records and fence tokens of its queue in order. It sends
every line of epoch e, then the fence token for e, before any line of a
younger epoch. A record never merges with a line of another epoch. Where two
records write the same dword, the later one's data is the one sent.
