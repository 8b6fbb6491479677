# Top level build through placement

include tools/tools.mk

TOP_DIR ?= build/top
TOP_LOGS = $(TOP_DIR)/logs
TOP_FUNC_SDC = constraints/scupper_func.sdc
TOP_SPINE_RTL = rtl/scupper_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/reset_tree.sv \
  rtl/sram_norm.sv rtl/sram_scale.sv rtl/sram_mask.sv rtl/ingress_station.sv \
  rtl/packet_decoder.sv rtl/inverse_sqrt.sv rtl/update_engine.sv rtl/sequencer.sv \
  rtl/hub.sv rtl/egress_station.sv rtl/scupper.sv
TOP_BOX_RTL = rtl/scupper_part.sv
TOP_SESSION = flow/kit.tcl flow/top/settings.tcl flow/top/setup.tcl $(TOP_FUNC_SDC) \
  $(TOP_PART_LEF) $(TOP_PART_LIB)

# partition views from the partition build
TOP_PART_LEF ?= build/part/scupper_part.lef
TOP_PART_LIB ?= build/part/scupper_part_slow.lib

export TOP_DIR
export TOP_SDC = $(TOP_FUNC_SDC)
export TOP_NETLIST = $(TOP_DIR)/1_synth.v
export TOP_PART_LEF
export TOP_PART_LIB
export THREADS

.PHONY: top-synth top-floorplan top-grid top-scan top-merge top-place top-legal top-check top-equivalence top-early top-picture top-clean FORCE

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-grid: $(TOP_DIR)/2_2_grid.odb
top-scan: $(TOP_DIR)/2_3_scan.odb
top-merge: $(TOP_DIR)/2_4_merge.odb
top-place: $(TOP_DIR)/3_1_place.odb
top-legal: $(TOP_DIR)/3_2_legal.odb
top-picture: $(TOP_DIR)/3_2_legal.png

# content stamps
$(TOP_DIR)/stamps/%: FORCE
	@mkdir -p $(TOP_DIR)/stamps $(TOP_LOGS)
	@flow/stamp.sh $@ $(STAMP_INPUTS)

$(TOP_DIR)/stamps/1_synth: STAMP_INPUTS = $(TOP_SPINE_RTL) $(TOP_BOX_RTL) $(TOP_FUNC_SDC) flow/kit.tcl tools/synth.tcl
$(TOP_DIR)/stamps/2_1_floorplan: STAMP_INPUTS = $(TOP_SESSION) flow/top/floorplan.tcl $(TOP_DIR)/1_synth.v
$(TOP_DIR)/stamps/2_2_grid: STAMP_INPUTS = $(TOP_SESSION) flow/top/grid.tcl $(TOP_DIR)/2_1_floorplan.odb
$(TOP_DIR)/stamps/2_3_scan: STAMP_INPUTS = $(TOP_SESSION) flow/top/scan_swap.tcl $(TOP_DIR)/2_2_grid.odb
$(TOP_DIR)/stamps/2_4_merge: STAMP_INPUTS = $(TOP_SESSION) flow/top/merge.tcl $(TOP_DIR)/2_3_scan.odb
$(TOP_DIR)/stamps/3_1_place: STAMP_INPUTS = $(TOP_SESSION) flow/top/place.tcl $(TOP_DIR)/2_4_merge.odb
$(TOP_DIR)/stamps/3_2_legal: STAMP_INPUTS = $(TOP_SESSION) flow/top/legalize.tcl $(TOP_DIR)/3_1_place.odb
$(TOP_DIR)/stamps/picture: STAMP_INPUTS = flow/kit.tcl flow/top/picture.tcl $(TOP_PART_LEF) $(TOP_DIR)/3_2_legal.def

$(TOP_DIR)/stamps/2_1_floorplan: $(TOP_DIR)/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIB)
$(TOP_DIR)/stamps/2_2_grid: $(TOP_DIR)/2_1_floorplan.odb
$(TOP_DIR)/stamps/2_3_scan: $(TOP_DIR)/2_2_grid.odb
$(TOP_DIR)/stamps/2_4_merge: $(TOP_DIR)/2_3_scan.odb
$(TOP_DIR)/stamps/3_1_place: $(TOP_DIR)/2_4_merge.odb
$(TOP_DIR)/stamps/3_2_legal: $(TOP_DIR)/3_1_place.odb
$(TOP_DIR)/stamps/picture: $(TOP_DIR)/3_2_legal.odb

# Synthesize the spine with the partitions kept as boxes. The partition's
# source is read for its ports alone.
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/1_synth
	@echo "top: synthesis"
	@mkdir -p $(TOP_DIR)/1_synth
	@SYNTH_BLACKBOXES=scupper_part \
	  $(call synthesize,scupper,$(TOP_DIR)/1_synth,$(TOP_FUNC_SDC),$(TOP_SPINE_RTL) $(TOP_BOX_RTL))
	@cp $(TOP_DIR)/1_synth/scupper.v $@

# layout stages, each from the one before
$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/stamps/2_1_floorplan $(TOP_DIR)/1_synth.v
	@echo "top: floorplan"
	@$(call layout_stage,flow/top/floorplan.tcl,$(TOP_LOGS)/2_1_floorplan.log)

$(TOP_DIR)/2_2_grid.odb: $(TOP_DIR)/stamps/2_2_grid $(TOP_DIR)/2_1_floorplan.odb
	@echo "top: power grid"
	@$(call layout_stage,flow/top/grid.tcl,$(TOP_LOGS)/2_2_grid.log)

$(TOP_DIR)/2_3_scan.odb: $(TOP_DIR)/stamps/2_3_scan $(TOP_DIR)/2_2_grid.odb
	@echo "top: scan flop swap"
	@$(call layout_stage,flow/top/scan_swap.tcl,$(TOP_LOGS)/2_3_scan.log)

$(TOP_DIR)/2_4_merge.odb: $(TOP_DIR)/stamps/2_4_merge $(TOP_DIR)/2_3_scan.odb
	@echo "top: merge chains"
	@$(call layout_stage,flow/top/merge.tcl,$(TOP_LOGS)/2_4_merge.log)

$(TOP_DIR)/3_1_place.odb: $(TOP_DIR)/stamps/3_1_place $(TOP_DIR)/2_4_merge.odb
	@echo "top: global placement and scan stitching"
	@$(call layout_stage,flow/top/place.tcl,$(TOP_LOGS)/3_1_place.log)

$(TOP_DIR)/3_2_legal.odb: $(TOP_DIR)/stamps/3_2_legal $(TOP_DIR)/3_1_place.odb
	@echo "top: legalization"
	@$(call layout_stage,flow/top/legalize.tcl,$(TOP_LOGS)/3_2_legal.log)
	@cat $(TOP_DIR)/reports/placed_wns.rpt $(TOP_DIR)/reports/placed_tns.rpt

# floorplan and scan targets
top-check: $(TOP_DIR)/3_2_legal.odb
	@echo "top: floorplan and scan check"
	@$(call layout_stage,flow/top/check.tcl,$(TOP_LOGS)/check.log)
	@grep -h "^check:" $(TOP_LOGS)/check.log

# Prove the placed netlist equal to the RTL, with the partitions and
# memories compared at their pins.
TOP_EQ = $(TOP_DIR)/equivalence
TOP_LIBERTY = $(shell tclsh flow/kit_files.tcl slow_libs scupper)
top-equivalence: $(TOP_DIR)/3_2_legal.odb
	@echo "top: equivalence"
	@rm -rf $(TOP_EQ) && mkdir -p $(TOP_EQ)/in
	@$(call layout_stage,flow/top/equivalence_netlist.tcl,$(TOP_LOGS)/equivalence_netlist.log)
	@$(call equivalence_reference,scupper,$(TOP_LIBERTY),$(TOP_EQ)/in/ref.v,$(TOP_SPINE_RTL) $(TOP_BOX_RTL),$(TOP_LOGS)/equivalence_reference.log,scupper_part)
	@cp -r $(TOP_DIR)/1_synth/stages $(TOP_EQ)/in/stages
	@$(call equivalence_job,$(TOP_LIBERTY),$(TOP_EQ)/job.yaml,scupper)
	@$(call equivalence_check,$(TOP_EQ),job.yaml)

# constraints against the sign-off limits, on the synthesized netlist
top-early: $(TOP_DIR)/1_synth.v
	signoff run signoff/scupper.toml --early $(TOP_DIR)/1_synth.v --out build/signoff_early_top

# Draw the placed top from its DEF, since the layout tool draws no pictures.
$(TOP_DIR)/3_2_legal.png: $(TOP_DIR)/stamps/picture $(TOP_DIR)/3_2_legal.odb
	@echo "top: picture"
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) \
	  -log $(TOP_LOGS)/picture.log flow/top/picture.tcl > /dev/null 2>&1 \
	  || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }
	@test -s $@ || { echo "top: FAIL no picture written"; exit 1; }

top-clean:
	rm -rf $(TOP_DIR)

FORCE:
