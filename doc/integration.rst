Aspen-VWC integration notes
===========================

Aspen-VWC is delivered as one hard block, ``vwc``, in the ASAP7 PDK. A GPU
places eight of them, one beside each geometry engine, between the export
path of the engine and a write port of the L2 fabric. Inside, the block holds
four copies of the merge slice ``vwc_slice``, which the chip never sees as
separate blocks. The port behaviour is that of the interface manual, and the
design and its budgets are those of the specification.

The block is not signed off. Both levels are routed, and the slice has a
recorded sign-off pass, while the top still has open items (see Open items).
Each figure below names the run that gave it, or is the specification's plan.

Outline, layers and supply
--------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 510.408 x 298.620 um (0.152 mm2), a rectangle, with slices of
       191.700 x 120.690 um (top run 20)
   * - signal layers
     - M1 to M7
   * - power layers
     - M8 (horizontal) and M9 (vertical) meshes, fed from bumps
   * - supplies
     - one ``VDD`` and one ``VSS``, no power gating, no level shifters
   * - supply voltage
     - 0.70 V typical, 0.63 V at the slow corner, 0.77 V at the fast corner
   * - bumps
     - ``VDD`` and ``VSS`` alternating on a 50 um checkerboard over the whole block
   * - virus power
     - 275.3 mW at TT on the virus workload (top sign-off run 7, on top run 20)

Because the block uses all layers up to M9, no chip-level wire may cross it.
Each bump feeds the block's M9 straps under a 16 um square pad, and these feed
points are the block's supply connections. The chip must place a bump of the
right rail at each point of the checkerboard. The block's IR limit is 2.4% of
the supply at the virus power (3% at 1.25 times that power), measured from the
bumps. The drop in the bumps and the package is the chip's own.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - clock
     - outside budget, in and out
   * - export ingress
     - west
     - ``exp_valid``, ``exp_ready``, ``exp_lane_mask[3:0]``,
       ``exp_data[511:0]``, ``exp_addr[151:0]``, ``exp_format[2:0]``,
       ``exp_fence``, ``exp_epoch[3:0]``
     - ``clk``
     - 380 ps
   * - L2 fabric write
     - east
     - ``fab_valid``, ``fab_ready``, ``fab_addr[34:0]``, ``fab_data[255:0]``,
       ``fab_be[31:0]``, ``fab_last``
     - ``clk``
     - 613 ps
   * - APB
     - south
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - ``pclk``
     - 4.5 ns
   * - clocks and resets
     - south
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     -
     -
   * - test
     - south
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk`` or ``pclk``
     - half the clock period

The south pins enter through the channel between the two southern slices, near
the middle of the south edge. The block's constraints assume a
``BUFx2_ASAP7_75t_R`` driving each input and a load of 10 fF on each output,
and a minimum delay of 0 ps outside on all ports. The budgets count from the
mean clock arrival at the block's port registers.

``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are driven from flops that
take the response at the end of the setup cycle, so no APB input reaches an
APB output within a cycle. The chip's APB bridge must keep to its own 4.5 ns
on both sides.

Every fabric output (325 bits) and ``exp_ready`` is driven straight from a
flop. The fabric therefore sees its inputs settle within 302 ps of the clock
edge at the block (943 - 613 - 28 ps). ``fab_ready`` is used in the same cycle.
It decides whether the fabric output registers load, and it sets
``fab_valid`` and the valid bit of the skid register behind them. It reaches
no macro pin, and reaches the enable of the output registers' clock gate
through one gate. The chip must not add a flop on it and
must deliver it within 613 ps of the clock edge. Because the fabric router
lies across the shader array, this is the block's tightest interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - core, all units except the APB registers
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - APB, asynchronous to ``clk``

The block is timed with 28 ps of setup uncertainty and 8 ps of hold
uncertainty on both clocks, and the jitter of the chip's clocks must fit in
these. All logic uses the rising edge, and both clocks are taken with a 50%
duty cycle. The two clocks may have any phase relation, because the only
paths between them are the block's own synchronized crossings. The insertion
delay of the block's clock tree is given in its Liberty model.

``pclk`` may be stopped while the APB is idle and ``PENDING`` reads 0. Export
traffic goes on, and ``STATUS`` is current again 40 ``pclk`` cycles after
``pclk`` restarts.

Resets
------

Both resets are active low and asynchronous at the pins. Inside, each is
synchronized in its own domain, assertion and release alike, so no output of
the block changes between clock edges when a reset asserts.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - logic is reset from
     - logic runs from
   * - ``rst_n``
     - 8 cycles of ``clk``, with ``clk`` running
     - 3rd ``clk`` edge after the pin falls
     - 3rd ``clk`` edge after the pin rises
   * - ``presetn``
     - 4 cycles of ``pclk``, with ``pclk`` running
     - 3rd ``pclk`` edge after the pin falls
     - 3rd ``pclk`` edge after the pin rises

Each reset can be asserted alone or both together, at any time. The chip must
provide:

* Both clocks run while a reset is asserted, for at least its minimum length,
  and both resets stay asserted at power-up until both clocks run.
* The reset signals are free of glitches, because any low pulse on a pin is
  taken as a reset and a pulse shorter than the minimum leaves the state
  undefined.
* ``rst_n`` is held high during scan shift, because while ``test_mode`` is 1
  the pin reaches the core flops directly.

No port accepts a transfer while the logic behind it is in reset.
``exp_ready`` and ``fab_valid`` are 0 from the edge at which the core logic is
reset until it runs again, and ``apb_pready`` is 0 while the APB logic is in
reset. ``exp_ready`` rises at most 4 cycles after the core logic runs again.
A beat taken before the core logic is reset is lost with the rest.

A core reset alone loses all records and lines in the block. A line whose
first fabric beat was taken ends without its second beat, so the fabric must
accept a beat 0 that is never followed by beat 1 and must not hang on it. The
producer must also restart its epoch labels at 0, because the block's current
epoch returns to 0.

Configuration sequence
----------------------

The registers are those of the interface manual. Each write sends the whole
register set to the core. Software normally writes all the registers that it
needs and then waits for ``PENDING`` to clear.

After power-up, or after both resets:

1. Release both resets with both clocks running.
2. Poll ``STATUS`` until ``LOADED`` is 1, which shows that the core holds the
   reset values of the register set.
3. Write ``FORMAT0`` to ``FORMAT7``, ``HASH0``, ``HASH1`` and ``WATERMARK`` as
   required.
4. Poll ``STATUS`` until ``PENDING`` is 0.
5. Start export traffic with epoch label 0.

Because no beat has been taken yet, the hashes written in step 3 apply at once.

After a core reset alone, the APB side sends the register set to the core
again without a write. Beats taken before the core holds it use the reset
values of the registers, so export traffic must not restart before then. The
status copies lag the core by up to 40 ``pclk`` cycles, so software waits 40
``pclk`` cycles after ``rst_n`` rises, then polls ``STATUS`` until ``LOADED``
is 1. ``EPOCH_ERR`` is cleared
by the core reset.

After an APB reset alone, the APB registers read their reset values while the
core keeps the configuration that it last took, and traffic goes on. The next
write sends all registers, reset values included. Software must therefore write
all registers again after an APB reset, in one sequence, and wait for
``PENDING`` to clear.

A format change takes effect at a beat boundary, a hash change at the start of
the next epoch, and a watermark change at once. None of them changes the
memory image at the fabric, and they may be written during traffic.

Scan
----

The block is fully scanned with eight chains, from ``scan_in[i]`` to
``scan_out[i]``. Chain i runs through the top's own segment i and then through
chain i of each of the four slices. The ``pclk`` flops head chain 0, with a
lockup latch where the chain changes clock. For shift, ``test_mode`` is 1,
``scan_en`` is 1, and both clocks run at 10 ns from the tester, in phase.
Capture uses ``scan_en`` at 0 with ``test_mode`` still 1. Each clock gate is
transparent while ``scan_en`` is 1. ``scan_in[0]`` is timed against ``pclk``
and the other scan ports against ``clk``, each with half the period outside.
A chain takes 4,937 shift cycles (chain 0: 4,938), 1,369 to 1,373 of the top's
flops, four or five lockup latches and the four slice segments, as the top's
chain table from the chain stage gives them (top run 14).

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff``. It
has not yet been run from a clean checkout: the views that exist were written
by the commands of the flow's stages from the layouts named below (the run
records Slice routing and final layout, Top clock tree and routing). The
top's layout is top run 20, four ECO rounds on top run 14, which sign-off
leaves open (see Open items).

.. list-table::
   :header-rows: 1

   * - view
     - content
     - state
   * - GDS
     - the routed block with the four slices merged in, and the slice
     - written: slice run 5; top run 20
   * - LEF
     - abstract of each level, pins on their edges
     - written: slice run 5; top run 20
   * - Liberty
     - timing model of each level, one file for each corner (SS 0.63 V 100 C,
       FF 0.77 V 0 C and TT 0.70 V 25 C) and mode, as in the table below
     - written for ``func`` alone on slice run 5 and top run 20; the views
       by mode below are not yet written on a layout
   * - netlist
     - final Verilog of the block and of the slice, with scan
     - written with each final layout
   * - SPEF
     - parasitics of the block and of the slice; ASAP7 has one set of RC
       rules, so one extraction serves every corner
     - written with each final layout
   * - SDC
     - constraints of each level for ``func`` and for ``shift``
     - read by sign-off on both levels (the sdc check passes)
   * - IR maps
     - static drop of ``VDD`` and ``VSS`` at 1.25 times the virus power, for
       the block and the slice (``runs/vwc_ir_*.png``,
       ``runs/vwc_slice_ir_*.png``)
     - written by ``make flat-ir-maps`` on top run 20 and slice run 5
   * - virus stimulus
     - the testbench run ``+test=virus``, which gives the power workload
     - passes in both levels' sign-off runs

The Liberty models are written from an SDC without the ports' driving cells,
one corner and mode to a session, because a model written with several corners
loaded carries the slow clock-to-output into each corner.

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - written with
   * - ``vwc_ss.lib``, ``vwc_tt.lib``, ``vwc_ff.lib``
     - ``func``
     - ``vwc_func.sdc``: ``test_mode`` and ``scan_en`` held at 0
   * - ``vwc_shift_ss.lib``, ``vwc_shift_tt.lib``, ``vwc_shift_ff.lib``
     - ``shift``
     - ``vwc_shift.sdc``: ``test_mode`` held at 1, ``scan_en`` free, so the
       model has the arcs of ``scan_en``, ``scan_in`` and the resets' test
       paths
   * - ``vwc_slice_ss.lib``, ``vwc_slice_tt.lib``, ``vwc_slice_ff.lib``
     - both
     - ``vwc_slice_func.sdc`` with ``test_mode`` and ``scan_en`` free

The slice has one view a corner for both modes because the top's sign-off
takes one Liberty file a corner for each macro. The slice's ``test_mode``
drives no logic, and the top's case analysis of each mode reaches the slice's
``scan_en`` pin, so ``func`` times the slice with ``scan_en`` at 0 and
``shift`` times the ``scan_en`` arcs into every slice.

Open items
----------

The design is not signed off. As this version stands (the run records Sign-off
runs and Top clock tree and routing give each figure's run):

* The slice has a recorded SIGNOFF PASS (slice sign-off run 7): setup
  +5.25 ps and hold +9.7 ps at sign-off, IR drop 0.312%, DRC (on 52 of 260
  windows) and LVS pass.
* The top's layout, top run 20, has had four ECO rounds. Its whole
  sign-off run (top sign-off run 7) is open, not failed, on slack alone:
  setup -11.8 ps at SS in ``func`` (43 endpoints: ``fab_ready`` into the
  fabric output registers, and the slices' ``evict_epoch[0]`` into
  ``u_egress.pair_word``). Hold passes at every corner in both modes
  (+9.7 ps at FF). Port skew (40.8 ps against 47.15), clock-pin slew
  (49.35 ps against 60), slew, routing, DRC, LVS, IR drop (1.951% against
  2.0%), equivalence, the rtl comparison and the other checks pass. Trials
  on that layout (top runs 21 to 26) took the ``pair_word`` and pack misses
  away, but the paths from ``fab_ready`` into the fabric output registers
  stay about 14 ps short.
* Flat timing across the hierarchy on top run 20 misses setup by 19.0 ps at
  SS in ``func`` (163 endpoints, all at the top) and meets hold (+12.9 ps at
  SS, +7.8 ps at FF); the boundary paths between the slices and the top
  meet hold by 28.0 ps at SS and 7.8 ps at FF and miss setup by 17.9 ps at
  SS.
* Flat static drop: 2.263% at ``u_slice1`` against 2.4% (2.828% at 1.25
  times, against 3%) on top run 20, with the macros' power taken from the
  plan.
* 40 of 57 internal wide buses do not flip between consecutive words in the
  virus; the per-bus rules are to be settled first (``signoff/pending``).
* ``make signoff`` and ``make handoff`` have not been run from an empty build.
  A clean clone built the slice through its chain stage byte for byte as the
  signed-off build, but its clock tree and routes differ: the signed-off
  slice's came from the scripts of commit ``6a69264``, which have changed
  since. ``make signoff-slice`` from an empty build (commit ``7518a08``)
  ended SIGNOFF FAIL: setup -16.0 ps at SS in ``func`` (10 endpoints) and the
  rtl check's intermittent failure (run record Slice routing and final
  layout, release run). The top has not been built from an empty build.
