# synthesis of the slice and the top, both at the slow corner

# flavours of the flow, of which the first gives the flops, ties and buffers.
# RVT and SLVT must stay in the list, because the clock gate wrappers instantiate an RVT and an
# SLVT cell.
SYNTH_VT ?= LVT RVT SLVT
SYNTH_LEAD := $(patsubst %VT,%,$(firstword $(SYNTH_VT)))

# flavours that logic mapping may use
# ABC spends SLVT on every near-critical path, a third of the slice, so it is left to placement
# repair, which swaps only the cells on failing paths and keeps the share under the specification's 35%.
SYNTH_MAP_VT ?= $(filter-out SLVT,$(SYNTH_VT))

LIB_NLDM := $(PLATFORM_DIR)/lib/NLDM
synth_libs = $(foreach vt,$(1),\
  $(LIB_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LIBS := $(call synth_libs,$(SYNTH_VT))
SYNTH_MAP_LIBS := $(call synth_libs,$(SYNTH_MAP_VT))
SYNTH_DFF_LIB := $(LIB_NLDM)/asap7sc7p5t_SEQ_$(firstword $(SYNTH_VT))_SS_nldm_220123.lib

# the clock gate wrappers instantiate ICGx1_ASAP7_75t_R and, for the fabric output registers,
# ICGx1_ASAP7_75t_SL; synthesis maps no other clock gate.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the swap to SDFH.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL

SLICE_MACROS := fakeram7_64x256 fakeram_256x128

# the slice's granule macro is read too, because the slice is elaborated for its black box
TOP_MACROS := fakeram7_64x256 fakeram7_128x64 fakeram_256x128
SLICE_RTL := $(shell jq -r '.files[]' designs/vwc_slice.json)
SLICE_PARAMETERS := $(if $(MERGE_ENTRIES),MERGE_ENTRIES=$(MERGE_ENTRIES))
TOP_RTL := $(filter-out rtl/vwc_slice.sv,$(shell jq -r '.files[]' design.json))

# level, files, hardened blocks, macros, parameters
define synth_run
	@mkdir -p $(@D)/logs $(@D)/reports
	SYNTH_LEVEL=$(1) \
	SYNTH_FILES='$(2)' \
	SYNTH_BLACKBOXES='$(3)' \
	SYNTH_FILES_vwc_slice='$(SLICE_RTL)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_MAP_LIBS='$(SYNTH_MAP_LIBS)' \
	SYNTH_MACRO_LIBS='$(foreach macro,$(4),$(LIB_NLDM)/$(macro).lib)' \
	SYNTH_DFF_LIB='$(SYNTH_DFF_LIB)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	SYNTH_DRIVER_CELL=BUFx2_ASAP7_75t_$(SYNTH_LEAD) \
	SYNTH_LOAD_FF=10 \
	SYNTH_TIEHI='TIEHIx1_ASAP7_75t_$(SYNTH_LEAD) H' \
	SYNTH_TIELO='TIELOx1_ASAP7_75t_$(SYNTH_LEAD) L' \
	SYNTH_BUFFER='BUFx2_ASAP7_75t_$(SYNTH_LEAD) A Y' \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_REPORTS=$(@D)/reports \
	SYNTH_NETLIST=$(@D)/1_synth.tmp.v \
	SYNTH_PARAMETERS='$(5)' \
	yosys -q -l $(@D)/logs/1_synth.log -c flow/synth.tcl
	mv $(@D)/1_synth.tmp.v $@
endef

# a level is synthesized again when the hash of its inputs and settings changes
synth_key = $(shell { cat $(1) flow/synth.tcl mk/synth.mk; \
  echo '$(SYNTH_VT) $(SYNTH_MAP_VT) $(DONT_USE_CELLS) $(2)'; \
  yosys -V; } | sha256sum | cut -d' ' -f1)

define synth_stamp
	@mkdir -p $(@D)
	@echo $(1) | cmp -s - $@ || echo $(1) > $@
endef

.PHONY: synth-slice synth-top synth-inputs

synth-slice: $(BUILD)/vwc_slice/1_synth.v

synth-top: $(BUILD)/vwc/1_synth.v

$(BUILD)/vwc_slice/1_synth.hash: synth-inputs
	$(call synth_stamp,$(call synth_key,$(SLICE_RTL),$(SLICE_PARAMETERS)))

$(BUILD)/vwc/1_synth.hash: synth-inputs
	$(call synth_stamp,$(call synth_key,$(TOP_RTL) $(SLICE_RTL)))

$(BUILD)/vwc_slice/1_synth.v: $(BUILD)/vwc_slice/1_synth.hash
	$(call synth_run,vwc_slice,$(SLICE_RTL),,$(SLICE_MACROS),$(SLICE_PARAMETERS))

$(BUILD)/vwc/1_synth.v: $(BUILD)/vwc/1_synth.hash
	$(call synth_run,vwc,$(TOP_RTL),vwc_slice,$(TOP_MACROS))
