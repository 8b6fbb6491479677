# Partition build through placement

include tools/tools.mk

PART_DIR ?= $(BUILD)/part
PART_LOGS = $(PART_DIR)/logs
PART_REPORTS = $(PART_DIR)/reports
# Each variant has constraints of its own, which hold its port budgets.
PART_FUNC_SDC = constraints/$(VARIANT)_part_func.sdc
PART_SHIFT_SDC = constraints/$(VARIANT)_part_shift.sdc
PART_RTL = rtl/scupper_pkg.sv rtl/clock_gate.sv rtl/gated_register.sv rtl/sram_bank.sv \
  rtl/sram_scale.sv rtl/multiplier.sv rtl/signed_square.sv rtl/lane.sv rtl/lane_array.sv \
  rtl/row_intake.sv rtl/fill_meter.sv rtl/pass_engine.sv rtl/row_output.sv rtl/scupper_part.sv
PART_SESSION = flow/kit.tcl flow/part/settings.tcl $(PART_VARIANT_SETTINGS) flow/part/setup.tcl $(PART_FUNC_SDC) \
  $(PART_TOOL_SETTINGS)
PART_LIBERTY = $(shell tclsh flow/kit_files.tcl slow_libs scupper_part)

# settings in the layout tool's own commands
PART_TOOL_SETTINGS ?= tools/layout_part.tcl

export PART_DIR
export PART_TOOL_SETTINGS
export PART_SDC = $(PART_FUNC_SDC)
export PART_NETLIST = $(PART_DIR)/1_synth.v
export THREADS

.PHONY: part-synth part-floorplan part-grid part-scan part-place part-legal part-check \
  part-cts part-grt part-route part-final part-abstract part-views part-contracts part-equivalence part-early part-clean FORCE

part-synth: $(PART_DIR)/1_synth.v
part-floorplan: $(PART_DIR)/2_1_floorplan.odb
part-grid: $(PART_DIR)/2_2_grid.odb
part-scan: $(PART_DIR)/2_3_scan.odb
part-place: $(PART_DIR)/3_1_place.odb
part-legal: $(PART_DIR)/3_2_legal.odb
part-cts: $(PART_DIR)/4_1_cts.odb
part-grt: $(PART_DIR)/5_1_grt.odb
part-route: $(PART_DIR)/5_2_route.odb
part-final: $(PART_DIR)/6_final.gds $(PART_DIR)/6_final.png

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
$(PART_DIR)/stamps/4_1_cts: STAMP_INPUTS = $(PART_SESSION) flow/part/stage_reports.tcl flow/part/cts.tcl flow/scan_restitch.tcl flow/part/scan_restitch.tcl $(PART_DIR)/3_2_legal.odb
$(PART_DIR)/stamps/5_1_grt: STAMP_INPUTS = $(PART_SESSION) flow/part/stage_reports.tcl flow/part/global_route.tcl $(PART_DIR)/4_1_cts.odb
$(PART_DIR)/stamps/5_2_route: STAMP_INPUTS = $(PART_SESSION) flow/part/stage_reports.tcl flow/part/route.tcl $(PART_DIR)/5_1_grt.odb
$(PART_DIR)/stamps/6_final: STAMP_INPUTS = $(PART_SESSION) flow/part/final.tcl $(PART_DIR)/5_2_route.odb
$(PART_DIR)/stamps/gds: STAMP_INPUTS = flow/kit.tcl flow/kit_files.tcl flow/stream_gds.py $(PART_DIR)/6_final.def
$(PART_DIR)/stamps/picture: STAMP_INPUTS = flow/kit.tcl flow/part/picture.tcl $(PART_DIR)/6_final.def
$(PART_DIR)/stamps/abstract: STAMP_INPUTS = flow/kit.tcl flow/part/settings.tcl $(PART_VARIANT_SETTINGS) flow/part/abstract.tcl $(PART_DIR)/6_final.odb

$(PART_DIR)/stamps/2_1_floorplan: $(PART_DIR)/1_synth.v
$(PART_DIR)/stamps/2_2_grid: $(PART_DIR)/2_1_floorplan.odb
$(PART_DIR)/stamps/2_3_scan: $(PART_DIR)/2_2_grid.odb
$(PART_DIR)/stamps/3_1_place: $(PART_DIR)/2_3_scan.odb
$(PART_DIR)/stamps/3_2_legal: $(PART_DIR)/3_1_place.odb
$(PART_DIR)/stamps/4_1_cts: $(PART_DIR)/3_2_legal.odb
$(PART_DIR)/stamps/5_1_grt: $(PART_DIR)/4_1_cts.odb
$(PART_DIR)/stamps/5_2_route: $(PART_DIR)/5_1_grt.odb
$(PART_DIR)/stamps/6_final: $(PART_DIR)/5_2_route.odb
$(PART_DIR)/stamps/gds $(PART_DIR)/stamps/picture: $(PART_DIR)/6_final.odb
$(PART_DIR)/stamps/abstract: $(PART_DIR)/6_final.odb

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

# clock tree and repair at both corners
$(PART_DIR)/4_1_cts.odb: $(PART_DIR)/stamps/4_1_cts $(PART_DIR)/3_2_legal.odb
	@echo "part: clock tree and timing repair"
	@$(call layout_stage,flow/part/cts.tcl,$(PART_LOGS)/4_1_cts.log)
	@cat $(PART_REPORTS)/4_1_cts_figures.rpt

# global route and repair, failing on overflow
$(PART_DIR)/5_1_grt.odb: $(PART_DIR)/stamps/5_1_grt $(PART_DIR)/4_1_cts.odb
	@echo "part: global route and repair"
	@$(call layout_stage,flow/part/global_route.tcl,$(PART_LOGS)/5_1_grt.log)
	@cat $(PART_REPORTS)/5_1_grt_figures.rpt

# detailed route, fill and checks
$(PART_DIR)/5_2_route.odb: $(PART_DIR)/stamps/5_2_route $(PART_DIR)/5_1_grt.odb
	@echo "part: detailed route"
	@$(call layout_stage,flow/part/route.tcl,$(PART_LOGS)/5_2_route.log)
	@cat $(PART_REPORTS)/5_2_route_figures.rpt

# final database, netlist and parasitics
$(PART_DIR)/6_final.odb: $(PART_DIR)/stamps/6_final $(PART_DIR)/5_2_route.odb
	@echo "part: final database"
	@$(call layout_stage,flow/part/final.tcl,$(PART_LOGS)/6_final.log)

# Stream the GDS with the kit's cell layouts as instances. The memories
# have abstracts only, so their cells stay empty.
PART_STREAM = -rd top=scupper_part -rd tech_file=$(shell tclsh flow/kit_files.tcl stream_tech scupper_part) \
  -rd lef_files="$(shell tclsh flow/kit_files.tcl lefs scupper_part)" \
  -rd cell_layouts="$(shell tclsh flow/kit_files.tcl layouts scupper_part)" -rd allow_empty="fakeram.*"
$(PART_DIR)/6_final.gds: $(PART_DIR)/stamps/gds $(PART_DIR)/6_final.odb
	@echo "part: GDS"
	@klayout -zz -r flow/stream_gds.py -rd def_file=$(PART_DIR)/6_final.def -rd gds_file=$@ \
	  $(PART_STREAM) > $(PART_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(PART_LOGS)/6_final_gds.log; exit 1; }
	@tail -1 $(PART_LOGS)/6_final_gds.log

# Draw the routed partition from its DEF, since the layout tool draws no pictures.
$(PART_DIR)/6_final.png: $(PART_DIR)/stamps/picture $(PART_DIR)/6_final.odb
	@echo "part: picture"
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) \
	  flow/part/picture.tcl > $(PART_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(PART_LOGS)/picture.log; exit 1; }
	@test -s $@ || { echo "part: FAIL no picture written"; exit 1; }

# floorplan and scan targets
part-check: $(PART_DIR)/6_final.odb
	@echo "part: floorplan and scan check"
	@$(call layout_stage,flow/check_floorplan.tcl,$(PART_LOGS)/check_floorplan.log)
	@grep -h "^check:" $(PART_LOGS)/check_floorplan.log

# abstract for the top level
part-abstract: $(PART_DIR)/scupper_part.lef
$(PART_DIR)/scupper_part.lef: $(PART_DIR)/stamps/abstract $(PART_DIR)/6_final.odb
	@echo "part: abstract"
	@$(call layout_stage,flow/part/abstract.tcl,$(PART_LOGS)/abstract.log)

# timing views for the top level, one corner a session
part-views: $(PART_DIR)/scupper_part_slow.lib $(PART_DIR)/scupper_part_fast.lib \
  $(PART_DIR)/scupper_part_typical.lib
$(PART_DIR)/scupper_part_%.lib: $(PART_DIR)/stamps/view_% $(PART_DIR)/6_final.odb
	@echo "part: $* timing view"
	@PART_CORNER=$* $(call layout_stage,flow/part/timing_view.tcl,$(PART_LOGS)/view_$*.log)

$(PART_DIR)/stamps/view_%: STAMP_INPUTS = $(PART_SESSION) flow/part/timing_view.tcl $(PART_DIR)/6_final.odb
$(PART_DIR)/stamps/view_slow $(PART_DIR)/stamps/view_fast $(PART_DIR)/stamps/view_typical: $(PART_DIR)/6_final.odb

# Contract views for the top's repair: each corner's view with the port
# budgets in place of the arcs behind the pins, counted from the reference
# register's arrivals that the view's session writes beside it. The top's
# constraints give the clock's period, uncertainty and derates.
# The views also bound the load on each output to the top's limit, which
# lies inside the load range that the partition is signed off at.
CONTRACT_INPUTS = flow/contract_view.py $(PART_FUNC_SDC) constraints/scupper_func.sdc flow/top/settings.tcl \
  $(TOP_VARIANT_SETTINGS)
CONTRACT_LOAD_LIMIT = $(shell echo 'foreach file {flow/top/settings.tcl $(TOP_VARIANT_SETTINGS)} { source $$file }; \
  puts $$top_partition_output_load' | tclsh)
part-contracts: $(PART_DIR)/contract/scupper_part_slow.lib $(PART_DIR)/contract/scupper_part_fast.lib
$(PART_DIR)/contract/scupper_part_%.lib: $(PART_DIR)/stamps/contract_% $(PART_DIR)/scupper_part_%.lib
	@echo "part: $* contract view"
	@mkdir -p $(PART_DIR)/contract
	@$(PYTHON) flow/contract_view.py $(PART_DIR)/scupper_part_$*.lib $(PART_DIR)/scupper_part_$*.reference \
	  $(PART_FUNC_SDC) constraints/scupper_func.sdc $@ --output-load-limit $(CONTRACT_LOAD_LIMIT) \
	  > $(PART_LOGS)/contract_$*.log 2>&1 \
	  || { cat $(PART_LOGS)/contract_$*.log; exit 1; }
	@tail -1 $(PART_LOGS)/contract_$*.log

$(PART_DIR)/stamps/contract_slow: STAMP_INPUTS = $(CONTRACT_INPUTS) $(PART_DIR)/scupper_part_slow.lib \
  $(PART_DIR)/scupper_part_slow.reference
$(PART_DIR)/stamps/contract_fast: STAMP_INPUTS = $(CONTRACT_INPUTS) $(PART_DIR)/scupper_part_fast.lib \
  $(PART_DIR)/scupper_part_fast.reference
$(PART_DIR)/stamps/contract_slow: $(PART_DIR)/scupper_part_slow.lib
$(PART_DIR)/stamps/contract_fast: $(PART_DIR)/scupper_part_fast.lib

# equivalence of the final netlist with the RTL
PART_EQ = $(PART_DIR)/equivalence
part-equivalence: $(PART_DIR)/6_final.odb
	@echo "part: equivalence"
	@rm -rf $(PART_EQ) && mkdir -p $(PART_EQ)/in
	@$(call layout_stage,flow/part/equivalence_netlist.tcl,$(PART_LOGS)/equivalence_netlist.log)
	@$(call equivalence_reference,scupper_part,$(PART_LIBERTY),$(PART_EQ)/in/ref.v,$(PART_RTL),$(PART_LOGS)/equivalence_reference.log)
	@cp -r $(PART_DIR)/1_synth/stages $(PART_EQ)/in/stages
	@$(call equivalence_job,$(PART_LIBERTY),$(PART_EQ)/job.yaml)
	@$(call equivalence_check,$(PART_EQ),job.yaml)

# constraints and taps against the sign-off limits
part-early: $(PART_DIR)/3_2_legal.odb
	signoff run -j $(THREADS) $(PART_CONFIG) --early $(PART_DIR)/3_2_legal.def --out $(BUILD)/signoff_early_part

part-clean:
	rm -rf $(PART_DIR)

FORCE:
