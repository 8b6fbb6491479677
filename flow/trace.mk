# Hold repair trace

include tools/tools.mk

CHECKS_DIR ?= $(BUILD)/checks
PYTHON ?= python3
HOLD_TRACE_DIR = $(CHECKS_DIR)/hold_trace

.PHONY: hold-trace-part hold-trace-top

# one session of the trace: $(call hold_trace_session,level,stage,folder)
hold_trace_session = ( export TRACE_LEVEL=$(1) TRACE_STAGE=$(2) TRACE_OUTPUT=$(3); \
  $(call layout_stage,flow/hold_trace.tcl,$(3)/$(2).log) ) \
  || { echo "trace: FAIL the $(1) trace stopped in $(2)"; exit 1; }; grep -h "^trace:" $(3)/$(2).log

# The trace reads the final, tree and repaired tree databases where they
# lie and has no prerequisites, so that it never rebuilds a stage.
hold-trace-part:
	@echo "trace: hold repair of scupper_part in $(PART_DIR)"
	@rm -rf $(HOLD_TRACE_DIR)/part && mkdir -p $(HOLD_TRACE_DIR)/part
	@$(call hold_trace_session,part,6_final,$(HOLD_TRACE_DIR)/part)
	@$(call hold_trace_session,part,4_0_tree,$(HOLD_TRACE_DIR)/part)
	@$(call hold_trace_session,part,4_1_cts,$(HOLD_TRACE_DIR)/part)
	@$(PYTHON) flow/hold_trace.py --level part --final $(PART_DIR) --trace $(HOLD_TRACE_DIR)/part \
	  --title "Hold repair cells of scupper_part by class, $(VARIANT) (LANES=$(LANES))" \
	  --output $(CHECKS_DIR)/hold_trace_part.txt

hold-trace-top:
	@echo "trace: hold repair of scupper in $(TOP_DIR)"
	@rm -rf $(HOLD_TRACE_DIR)/top && mkdir -p $(HOLD_TRACE_DIR)/top
	@$(call hold_trace_session,top,6_final,$(HOLD_TRACE_DIR)/top)
	@$(call hold_trace_session,top,4_0_tree,$(HOLD_TRACE_DIR)/top)
	@$(call hold_trace_session,top,4_1_cts,$(HOLD_TRACE_DIR)/top)
	@$(PYTHON) flow/hold_trace.py --level top --final $(TOP_DIR) --trace $(HOLD_TRACE_DIR)/top \
	  --title "Hold repair cells of scupper by class, $(VARIANT) (LANES=$(LANES))" \
	  --output $(CHECKS_DIR)/hold_trace_top.txt
