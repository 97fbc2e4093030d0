MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
# the choice of path for a 16-byte miss grew the tag-pipeline model by half, to 312 s on three
# threads of a loaded machine, so each limit is about twice the longest run seen
MODEL_SECONDS := 600
MODEL_FAULT_SECONDS := 1200
MODEL_CC := cc -std=gnu11 -O2 -mcx16

MODELS := vwc_fence vwc_slice_tag

# the fence model ends on a quiescent rule that loops, so only a state with no rule enabled is a deadlock.
vwc_fence_DEADLOCK := stuck
vwc_slice_tag_DEADLOCK := stuttering

vwc_fence_FAULTS := ADMISSION FLUSH_ORDER LABEL_REUSE
vwc_slice_tag_FAULTS := FENCE_SEPARATE STALE_WAY SPILL_OVERWRITE ENTRY_MASK_ONLY ARRAY_NOT_TESTED SPILL_IN_FLUSH NO_BYPASS YOUNGER_VICTIM

# first error that each unfixed rule must produce
FAULT_ADMISSION := deadlock
FAULT_FLUSH_ORDER := deadlock
FAULT_LABEL_REUSE := line after the evict_fence of its epoch
FAULT_FENCE_SEPARATE := line sends older data over newer data
FAULT_STALE_WAY := line carries data of another address
FAULT_SPILL_OVERWRITE := line sends older data over newer data
FAULT_ENTRY_MASK_ONLY := invariant "full entry is complete" failed
FAULT_ARRAY_NOT_TESTED := invariant "no full way stays in the array" failed
FAULT_SPILL_IN_FLUSH := evict_fence with lines of its epoch counted in the array
FAULT_NO_BYPASS := invariant "way held by one line" failed
FAULT_YOUNGER_VICTIM := line presented ahead of the evict_fence of an older epoch

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD) $(MODEL_BUILD)/faults:
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# a run passes only when the verifier exits cleanly within the limit and reports no error.
model: $(MODELS:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1 || status=$$?; \
	  summary=$$(grep -a -v '^[[:space:]]*thread' $$log | grep -a -E 'states, .* rules fired in' | tail -1 | sed 's/^[[:space:]]*//' || true); \
	  if [ $$status -ne 0 ] || ! grep -a -q 'No error found' $$log; then \
	    grep -a -v '^[[:space:]]*thread' $$log | grep -a -A2 'error trace for the error' | head -3 || true; \
	    echo "model $$name FAILED (exit $$status) $$summary"; \
	    exit 1; \
	  fi; \
	  echo "model $$name passed: $$summary"; \
	done

# each unfixed rule is switched on in a copy of its model and must be reported.
define model_fault
model-fault-$(1)-$(2): | $(MODEL_BUILD)/faults
	sed 's/^  FAULT_$(2) : false;/  FAULT_$(2) : true;/' $(MODEL_SOURCE)/$(1).m > $(MODEL_BUILD)/faults/$(1)_$(2).m
	grep -q '^  FAULT_$(2) : true;' $(MODEL_BUILD)/faults/$(1)_$(2).m
	rumur --quiet --threads 1 --deadlock-detection $($(1)_DEADLOCK) --output $(MODEL_BUILD)/faults/$(1)_$(2).c $(MODEL_BUILD)/faults/$(1)_$(2).m
	$(MODEL_CC) -o $(MODEL_BUILD)/faults/$(1)_$(2).verifier $(MODEL_BUILD)/faults/$(1)_$(2).c -lpthread
	! timeout $(MODEL_FAULT_SECONDS) $(MODEL_BUILD)/faults/$(1)_$(2).verifier > $(MODEL_BUILD)/faults/$(1)_$(2).log 2>&1
	grep -a -A2 'error trace for the error' $(MODEL_BUILD)/faults/$(1)_$(2).log | grep -qF '$(FAULT_$(2))'
	@echo 'fault $(2) of $(1) reported: $(FAULT_$(2))'

.PHONY: model-fault-$(1)-$(2)
model-faults: model-fault-$(1)-$(2)
endef

$(foreach name,$(MODELS),$(foreach fault,$($(name)_FAULTS),$(eval $(call model_fault,$(name),$(fault)))))
