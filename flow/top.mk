# Top level build through placement

include tools/tools.mk

TOP_DIR ?= $(BUILD)/top
TOP_LOGS = $(TOP_DIR)/logs
TOP_FUNC_SDC = constraints/scupper_func.sdc
TOP_SPINE_RTL = rtl/scupper_pkg.sv rtl/clock_gate.sv rtl/gated_register.sv rtl/reset_sync.sv \
  rtl/reset_tree.sv rtl/sram_norm.sv rtl/sram_scale.sv rtl/sram_mask.sv rtl/ingress_station.sv \
  rtl/packet_decoder.sv rtl/inverse_sqrt.sv rtl/update_engine.sv rtl/sequencer.sv \
  rtl/hub.sv rtl/egress_station.sv rtl/scupper.sv
TOP_BOX_RTL = rtl/scupper_part.sv
TOP_SESSION = flow/kit.tcl flow/top/settings.tcl $(TOP_VARIANT_SETTINGS) flow/top/setup.tcl $(TOP_FUNC_SDC) \
  $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_TOOL_SETTINGS)
TOP_REPORTS = $(TOP_DIR)/reports

# partition views from the partition build
TOP_PART_LEF ?= $(PART_DIR)/scupper_part.lef
TOP_PART_LIB ?= $(PART_DIR)/scupper_part_slow.lib
TOP_PART_FAST_LIB ?= $(PART_DIR)/scupper_part_fast.lib
TOP_PART_CONTRACT_LIB ?= $(PART_DIR)/contract/scupper_part_slow.lib
TOP_PART_CONTRACT_FAST_LIB ?= $(PART_DIR)/contract/scupper_part_fast.lib
TOP_PART_CONTRACTS = $(TOP_PART_CONTRACT_LIB) $(TOP_PART_CONTRACT_FAST_LIB)

# The contract views hold the variant's own budgets: a repair stage that
# read another partition build's would meet the wrong ones. The check runs
# in the repair stages alone, so that a make given another PART_DIR for a
# check of its own still runs.
top_contracts_own = $(if $(filter-out $(PART_DIR)/contract/%,$(TOP_PART_CONTRACTS)),\
  { echo "top: FAIL the contract views $(TOP_PART_CONTRACTS) are not those of $(PART_DIR)"; exit 1; },true)
TOP_PART_GDS ?= $(PART_DIR)/6_final.gds

# settings in the layout tool's own commands
TOP_TOOL_SETTINGS ?= tools/layout_top.tcl

export TOP_DIR
export TOP_SDC = $(TOP_FUNC_SDC)
export TOP_NETLIST = $(TOP_DIR)/1_synth.v
export TOP_PART_LEF
export TOP_PART_LIB
export TOP_PART_FAST_LIB
export TOP_PART_CONTRACT_LIB
export TOP_PART_CONTRACT_FAST_LIB
export TOP_TOOL_SETTINGS
export THREADS

.PHONY: top-synth top-floorplan top-grid top-scan top-merge top-place top-legal top-check top-equivalence top-early top-picture \
  top-cts top-grt top-route top-final top-clean FORCE

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-grid: $(TOP_DIR)/2_2_grid.odb
top-scan: $(TOP_DIR)/2_3_scan.odb
top-merge: $(TOP_DIR)/2_4_merge.odb
top-place: $(TOP_DIR)/3_1_place.odb
top-legal: $(TOP_DIR)/3_2_legal.odb
top-picture: $(TOP_DIR)/3_2_legal.png
top-cts: $(TOP_DIR)/4_1_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-final: $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.png $(TOP_DIR)/6_final_small.png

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
$(TOP_DIR)/stamps/4_0_tree: STAMP_INPUTS = $(TOP_SESSION) $(TOP_PART_FAST_LIB) flow/top/stage_reports.tcl flow/top/cts.tcl flow/scan_restitch.tcl flow/top/scan_restitch.tcl $(TOP_DIR)/3_2_legal.odb
$(TOP_DIR)/stamps/4_1_cts: STAMP_INPUTS = $(TOP_SESSION) $(TOP_PART_FAST_LIB) $(TOP_PART_CONTRACTS) flow/top/stage_reports.tcl flow/top/cts_repair.tcl $(TOP_DIR)/4_0_tree.odb
$(TOP_DIR)/stamps/5_1_grt: STAMP_INPUTS = $(TOP_SESSION) $(TOP_PART_FAST_LIB) $(TOP_PART_CONTRACTS) flow/top/stage_reports.tcl flow/top/global_route.tcl $(TOP_DIR)/4_1_cts.odb
$(TOP_DIR)/stamps/5_2_route: STAMP_INPUTS = $(TOP_SESSION) $(TOP_PART_FAST_LIB) $(TOP_PART_CONTRACTS) flow/top/stage_reports.tcl flow/top/route.tcl $(TOP_DIR)/5_1_grt.odb
$(TOP_DIR)/stamps/6_final: STAMP_INPUTS = $(TOP_SESSION) flow/top/final.tcl $(TOP_DIR)/5_2_route.odb
$(TOP_DIR)/stamps/gds: STAMP_INPUTS = flow/kit.tcl flow/kit_files.tcl flow/stream_gds.py flow/top/merge_gds.py $(TOP_PART_GDS) $(TOP_DIR)/6_final.def
$(TOP_DIR)/stamps/final_picture: STAMP_INPUTS = flow/kit.tcl flow/top/final_picture.tcl $(TOP_PART_LEF) $(TOP_DIR)/6_final.def

$(TOP_DIR)/stamps/2_1_floorplan: $(TOP_DIR)/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIB) \
  $(TOP_PART_FAST_LIB)
$(TOP_DIR)/stamps/2_2_grid: $(TOP_DIR)/2_1_floorplan.odb
$(TOP_DIR)/stamps/2_3_scan: $(TOP_DIR)/2_2_grid.odb
$(TOP_DIR)/stamps/2_4_merge: $(TOP_DIR)/2_3_scan.odb
$(TOP_DIR)/stamps/3_1_place: $(TOP_DIR)/2_4_merge.odb
$(TOP_DIR)/stamps/3_2_legal: $(TOP_DIR)/3_1_place.odb
$(TOP_DIR)/stamps/picture: $(TOP_DIR)/3_2_legal.odb
$(TOP_DIR)/stamps/4_0_tree: $(TOP_DIR)/3_2_legal.odb $(TOP_PART_FAST_LIB)
$(TOP_DIR)/stamps/4_1_cts: $(TOP_DIR)/4_0_tree.odb $(TOP_PART_FAST_LIB) $(TOP_PART_CONTRACTS)
$(TOP_DIR)/stamps/5_1_grt: $(TOP_DIR)/4_1_cts.odb $(TOP_PART_CONTRACTS)
$(TOP_DIR)/stamps/5_2_route: $(TOP_DIR)/5_1_grt.odb $(TOP_PART_CONTRACTS)
$(TOP_DIR)/stamps/6_final: $(TOP_DIR)/5_2_route.odb
$(TOP_DIR)/stamps/gds $(TOP_DIR)/stamps/final_picture: $(TOP_DIR)/6_final.odb
$(TOP_DIR)/stamps/gds: $(TOP_PART_GDS)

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

# clock tree, with the partitions' own views
$(TOP_DIR)/4_0_tree.odb: $(TOP_DIR)/stamps/4_0_tree $(TOP_DIR)/3_2_legal.odb
	@echo "top: clock tree"
	@$(call layout_stage,flow/top/cts.tcl,$(TOP_LOGS)/4_0_tree.log)
	@cat $(TOP_REPORTS)/4_0_tree_figures.rpt

# repair at both corners against the partitions' budgets
$(TOP_DIR)/4_1_cts.odb: $(TOP_DIR)/stamps/4_1_cts $(TOP_DIR)/4_0_tree.odb
	@echo "top: timing repair after the tree"
	@$(top_contracts_own)
	@$(call layout_stage,flow/top/cts_repair.tcl,$(TOP_LOGS)/4_1_cts.log)
	@cat $(TOP_REPORTS)/4_1_cts_figures.rpt

# global route and repair, failing on overflow
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/stamps/5_1_grt $(TOP_DIR)/4_1_cts.odb
	@echo "top: global route and repair"
	@$(top_contracts_own)
	@$(call layout_stage,flow/top/global_route.tcl,$(TOP_LOGS)/5_1_grt.log)
	@cat $(TOP_REPORTS)/5_1_grt_figures.rpt

# detailed route, fill and checks
$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/stamps/5_2_route $(TOP_DIR)/5_1_grt.odb
	@echo "top: detailed route"
	@$(top_contracts_own)
	@$(call layout_stage,flow/top/route.tcl,$(TOP_LOGS)/5_2_route.log)
	@cat $(TOP_REPORTS)/5_2_route_figures.rpt

# final database, netlist and parasitics
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/stamps/6_final $(TOP_DIR)/5_2_route.odb
	@echo "top: final database"
	@$(call layout_stage,flow/top/final.tcl,$(TOP_LOGS)/6_final.log)

# Stream the top with the kit's cell layouts, then place the routed
# partition's layout into its empty cell. Memories have abstracts only. The
# partition's abstract is named by its full path, because the stream reads
# LEF paths from the DEF's folder and would place mirrored copies without it.
TOP_STREAM = -rd top=scupper -rd tech_file=$(shell tclsh flow/kit_files.tcl stream_tech scupper) \
  -rd lef_files="$(shell tclsh flow/kit_files.tcl lefs scupper) $(abspath $(TOP_PART_LEF))" \
  -rd cell_layouts="$(shell tclsh flow/kit_files.tcl layouts scupper)" -rd allow_empty="fakeram.*|scupper_part"
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/stamps/gds $(TOP_DIR)/6_final.odb $(TOP_PART_GDS)
	@echo "top: GDS"
	@klayout -zz -r flow/stream_gds.py -rd def_file=$(TOP_DIR)/6_final.def -rd gds_file=$(TOP_DIR)/6_final_top.gds \
	  $(TOP_STREAM) > $(TOP_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(TOP_LOGS)/6_final_gds.log; exit 1; }
	@tail -1 $(TOP_LOGS)/6_final_gds.log
	@klayout -zz -r flow/top/merge_gds.py -rd top_gds=$(TOP_DIR)/6_final_top.gds -rd block_gds=$(TOP_PART_GDS) \
	  -rd block=scupper_part -rd gds_file=$@ > $(TOP_LOGS)/6_final_merge.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/6_final_merge.log; rm -f $@; exit 1; }
	@tail -1 $(TOP_LOGS)/6_final_merge.log

# Draw the routed top from its DEF, wide and small.
$(TOP_DIR)/6_final.png $(TOP_DIR)/6_final_small.png &: $(TOP_DIR)/stamps/final_picture $(TOP_DIR)/6_final.odb
	@echo "top: final pictures"
	@rm -f $(TOP_DIR)/6_final.png $(TOP_DIR)/6_final_small.png
	@QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) \
	  flow/top/final_picture.tcl > $(TOP_LOGS)/final_picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/final_picture.log; exit 1; }
	@test -s $(TOP_DIR)/6_final.png && test -s $(TOP_DIR)/6_final_small.png \
	  || { echo "top: FAIL no final picture written"; exit 1; }

# floorplan and scan targets
top-check: $(TOP_DIR)/6_final.odb
	@echo "top: floorplan and scan check"
	@$(call layout_stage,flow/top/check.tcl,$(TOP_LOGS)/check.log)
	@grep -h "^check:" $(TOP_LOGS)/check.log

# Prove the placed netlist equal to the RTL, with the partitions and
# memories compared at their pins.
TOP_EQ = $(TOP_DIR)/equivalence
TOP_LIBERTY = $(shell tclsh flow/kit_files.tcl slow_libs scupper)
top-equivalence: $(TOP_DIR)/6_final.odb
	@echo "top: equivalence"
	@rm -rf $(TOP_EQ) && mkdir -p $(TOP_EQ)/in
	@$(call layout_stage,flow/top/equivalence_netlist.tcl,$(TOP_LOGS)/equivalence_netlist.log)
	@$(call equivalence_reference,scupper,$(TOP_LIBERTY),$(TOP_EQ)/in/ref.v,$(TOP_SPINE_RTL) $(TOP_BOX_RTL),$(TOP_LOGS)/equivalence_reference.log,scupper_part)
	@cp -r $(TOP_DIR)/1_synth/stages $(TOP_EQ)/in/stages
	@$(call equivalence_job,$(TOP_LIBERTY),$(TOP_EQ)/job.yaml,scupper)
	@$(call equivalence_check,$(TOP_EQ),job.yaml)

# constraints against the sign-off limits, on the synthesized netlist
top-early: $(TOP_DIR)/1_synth.v
	signoff run -j $(THREADS) $(TOP_CONFIG) --early $(TOP_DIR)/1_synth.v --out $(BUILD)/signoff_early_top

# Draw the placed top from its DEF, since the layout tool draws no pictures.
$(TOP_DIR)/3_2_legal.png: $(TOP_DIR)/stamps/picture $(TOP_DIR)/3_2_legal.odb
	@echo "top: picture"
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) \
	  flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }
	@test -s $@ || { echo "top: FAIL no picture written"; exit 1; }

top-clean:
	rm -rf $(TOP_DIR)

FORCE:
