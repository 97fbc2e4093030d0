# floorplan, scan, power grid and placement of the slice, then of the top

PNR_SLICE := $(BUILD)/vwc_slice
PNR_TOP := $(BUILD)/vwc
PNR_TIMEOUT := 3h
PYTHON_EXE ?= python3
PNR_VT = $(patsubst %VT,%,$(SYNTH_VT))
PNR_SETUP := flow/pnr_setup.tcl flow/pnr_scan.tcl
ECO_SCRIPTS := flow/eco_clock.tcl flow/eco.tcl flow/names.tcl flow/constraints.tcl flow/pnr_corners.tcl

# placement, per level
SLICE_SDC := constraints/vwc_slice_func.sdc
SLICE_TOP_LAYER := M6
SLICE_DENSITY := 0.60
TOP_SDC := constraints/vwc_func.sdc
TOP_TOP_LAYER := M7
TOP_DENSITY := 0.60

# the slice as a block of the top, one timing view per corner
SLICE_LEF := $(PNR_SLICE)/vwc_slice.lef
SLICE_VIEWS := $(SLICE_LEF) $(foreach corner,ss tt ff,$(PNR_SLICE)/vwc_slice_$(corner).lib)
TOP_BLOCK = BLOCK_LEF=$(PNR_SLICE)/vwc_slice.lef BLOCK_LIB=$(PNR_SLICE)/vwc_slice_CORNER.lib

# virus power for the early drop runs: 0.2 W in all, the plan's macro figures, and the
# rest shared by cell count (24,000 a slice, 17,000 at the top)
SLICE_LOGIC_MW := 24.3
SLICE_BLOCK_MW := 41.8
TOP_LOGIC_MW := 17.2

PNR_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow THREADS=$(THREADS) VT_TAGS='$(PNR_VT)'

# script, log name, environment
define pnr_run
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "openroad $(1)"
	@$(PNR_ENV) $(3) timeout $(PNR_TIMEOUT) openroad -no_init -exit $(1) \
	  > $(@D)/logs/$(2).log 2>&1 || { tail -25 $(@D)/logs/$(2).log; exit 1; }
endef

# a stage runs again when the hash of its inputs, scripts or settings changes
define pnr_stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; openroad -version; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: pnr-inputs gpl-slice place-slice abstract-slice place-top ir-early-slice ir-early-top \
  check-placed check-placed-gpl check-placed-bad images-placed

pnr-inputs:

gpl-slice: $(PNR_SLICE)/3_1_gpl.odb

place-slice: $(PNR_SLICE)/3_2_dpl.odb

abstract-slice: $(SLICE_VIEWS)

place-top: $(PNR_TOP)/3_2_dpl.odb

# slice
$(PNR_SLICE)/2_1_floorplan.hash: $(PNR_SLICE)/1_synth.v pnr-inputs
	$(call pnr_stamp,$< flow/floorplan_slice.tcl $(PNR_SETUP),$(PNR_VT))

$(PNR_SLICE)/2_1_floorplan.odb: $(PNR_SLICE)/2_1_floorplan.hash
	$(call pnr_run,flow/floorplan_slice.tcl,2_1_floorplan,NETLIST=$(PNR_SLICE)/1_synth.v OUTPUT=$@)

$(PNR_SLICE)/2_2_scan.hash: $(PNR_SLICE)/2_1_floorplan.odb pnr-inputs
	$(call pnr_stamp,$< flow/scan_swap.tcl $(PNR_SETUP),$(PNR_VT))

$(PNR_SLICE)/2_2_scan.odb: $(PNR_SLICE)/2_2_scan.hash
	$(call pnr_run,flow/scan_swap.tcl,2_2_scan,INPUT=$(PNR_SLICE)/2_1_floorplan.odb OUTPUT=$@)

$(PNR_SLICE)/2_3_pdn.hash: $(PNR_SLICE)/2_2_scan.odb pnr-inputs
	$(call pnr_stamp,$< flow/pdn_slice.tcl $(PNR_SETUP),$(PNR_VT))

$(PNR_SLICE)/2_3_pdn.odb: $(PNR_SLICE)/2_3_pdn.hash
	$(call pnr_run,flow/pdn_slice.tcl,2_3_pdn,INPUT=$(PNR_SLICE)/2_2_scan.odb OUTPUT=$@)

$(PNR_SLICE)/3_1_gpl.hash: $(PNR_SLICE)/2_3_pdn.odb pnr-inputs
	$(call pnr_stamp,$< $(SLICE_SDC) flow/place_global.tcl $(PNR_SETUP),$(PNR_VT) $(SLICE_TOP_LAYER) $(SLICE_DENSITY))

$(PNR_SLICE)/3_1_gpl.odb: $(PNR_SLICE)/3_1_gpl.hash
	$(call pnr_run,flow/place_global.tcl,3_1_gpl,INPUT=$(PNR_SLICE)/2_3_pdn.odb OUTPUT=$@ \
	  SDC=$(SLICE_SDC) TOP_LAYER=$(SLICE_TOP_LAYER) PLACE_DENSITY=$(SLICE_DENSITY))

$(PNR_SLICE)/3_2_dpl.hash: $(PNR_SLICE)/3_1_gpl.odb pnr-inputs
	$(call pnr_stamp,$< $(SLICE_SDC) flow/place_detail.tcl $(PNR_SETUP),$(PNR_VT) $(SLICE_TOP_LAYER))

$(PNR_SLICE)/3_2_dpl.odb: $(PNR_SLICE)/3_2_dpl.hash
	$(call pnr_run,flow/place_detail.tcl,3_2_dpl,INPUT=$(PNR_SLICE)/3_1_gpl.odb OUTPUT=$@ \
	  SDC=$(SLICE_SDC) TOP_LAYER=$(SLICE_TOP_LAYER) PATHS=$(PNR_SLICE)/reports/3_2_dpl_paths.txt)

# slice views from the final layout, one session a corner, with the test pins free
SLICE_VIEW_MODE := TEST_PINS_FREE=1

$(PNR_SLICE)/views.hash: $(PNR_SLICE)/6_final.odb pnr-inputs
	$(call pnr_stamp,$< $(PNR_SLICE)/6_final.spef $(SLICE_SDC) flow/views.tcl $(PNR_SETUP),$(PNR_VT) $(SLICE_VIEW_MODE))

$(PNR_SLICE)/vwc_slice.lef $(PNR_SLICE)/vwc_slice_ss.lib &: $(PNR_SLICE)/views.hash
	$(call pnr_run,flow/views.tcl,views_ss,INPUT=$(PNR_SLICE)/6_final.odb SPEF=$(PNR_SLICE)/6_final.spef \
	  LEVEL=vwc_slice SDC=$(SLICE_SDC) $(SLICE_VIEW_MODE) CORNER=SS LIB=$(PNR_SLICE)/vwc_slice_ss.lib LEF=$(PNR_SLICE)/vwc_slice.lef)

$(PNR_SLICE)/vwc_slice_tt.lib: $(PNR_SLICE)/views.hash
	$(call pnr_run,flow/views.tcl,views_tt,INPUT=$(PNR_SLICE)/6_final.odb SPEF=$(PNR_SLICE)/6_final.spef \
	  LEVEL=vwc_slice SDC=$(SLICE_SDC) $(SLICE_VIEW_MODE) CORNER=TT LIB=$@)

$(PNR_SLICE)/vwc_slice_ff.lib: $(PNR_SLICE)/views.hash
	$(call pnr_run,flow/views.tcl,views_ff,INPUT=$(PNR_SLICE)/6_final.odb SPEF=$(PNR_SLICE)/6_final.spef \
	  LEVEL=vwc_slice SDC=$(SLICE_SDC) $(SLICE_VIEW_MODE) CORNER=FF LIB=$@)

# top
$(PNR_TOP)/2_1_floorplan.hash: $(PNR_TOP)/1_synth.v $(SLICE_LEF) pnr-inputs
	$(call pnr_stamp,$< $(SLICE_LEF) flow/floorplan_top.tcl $(PNR_SETUP),$(PNR_VT))

$(PNR_TOP)/2_1_floorplan.odb: $(PNR_TOP)/2_1_floorplan.hash
	$(call pnr_run,flow/floorplan_top.tcl,2_1_floorplan,NETLIST=$(PNR_TOP)/1_synth.v OUTPUT=$@ $(TOP_BLOCK))

$(PNR_TOP)/2_2_scan.hash: $(PNR_TOP)/2_1_floorplan.odb pnr-inputs
	$(call pnr_stamp,$< flow/scan_swap.tcl $(PNR_SETUP),$(PNR_VT))

$(PNR_TOP)/2_2_scan.odb: $(PNR_TOP)/2_2_scan.hash
	$(call pnr_run,flow/scan_swap.tcl,2_2_scan,INPUT=$(PNR_TOP)/2_1_floorplan.odb OUTPUT=$@)

$(PNR_TOP)/2_3_pdn.hash: $(PNR_TOP)/2_2_scan.odb pnr-inputs
	$(call pnr_stamp,$< flow/pdn_top.tcl $(PNR_SETUP),$(PNR_VT))

$(PNR_TOP)/2_3_pdn.odb: $(PNR_TOP)/2_3_pdn.hash
	$(call pnr_run,flow/pdn_top.tcl,2_3_pdn,INPUT=$(PNR_TOP)/2_2_scan.odb OUTPUT=$@ \
	  BUMPS=$(PNR_TOP)/reports/bumps.csv)

TOP_PORT_CLOCK_GATE := PORT_CLOCK_GATE=fab_ready:u_egress.u_out_gate.u_icg

$(PNR_TOP)/3_1_gpl.hash: $(PNR_TOP)/2_3_pdn.odb $(SLICE_VIEWS) pnr-inputs
	$(call pnr_stamp,$< $(SLICE_LEF) $(PNR_SLICE)/vwc_slice_ss.lib $(TOP_SDC) flow/place_global.tcl $(PNR_SETUP),$(PNR_VT) $(TOP_TOP_LAYER) $(TOP_DENSITY) $(TOP_PORT_CLOCK_GATE))

$(PNR_TOP)/3_1_gpl.odb: $(PNR_TOP)/3_1_gpl.hash
	$(call pnr_run,flow/place_global.tcl,3_1_gpl,INPUT=$(PNR_TOP)/2_3_pdn.odb OUTPUT=$@ $(TOP_BLOCK) \
	  SDC=$(TOP_SDC) TOP_LAYER=$(TOP_TOP_LAYER) PLACE_DENSITY=$(TOP_DENSITY) $(TOP_PORT_CLOCK_GATE))

$(PNR_TOP)/3_2_dpl.hash: $(PNR_TOP)/3_1_gpl.odb pnr-inputs
	$(call pnr_stamp,$< $(SLICE_LEF) $(PNR_SLICE)/vwc_slice_ss.lib $(TOP_SDC) flow/place_detail.tcl $(PNR_SETUP),$(PNR_VT) $(TOP_TOP_LAYER))

$(PNR_TOP)/3_2_dpl.odb: $(PNR_TOP)/3_2_dpl.hash
	$(call pnr_run,flow/place_detail.tcl,3_2_dpl,INPUT=$(PNR_TOP)/3_1_gpl.odb OUTPUT=$@ $(TOP_BLOCK) \
	  SDC=$(TOP_SDC) TOP_LAYER=$(TOP_TOP_LAYER) PATHS=$(PNR_TOP)/reports/3_2_dpl_paths.txt)

# early drop at the virus power, before placement
ir-early-slice: $(PNR_SLICE)/reports/ir_early

ir-early-top: $(PNR_TOP)/reports/ir_early

$(PNR_SLICE)/reports/ir_early: $(PNR_SLICE)/2_3_pdn.odb flow/pnr_ir.tcl
	$(call pnr_run,flow/pnr_ir.tcl,ir_early,INPUT=$< REPORTS=$(PNR_SLICE)/reports LOGIC_MW=$(SLICE_LOGIC_MW))
	@grep -A9 "IR report" $(PNR_SLICE)/reports/logs/ir_early.log | tee $@

$(PNR_TOP)/reports/ir_early: $(PNR_TOP)/2_3_pdn.odb flow/pnr_ir.tcl
	$(call pnr_run,flow/pnr_ir.tcl,ir_early,INPUT=$< REPORTS=$(PNR_TOP)/reports $(TOP_BLOCK) \
	  LOGIC_MW=$(TOP_LOGIC_MW) BLOCK_MW=$(SLICE_BLOCK_MW) BUMPS=$(PNR_TOP)/reports/bumps.csv)
	@grep -A9 "IR report" $(PNR_TOP)/reports/logs/ir_early.log | tee $@

# placed design against the floorplan and scan targets
check_placed = LEVEL=$(1) PLACED=$(2) FLOORPLAN=$(PNR_SLICE)/2_2_scan.odb TOP_LAYER=$(3) THREADS=$(THREADS) \
  timeout 20m openroad -no_init -exit scripts/check_placed.tcl

check-placed: $(PNR_SLICE)/3_2_dpl.odb $(PNR_TOP)/3_2_dpl.odb
	$(call check_placed,vwc_slice,$(PNR_SLICE)/3_2_dpl.odb,$(SLICE_TOP_LAYER))
	$(call check_placed,vwc,$(PNR_TOP)/3_2_dpl.odb,$(TOP_TOP_LAYER))

check-placed-gpl: $(PNR_SLICE)/3_1_gpl.odb
	$(call check_placed,vwc_slice,$<,$(SLICE_TOP_LAYER))

# the check must fail on a slice with a turned macro, a moved port, a plain flop and signals on M7
check-placed-bad: $(PNR_SLICE)/3_1_gpl.odb
	@mkdir -p $(BUILD)/pnr/cases
	INPUT=$< OUTPUT=$(BUILD)/pnr/cases/bad_slice.odb THREADS=$(THREADS) timeout 10m openroad -no_init -exit tests/cases/check_placed_bad.tcl \
	  > $(BUILD)/pnr/cases/bad_slice.log 2>&1
	@if $(call check_placed,vwc_slice,$(BUILD)/pnr/cases/bad_slice.odb,M7) > $(BUILD)/pnr/cases/check.log 2>&1; then \
	  echo "check_placed passed a bad slice"; exit 1; fi
	@for item in scan layers keepouts macros pins; do \
	  grep -q "^FAIL $$item:" $(BUILD)/pnr/cases/check.log || { echo "check_placed missed the bad $$item"; exit 1; }; done
	@grep "^FAIL" $(BUILD)/pnr/cases/check.log

# placement pictures for the run records
images-placed: runs/vwc_slice_placed.png runs/vwc_placed.png

runs/%_placed.png: $(BUILD)/%/3_2_dpl.odb flow/pnr_image.tcl flow/pnr_image.py
	@mkdir -p $(BUILD)/pnr/images
	INPUT=$< OUTPUT=$(BUILD)/pnr/images/$*.boxes THREADS=$(THREADS) \
	  timeout 10m openroad -no_init -exit flow/pnr_image.tcl > $(BUILD)/pnr/images/$*.log 2>&1
	$(PYTHON_EXE) flow/pnr_image.py $(BUILD)/pnr/images/$*.boxes $@ 1000

# scan chains, clock tree, routing and the final layout, for either level
# Each stage reads the one before it and runs again when the hash of its inputs changes.
LEVEL_SDC_vwc_slice := $(SLICE_SDC)
LEVEL_SDC_vwc := $(TOP_SDC)
LEVEL_LAYER_vwc_slice := $(SLICE_TOP_LAYER)
LEVEL_LAYER_vwc := $(TOP_TOP_LAYER)
# The slice sets no tuning. A global route that repaired its hold again on the routed
# estimate with a 12 ps margin (HOLD_ROUTED_MARGIN_PS=12) left +6.58 ps of hold there, where
# the release run's had left -30.78 ps, but the slice built on from it read setup
# -17.7 ps and hold +10.4 ps at sign-off's timing, against the release run's -16.0 and
# +9.96 ps, so the setting was taken out again (runs, slice routing and final layout). That
# miss came from the ECO's pin swaps, which flow/eco.tcl no longer makes (slice trial 5), so
# the setting itself has not been judged on a layout without them.
LEVEL_TUNING_vwc_slice :=
LEVEL_ENV_vwc_slice = $(LEVEL_TUNING_vwc_slice)
LEVEL_VIEWS_vwc := $(SLICE_LEF) $(PNR_SLICE)/vwc_slice_ss.lib $(PNR_SLICE)/vwc_slice_ff.lib \
  $(PNR_SLICE)/reports/chains.tsv $(PNR_SLICE)/reports/clock_latency.txt
# The top's hold is repaired again on the routed estimate, ahead of its ECO, and its
# memories are clocked a little ahead of the registers (flow/route_global.tcl, flow/cts.tcl).
# Its free-running registers west and east of x = 230 um get a register tree each, since
# one tree reached the west from the egress, up to 144 ps after the median (flow/cts.tcl).
# Global routing repairs its setup without buffering (flow/route_global.tcl). Its ECO keeps
# the default hold margin: with ECO_HOLD_MARGIN_PS=20, top run 14's ECO placed 6,847 hold
# buffers and its detailed route lost pin access among them (flow/eco.tcl).
# Settings of the ECO alone, which the clock tree and global route do not read, so that a
# change to them starts the top again from its ECO. The ECO delays the egress output clock
# gate by two buffers: the fabric output registers behind it were clocked 86 ps ahead of
# the mean latency that fab_ready is timed from, and missed setup by up to 54 ps at SS,
# while every path that they launch had over 100 ps to spare (top run 14, top sign-off
# run 4); fab_ready now ends at that gate's enable, which the delay also gives more time.
# Its first ECO round routes every net again from the global routes, since the route among
# the old wires stalled at 566 violations (top run 15).
# The ECO rounds of top runs 15 to 20 also cloned clock buffers, moved a register to another
# leaf and took out two hold buffers, all named from those runs' layouts (ECO_CLOCK_CLONE,
# ECO_CLOCK_MOVE and ECO_REMOVE_BUFFERS; runs, top routing). The top built from the egress
# of the fabric output gate has other cells under those names, so none is set here.
# The ECO pulls gates on failing paths beside their single load (ECO_PULL_GATES): top run
# 28's placement put the one gate between fab_ready and the output clock gate's enable
# 70 um west of that gate, and at global route the path missed by 76.0 ps, 97.7 ps of it
# in that gate driving 23.3 fF of wire.
LEVEL_TUNING_vwc := HOLD_ROUTED_MARGIN_PS=8 MACRO_CLOCK_LEAD_PS=30 CLOCK_SPLIT_X_UM=230 \
  GRT_SETUP_SIZING_ONLY=1 $(TOP_PORT_CLOCK_GATE)
LEVEL_ECO_vwc := ECO_CLOCK_DELAY=u_egress.u_out_gate.u_icg/CLK:2:BUFx12_ASAP7_75t_L ECO_ROUTE_ALL=1 \
  ECO_PULL_GATES=1
LEVEL_ENV_vwc = $(TOP_BLOCK) SLICE_CHAINS=$(PNR_SLICE)/reports/chains.tsv \
  BLOCK_LATENCY_PS=$$(cat $(PNR_SLICE)/reports/clock_latency.txt) $(LEVEL_TUNING_vwc) $(LEVEL_ECO_vwc)
level_env = LEVEL=$(1) SDC=$(LEVEL_SDC_$(1)) TOP_LAYER=$(LEVEL_LAYER_$(1)) REPORTS=$(BUILD)/$(1)/reports $(LEVEL_ENV_$(1))

.SECONDARY:

.PHONY: cts-slice route-slice eco-slice eco-top final-slice cts-top route-top final-top handoff images-final

cts-slice: $(PNR_SLICE)/4_cts.odb
route-slice: $(PNR_SLICE)/5_2_route.odb
final-slice: $(PNR_SLICE)/6_final.gds
cts-top: $(PNR_TOP)/4_cts.odb
eco-slice: $(PNR_SLICE)/5_3_eco.odb
eco-top: $(PNR_TOP)/5_3_eco.odb
route-top: $(PNR_TOP)/5_2_route.odb
final-top: $(PNR_TOP)/6_final.gds

$(BUILD)/%/3_3_chains.hash: $(BUILD)/%/3_2_dpl.odb pnr-inputs
	$(call pnr_stamp,$< $(LEVEL_VIEWS_$*) flow/scan_stitch.tcl $(PNR_SETUP),$(PNR_VT))

$(BUILD)/%/3_3_chains.odb: $(BUILD)/%/3_3_chains.hash
	$(call pnr_run,flow/scan_stitch.tcl,3_3_chains,INPUT=$(@D)/3_2_dpl.odb OUTPUT=$@ \
	  CHAINS=$(@D)/reports/chains.tsv $(call level_env,$*))

$(BUILD)/%/4_cts.hash: $(BUILD)/%/3_3_chains.odb pnr-inputs
	$(call pnr_stamp,$< $(LEVEL_VIEWS_$*) $(LEVEL_SDC_$*) flow/cts.tcl flow/constraints.tcl flow/pnr_corners.tcl $(PNR_SETUP),$(PNR_VT) $(LEVEL_LAYER_$*) $(LEVEL_TUNING_$*))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.hash
	$(call pnr_run,flow/cts.tcl,4_cts,INPUT=$(@D)/3_3_chains.odb OUTPUT=$@ \
	  PATHS=$(@D)/reports/4_cts_paths.txt $(call level_env,$*))

$(BUILD)/%/5_1_grt.hash: $(BUILD)/%/4_cts.odb pnr-inputs
	$(call pnr_stamp,$< $(LEVEL_VIEWS_$*) $(LEVEL_SDC_$*) flow/route_global.tcl flow/constraints.tcl flow/pnr_corners.tcl $(PNR_SETUP),$(PNR_VT) $(LEVEL_LAYER_$*) $(LEVEL_TUNING_$*))

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/5_1_grt.hash
	$(call pnr_run,flow/route_global.tcl,5_1_grt,INPUT=$(@D)/4_cts.odb OUTPUT=$@ \
	  PATHS=$(@D)/reports/5_1_grt_paths.txt $(call level_env,$*))

$(BUILD)/%/5_2_route.hash: $(BUILD)/%/5_1_grt.odb pnr-inputs
	$(call pnr_stamp,$< flow/route_detail.tcl $(PNR_SETUP),$(PNR_VT) $(LEVEL_LAYER_$*))

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_2_route.hash
	$(call pnr_run,flow/route_detail.tcl,5_2_route,INPUT=$(@D)/5_1_grt.odb OUTPUT=$@ $(call level_env,$*))

# ECO on the routed layout: clock-pin slew at TT, then slew, setup and hold at SS and FF on
# extracted parasitics, with only the changed nets routed again. A level that the ECO is not
# enabled for passes its routed database on unchanged. Each round extracts the layout that
# the round before left. Slice run 3 had one round, which met setup on its own extraction by
# 0.46 ps and left 12 slew pins (runs, slice run 3). The top has three rounds: the first
# routes every net again, and its hold drifted from +10 ps on its own extraction to
# -10.1 ps at FF (top run 15, top sign-off run 5); the second repairs on the routed
# extraction, 1,377 hold buffers whose route among the old wires converged (top run 17);
# the third placed the clock clones on that layout (top run 19). Here the clones are named
# from the first round on, and each round places those that are missing, so make places
# them in the first round, where top run 19 had them in the third: make has not been run
# through these rounds.
ECO_vwc_slice := yes
ECO_vwc := yes
ECO_ROUNDS_vwc_slice := 2
ECO_ROUNDS_vwc := 4

# A round whose database was written under the stage's present hash (its .done file holds
# that hash) is kept, so that a stop between rounds does not start the stage from round 1:
# every round reads only the routed database, the scripts and the settings in the hash.
# Once a round runs, the rounds after it run too.
$(BUILD)/%/5_3_eco.hash: $(BUILD)/%/5_2_route.odb pnr-inputs
	$(call pnr_stamp,$< $(LEVEL_VIEWS_$*) $(LEVEL_SDC_$*) $(ECO_SCRIPTS) $(PNR_SETUP),$(PNR_VT) $(LEVEL_LAYER_$*) $(strip $(LEVEL_TUNING_$*) $(LEVEL_ECO_$*)) eco=$(ECO_$*) rounds=$(ECO_ROUNDS_$*))

$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_3_eco.hash
	@mkdir -p $(@D)/logs $(@D)/reports
	@if [ "$(ECO_$*)" != yes ]; then \
	  echo "ECO not enabled for $*: the routed database goes on unchanged" | tee $(@D)/logs/5_3_eco.log; \
	  cp $(@D)/5_2_route.odb $@; exit 0; fi; \
	in=$(@D)/5_2_route.odb; ran=0; \
	for round in $$(seq 1 $(ECO_ROUNDS_$*)); do \
	  out=$(@D)/5_3_eco_r$$round.odb; \
	  if [ $$ran = 0 ] && [ -f $$out ] && cmp -s $(@D)/5_3_eco_r$$round.done $<; then \
	    echo "ECO round $$round kept: its database was made under this stage hash"; \
	    in=$$out; continue; fi; \
	  rm -f $(@D)/5_3_eco_r$$round.done; ran=1; \
	  echo "openroad flow/eco_clock.tcl, round $$round"; \
	  $(PNR_ENV) INPUT=$$in SPEF=$(@D)/5_3_eco_r$$round.spef ECO_CLOCK=$(@D)/reports/eco_clock_r$$round.txt \
	    $(call level_env,$*) timeout $(PNR_TIMEOUT) openroad -no_init -exit flow/eco_clock.tcl \
	    > $(@D)/logs/5_3_eco_clock_r$$round.log 2>&1 || { tail -25 $(@D)/logs/5_3_eco_clock_r$$round.log; exit 1; }; \
	  echo "openroad flow/eco.tcl, round $$round"; \
	  $(PNR_ENV) INPUT=$$in OUTPUT=$$out SPEF=$(@D)/5_3_eco_r$$round.spef ECO_CLOCK=$(@D)/reports/eco_clock_r$$round.txt \
	    ECO_ROUND=$$round $(call level_env,$*) timeout $(PNR_TIMEOUT) openroad -no_init -exit flow/eco.tcl \
	    > $(@D)/logs/5_3_eco_r$$round.log 2>&1 || { tail -25 $(@D)/logs/5_3_eco_r$$round.log; exit 1; }; \
	  cp $< $(@D)/5_3_eco_r$$round.done; \
	  in=$$out; \
	done; \
	cp $$in $@

# supply vias beside the memories' pins, taken off the slice's routed layout
$(PNR_SLICE)/5_4_vias.hash: $(PNR_SLICE)/5_3_eco.odb pnr-inputs
	$(call pnr_stamp,$< flow/memory_pin_vias.tcl $(PNR_SETUP),$(PNR_VT))

$(PNR_SLICE)/5_4_vias.odb: $(PNR_SLICE)/5_4_vias.hash
	$(call pnr_run,flow/memory_pin_vias.tcl,5_4_vias,INPUT=$(PNR_SLICE)/5_3_eco.odb OUTPUT=$@)

# The top's long nets on its near-critical paths can be routed again on M6 and M7 after the
# ECO rounds (flow/promote_nets.tcl), with PROMOTE_vwc set, for example to
# PROMOTE_SLACK_PS=15 PROMOTE_MIN_UM=40 PROMOTE_LAYERS=M6-M7. No level sets it. On top run
# 20's layout that took the pair_word and pack misses away but made the worst fabric
# output path 2.6 ps worse (top run 25), so it stays off until the fabric output
# registers' family is mended.
PROMOTE_vwc :=

$(PNR_TOP)/5_4_promote.hash: $(PNR_TOP)/5_3_eco.odb pnr-inputs
	$(call pnr_stamp,$< $(LEVEL_VIEWS_vwc) $(TOP_SDC) flow/promote_nets.tcl flow/names.tcl flow/constraints.tcl flow/pnr_corners.tcl $(PNR_SETUP),$(PNR_VT) $(TOP_TOP_LAYER) $(PROMOTE_vwc))

# the extraction in a session of its own, then the nets (flow/promote_nets.tcl)
$(PNR_TOP)/5_4_promote.odb: $(PNR_TOP)/5_4_promote.hash
	$(call pnr_run,flow/promote_nets.tcl,5_4_promote_extract,INPUT=$(PNR_TOP)/5_3_eco.odb \
	  SPEF=$(PNR_TOP)/5_4_promote_in.spef PROMOTE_EXTRACT=1 $(call level_env,vwc) $(PROMOTE_vwc))
	$(call pnr_run,flow/promote_nets.tcl,5_4_promote,INPUT=$(PNR_TOP)/5_3_eco.odb OUTPUT=$@ \
	  SPEF=$(PNR_TOP)/5_4_promote_in.spef $(call level_env,vwc) $(PROMOTE_vwc))

# the routed database that each level's finish reads
FINISH_FROM_vwc_slice := 5_4_vias
FINISH_FROM_vwc := $(if $(PROMOTE_vwc),5_4_promote,5_3_eco)

.SECONDEXPANSION:
$(BUILD)/%/6_final.hash: $(BUILD)/%/$$(FINISH_FROM_$$*).odb pnr-inputs
	$(call pnr_stamp,$< flow/finish.tcl flow/names.tcl $(PNR_SETUP),$(PNR_VT))

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef &: $(BUILD)/%/6_final.hash
	$(call pnr_run,flow/finish.tcl,6_final,INPUT=$(@D)/$(FINISH_FROM_$*).odb OUTPUT=$(@D)/6_final.odb $(call level_env,$*))

# GDS from the DEF and the kit's cell layouts
# The fakeram macros have no layout in the kit, so they stay empty cells, and the slice's
# own GDS goes into the top.
GDS_CELLS = $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,fakeram_256x128 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(memory).lef)
LEVEL_GDS_vwc := $(PNR_SLICE)/6_final.gds
LEVEL_LEFS_vwc := $(abspath $(SLICE_LEF))

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def $$(LEVEL_GDS_$$*)
	@echo "klayout $*"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --reference-dir $(abspath $(@D)) --lef-files $(GDS_LEFS) $(LEVEL_LEFS_$*) \
	  > $(@D)/logs/6_gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*' timeout 30m klayout -zz -rd design_name=$* -rd in_def=$(@D)/6_final.def \
	  -rd in_files="$(GDS_CELLS) $(LEVEL_GDS_$*)" -rd seal_file="" -rd out_file=$(@D)/6_final.tmp.gds \
	  -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  >> $(@D)/logs/6_gds.log 2>&1 || { tail -20 $(@D)/logs/6_gds.log; exit 1; }
	@mv $(@D)/6_final.tmp.gds $@

# final layout pictures for the run records and the README
images-final: runs/vwc_slice_final.png runs/vwc_final.png

runs/%_final.png: $(BUILD)/%/6_final.odb flow/pnr_image.tcl flow/pnr_image.py
	@mkdir -p $(BUILD)/pnr/images
	INPUT=$< OUTPUT=$(BUILD)/pnr/images/$*_final.boxes THREADS=$(THREADS) \
	  timeout 10m openroad -no_init -exit flow/pnr_image.tcl > $(BUILD)/pnr/images/$*_final.log 2>&1
	$(PYTHON_EXE) flow/pnr_image.py $(BUILD)/pnr/images/$*_final.boxes $@ 1000
