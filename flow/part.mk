# Partition build through placement

include tools/tools.mk

PART_DIR ?= build/part
PART_LOGS = $(PART_DIR)/logs
PART_FUNC_SDC = constraints/scupper_part_func.sdc
PART_RTL = rtl/scupper_pkg.sv rtl/clock_gate.sv rtl/gated_register.sv rtl/sram_bank.sv \
  rtl/sram_scale.sv rtl/multiplier.sv rtl/signed_square.sv rtl/lane.sv rtl/lane_array.sv \
  rtl/row_intake.sv rtl/fill_meter.sv rtl/pass_engine.sv rtl/row_output.sv rtl/scupper_part.sv
PART_SESSION = flow/kit.tcl flow/part/settings.tcl flow/part/setup.tcl $(PART_FUNC_SDC)
PART_LIBERTY = $(shell tclsh flow/kit_files.tcl slow_libs scupper_part)

export PART_DIR
export PART_SDC = $(PART_FUNC_SDC)
export PART_NETLIST = $(PART_DIR)/1_synth.v
export THREADS

.PHONY: part-synth part-floorplan part-grid part-scan part-place part-legal part-check \
  part-abstract part-views part-equivalence part-early part-clean FORCE

part-synth: $(PART_DIR)/1_synth.v
part-floorplan: $(PART_DIR)/2_1_floorplan.odb
part-grid: $(PART_DIR)/2_2_grid.odb
part-scan: $(PART_DIR)/2_3_scan.odb
part-place: $(PART_DIR)/3_1_place.odb
part-legal: $(PART_DIR)/3_2_legal.odb

# content stamps
$(PART_DIR)/stamps/%: FORCE
	@mkdir -p $(PART_DIR)/stamps $(PART_LOGS)
	@flow/stamp.sh $@ $(STAMP_INPUTS)

$(PART_DIR)/stamps/1_synth: STAMP_INPUTS = $(PART_RTL) $(PART_FUNC_SDC) flow/kit.tcl tools/synth.tcl
$(PART_DIR)/stamps/2_1_floorplan: STAMP_INPUTS = $(PART_SESSION) flow/part/floorplan.tcl $(PART_DIR)/1_synth.v
$(PART_DIR)/stamps/2_2_grid: STAMP_INPUTS = $(PART_SESSION) flow/part/grid.tcl $(PART_DIR)/2_1_floorplan.odb
$(PART_DIR)/stamps/2_3_scan: STAMP_INPUTS = $(PART_SESSION) flow/part/scan_swap.tcl $(PART_DIR)/2_2_grid.odb
$(PART_DIR)/stamps/3_1_place: STAMP_INPUTS = $(PART_SESSION) flow/part/place.tcl $(PART_DIR)/2_3_scan.odb
$(PART_DIR)/stamps/3_2_legal: STAMP_INPUTS = $(PART_SESSION) flow/part/legalize.tcl $(PART_DIR)/3_1_place.odb
$(PART_DIR)/stamps/abstract: STAMP_INPUTS = flow/kit.tcl flow/part/settings.tcl flow/part/abstract.tcl $(PART_DIR)/3_2_legal.odb

$(PART_DIR)/stamps/2_1_floorplan: $(PART_DIR)/1_synth.v
$(PART_DIR)/stamps/2_2_grid: $(PART_DIR)/2_1_floorplan.odb
$(PART_DIR)/stamps/2_3_scan: $(PART_DIR)/2_2_grid.odb
$(PART_DIR)/stamps/3_1_place: $(PART_DIR)/2_3_scan.odb
$(PART_DIR)/stamps/3_2_legal: $(PART_DIR)/3_1_place.odb
$(PART_DIR)/stamps/abstract: $(PART_DIR)/3_2_legal.odb

# synthesis
$(PART_DIR)/1_synth.v: $(PART_DIR)/stamps/1_synth
	@echo "part: synthesis"
	@mkdir -p $(PART_DIR)/1_synth
	@$(call synthesize,scupper_part,$(PART_DIR)/1_synth,$(PART_FUNC_SDC),$(PART_RTL))
	@cp $(PART_DIR)/1_synth/scupper_part.v $@

# layout stages, each from the one before
$(PART_DIR)/2_1_floorplan.odb: $(PART_DIR)/stamps/2_1_floorplan $(PART_DIR)/1_synth.v
	@echo "part: floorplan"
	@$(call layout_stage,flow/part/floorplan.tcl,$(PART_LOGS)/2_1_floorplan.log)

$(PART_DIR)/2_2_grid.odb: $(PART_DIR)/stamps/2_2_grid $(PART_DIR)/2_1_floorplan.odb
	@echo "part: power grid"
	@$(call layout_stage,flow/part/grid.tcl,$(PART_LOGS)/2_2_grid.log)

$(PART_DIR)/2_3_scan.odb: $(PART_DIR)/stamps/2_3_scan $(PART_DIR)/2_2_grid.odb
	@echo "part: scan flop swap"
	@$(call layout_stage,flow/part/scan_swap.tcl,$(PART_LOGS)/2_3_scan.log)

$(PART_DIR)/3_1_place.odb: $(PART_DIR)/stamps/3_1_place $(PART_DIR)/2_3_scan.odb
	@echo "part: global placement and scan stitching"
	@$(call layout_stage,flow/part/place.tcl,$(PART_LOGS)/3_1_place.log)

$(PART_DIR)/3_2_legal.odb: $(PART_DIR)/stamps/3_2_legal $(PART_DIR)/3_1_place.odb
	@echo "part: legalization"
	@$(call layout_stage,flow/part/legalize.tcl,$(PART_LOGS)/3_2_legal.log)
	@cat $(PART_DIR)/reports/placed_wns.rpt $(PART_DIR)/reports/placed_tns.rpt

# floorplan and scan targets
part-check: $(PART_DIR)/3_2_legal.odb
	@echo "part: floorplan and scan check"
	@$(call layout_stage,flow/check_floorplan.tcl,$(PART_LOGS)/check_floorplan.log)
	@grep -h "^check:" $(PART_LOGS)/check_floorplan.log

# abstract for the top level
part-abstract: $(PART_DIR)/scupper_part.lef
$(PART_DIR)/scupper_part.lef: $(PART_DIR)/stamps/abstract $(PART_DIR)/3_2_legal.odb
	@echo "part: abstract"
	@$(call layout_stage,flow/part/abstract.tcl,$(PART_LOGS)/abstract.log)

# timing views for the top level, one corner a session
part-views: $(PART_DIR)/scupper_part_slow.lib $(PART_DIR)/scupper_part_fast.lib
$(PART_DIR)/scupper_part_%.lib: $(PART_DIR)/stamps/view_% $(PART_DIR)/3_2_legal.odb
	@echo "part: $* timing view"
	@PART_CORNER=$* $(call layout_stage,flow/part/timing_view.tcl,$(PART_LOGS)/view_$*.log)

$(PART_DIR)/stamps/view_%: STAMP_INPUTS = $(PART_SESSION) flow/part/timing_view.tcl $(PART_DIR)/3_2_legal.odb
$(PART_DIR)/stamps/view_slow $(PART_DIR)/stamps/view_fast: $(PART_DIR)/3_2_legal.odb

# equivalence of the placed netlist with the RTL
PART_EQ = $(PART_DIR)/equivalence
part-equivalence: $(PART_DIR)/3_2_legal.odb
	@echo "part: equivalence"
	@rm -rf $(PART_EQ) && mkdir -p $(PART_EQ)/in
	@$(call layout_stage,flow/part/equivalence_netlist.tcl,$(PART_LOGS)/equivalence_netlist.log)
	@$(call equivalence_reference,scupper_part,$(PART_LIBERTY),$(PART_EQ)/in/ref.v,$(PART_RTL),$(PART_LOGS)/equivalence_reference.log)
	@cp -r $(PART_DIR)/1_synth/stages $(PART_EQ)/in/stages
	@$(call equivalence_job,$(PART_LIBERTY),$(PART_EQ)/job.yaml)
	@$(call equivalence_check,$(PART_EQ),job.yaml)

# constraints and taps against the sign-off limits
part-early: $(PART_DIR)/3_2_legal.odb
	signoff run -j $(THREADS) signoff/scupper_part.toml --early $(PART_DIR)/3_2_legal.def --out build/signoff_early_part

part-clean:
	rm -rf $(PART_DIR)

FORCE:
