# hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and SDC

HANDOFF := $(BUILD)/handoff
TOP_SHIFT_SDC := constraints/vwc_shift.sdc
TOP_VIEWS := $(PNR_TOP)/vwc.lef $(foreach corner,ss tt ff,$(PNR_TOP)/vwc_$(corner).lib $(PNR_TOP)/vwc_shift_$(corner).lib)

.PHONY: handoff views-top

views-top: $(TOP_VIEWS)

# top views from its final layout, one session a corner and mode
$(PNR_TOP)/views.hash: $(PNR_TOP)/6_final.odb pnr-inputs
	$(call pnr_stamp,$< $(PNR_TOP)/6_final.spef $(TOP_SDC) $(TOP_SHIFT_SDC) $(LEVEL_VIEWS_vwc) flow/views.tcl $(PNR_SETUP),$(PNR_VT))

$(PNR_TOP)/vwc.lef $(PNR_TOP)/vwc_ss.lib &: $(PNR_TOP)/views.hash
	$(call pnr_run,flow/views.tcl,views_ss,INPUT=$(PNR_TOP)/6_final.odb SPEF=$(PNR_TOP)/6_final.spef $(TOP_BLOCK) \
	  LEVEL=vwc SDC=$(TOP_SDC) CORNER=SS LIB=$(PNR_TOP)/vwc_ss.lib LEF=$(PNR_TOP)/vwc.lef)

$(PNR_TOP)/vwc_tt.lib: $(PNR_TOP)/views.hash
	$(call pnr_run,flow/views.tcl,views_tt,INPUT=$(PNR_TOP)/6_final.odb SPEF=$(PNR_TOP)/6_final.spef $(TOP_BLOCK) \
	  LEVEL=vwc SDC=$(TOP_SDC) CORNER=TT LIB=$@)

$(PNR_TOP)/vwc_ff.lib: $(PNR_TOP)/views.hash
	$(call pnr_run,flow/views.tcl,views_ff,INPUT=$(PNR_TOP)/6_final.odb SPEF=$(PNR_TOP)/6_final.spef $(TOP_BLOCK) \
	  LEVEL=vwc SDC=$(TOP_SDC) CORNER=FF LIB=$@)

$(PNR_TOP)/vwc_shift_%.lib: $(PNR_TOP)/views.hash
	$(call pnr_run,flow/views.tcl,views_shift_$*,INPUT=$(PNR_TOP)/6_final.odb SPEF=$(PNR_TOP)/6_final.spef $(TOP_BLOCK) \
	  LEVEL=vwc SDC=$(TOP_SHIFT_SDC) CORNER=$(shell echo $* | tr a-z A-Z) LIB=$@)

# one folder a level
handoff: $(PNR_SLICE)/6_final.gds $(SLICE_VIEWS) $(PNR_TOP)/6_final.gds $(TOP_VIEWS)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/vwc_slice $(HANDOFF)/vwc
	cp $(PNR_SLICE)/6_final.gds $(HANDOFF)/vwc_slice/vwc_slice.gds
	cp $(PNR_SLICE)/6_final.v $(HANDOFF)/vwc_slice/vwc_slice.v
	cp $(PNR_SLICE)/6_final.spef $(HANDOFF)/vwc_slice/vwc_slice.spef
	cp $(SLICE_VIEWS) $(HANDOFF)/vwc_slice/
	cp constraints/vwc_slice_func.sdc constraints/vwc_slice_shift.sdc $(HANDOFF)/vwc_slice/
	cp $(PNR_TOP)/6_final.gds $(HANDOFF)/vwc/vwc.gds
	cp $(PNR_TOP)/6_final.v $(HANDOFF)/vwc/vwc.v
	cp $(PNR_TOP)/6_final.spef $(HANDOFF)/vwc/vwc.spef
	cp $(TOP_VIEWS) $(HANDOFF)/vwc/
	cp constraints/vwc_func.sdc constraints/vwc_shift.sdc $(HANDOFF)/vwc/
	@ls -l $(HANDOFF)/vwc_slice $(HANDOFF)/vwc
