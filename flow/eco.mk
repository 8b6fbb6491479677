# Functional ECO on the routed top
#
# The release's RTL, bench and layout scripts stay as they are and rebuild
# the base. A late change lives in eco/ as patches that are applied to a
# copy of the sources, and the ECO stage takes the copy's netlist into the
# routed base.

include tools/tools.mk

ECO_DIR ?= $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_TOP_DIR ?= $(ECO_DIR)/top
ECO_LOGS = $(ECO_TOP_DIR)/logs
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_CONFIG ?=
ECO_BASE_SUMS = eco/base.md5
ECO_SPINE_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_SPINE_RTL))
ECO_BOX_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_BOX_RTL))
ECO_SESSION = $(TOP_SESSION) flow/top/stage_reports.tcl flow/eco/edit.tcl flow/eco/eco.tcl $(TOP_PART_FAST_LIB) \
  $(TOP_PART_CONTRACTS)
ECO_EQ = $(ECO_TOP_DIR)/equivalence

# the base's files that eco/base.md5 records
ECO_BASE_FILES = $(PART_DIR)/1_synth.v $(PART_DIR)/6_final.def $(TOP_PART_LEF) $(TOP_PART_LIB) \
  $(TOP_PART_FAST_LIB) $(PART_DIR)/scupper_part_typical.lib $(TOP_DIR)/1_synth.v $(TOP_DIR)/6_final.def

# the stage's own test on the base
ECO_TEST_PATCH = tests/cases/eco_status_raise.patch
ECO_TEST_CONFIG = tests/cases/eco_status_raise.toml
ECO_TEST_DIR = $(BUILD)/eco_test

export ECO_DIR

.PHONY: eco-sources eco-synth eco-base eco-patch eco-equivalence eco-final eco-base-sums eco-test eco-clean

# The GDS and pictures are made by a make of the top's rules on the ECO's
# folder, which must not read these rules again.
ifneq ($(TOP_DIR),$(ECO_TOP_DIR))

# With no patch there is nothing to change, and the base is left alone.
ifeq ($(strip $(ECO_PATCHES)),)

eco-patch eco-equivalence eco-final:
	@echo "eco: no patch in eco/, so the stage has nothing to change and leaves the layout alone"

else

eco-patch: $(ECO_TOP_DIR)/patch.txt
eco-equivalence: $(ECO_TOP_DIR)/equivalence.ok

# Check the sign-off configuration before any step. Without a [frozen]
# table, sign-off would not judge what the ECO must leave alone.
eco-final:
	@test -n "$(ECO_CONFIG)" \
	  || { echo "eco: FAIL ECO_CONFIG names no sign-off configuration; the ECO needs its own, with a [frozen] table"; exit 1; }
	@$(PYTHON) flow/eco/frozen_table.py --ready $(ECO_CONFIG) --out $(ECO_TOP_DIR)/frozen.toml
	@$(MAKE) --no-print-directory $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/6_final.png $(ECO_TOP_DIR)/chains.ok \
	  $(ECO_TOP_DIR)/frozen.ok

endif

eco-sources: $(ECO_DIR)/design.json
eco-synth: $(ECO_TOP_DIR)/1_synth.v
eco-base: $(ECO_TOP_DIR)/base.ok

# content stamps
$(ECO_TOP_DIR)/stamps/%: FORCE
	@mkdir -p $(ECO_TOP_DIR)/stamps $(ECO_LOGS)
	@flow/stamp.sh $@ $(STAMP_INPUTS)

$(ECO_TOP_DIR)/stamps/sources: STAMP_INPUTS = $(ECO_PATCHES) design.json flow/eco/design_json.py \
  $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)
$(ECO_TOP_DIR)/stamps/1_synth: STAMP_INPUTS = $(ECO_DIR)/design.json $(ECO_SPINE_RTL) $(ECO_BOX_RTL) \
  $(TOP_FUNC_SDC) flow/kit.tcl tools/synth.tcl
$(ECO_TOP_DIR)/stamps/values: STAMP_INPUTS = flow/kit.tcl flow/eco/cones.tcl flow/eco/values.tcl \
  $(TOP_DIR)/6_final.odb $(TOP_PART_LEF) $(TOP_PART_LIB)
$(ECO_TOP_DIR)/stamps/patch: STAMP_INPUTS = flow/kit.tcl flow/eco/cones.tcl flow/eco/patch.tcl \
  $(ECO_TOP_DIR)/1_synth.v $(ECO_TOP_DIR)/base.values
$(ECO_TOP_DIR)/stamps/patched: STAMP_INPUTS = $(TOP_SESSION) flow/eco/edit.tcl flow/eco/netlist.tcl \
  $(TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/patch.txt
$(ECO_TOP_DIR)/stamps/equivalence: STAMP_INPUTS = $(ECO_TOP_DIR)/patched.v $(ECO_TOP_DIR)/1_synth.v \
  $(ECO_SRC)/rtl/scupper_pkg.sv $(ECO_BOX_RTL) $(EQUIVALENCE_TOOL_FILES)
$(ECO_TOP_DIR)/stamps/6_final: STAMP_INPUTS = $(ECO_SESSION) $(TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/patch.txt

$(ECO_TOP_DIR)/stamps/1_synth: $(ECO_DIR)/design.json
$(ECO_TOP_DIR)/stamps/values: $(TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/base.ok
$(ECO_TOP_DIR)/stamps/patch: $(ECO_TOP_DIR)/1_synth.v $(ECO_TOP_DIR)/base.values
$(ECO_TOP_DIR)/stamps/patched: $(TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/patch.txt
$(ECO_TOP_DIR)/stamps/equivalence: $(ECO_TOP_DIR)/patched.v $(ECO_TOP_DIR)/1_synth.v
$(ECO_TOP_DIR)/stamps/6_final: $(TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/patch.txt $(TOP_PART_CONTRACTS)

# Copy the release's sources and apply the patches. The ECO's design file
# names the copy.
$(ECO_DIR)/design.json: $(ECO_TOP_DIR)/stamps/sources
	@echo "eco: sources from $(ECO_PATCHES)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "eco: FAIL $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) flow/eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

# Check that the base is the released routed top and partition views,
# byte for byte.
$(ECO_TOP_DIR)/base.ok: $(TOP_DIR)/1_synth.v $(TOP_DIR)/6_final.odb $(TOP_PART_LEF) $(TOP_PART_LIB) \
  $(TOP_PART_FAST_LIB) $(PART_DIR)/scupper_part_typical.lib $(ECO_BASE_SUMS)
	@mkdir -p $(ECO_TOP_DIR)
	@echo "eco: base checksums"
	@md5sum --strict -c $(ECO_BASE_SUMS) \
	  || { echo "eco: FAIL the rebuilt base differs from the released layout (layouts repeat at THREADS=8)"; exit 1; }
	@touch $@

# Synthesize the changed RTL with the release's script and settings.
$(ECO_TOP_DIR)/1_synth.v: $(ECO_TOP_DIR)/stamps/1_synth
	@echo "eco: synthesis of the changed RTL"
	@mkdir -p $(ECO_TOP_DIR)/1_synth
	@SYNTH_BLACKBOXES=scupper_part \
	  $(call synthesize,scupper,$(ECO_TOP_DIR)/1_synth,$(TOP_FUNC_SDC),$(ECO_SPINE_RTL) $(ECO_BOX_RTL))
	@cp $(ECO_TOP_DIR)/1_synth/scupper.v $@

# cone values of the routed base
$(ECO_TOP_DIR)/base.values: $(ECO_TOP_DIR)/stamps/values $(TOP_DIR)/6_final.odb
	@echo "eco: cone values of the routed base"
	@ECO_BASE_DB=$(TOP_DIR)/6_final.odb ECO_VALUES=$@ \
	  $(call layout_stage,flow/eco/values.tcl,$(ECO_LOGS)/values.log)
	@grep -h "^eco:" $(ECO_LOGS)/values.log

# cones of the new netlist that differ, and the cells to copy
$(ECO_TOP_DIR)/patch.txt: $(ECO_TOP_DIR)/stamps/patch $(ECO_TOP_DIR)/1_synth.v $(ECO_TOP_DIR)/base.values
	@echo "eco: patch"
	@rm -f $@
	@ECO_NETLIST=$(ECO_TOP_DIR)/1_synth.v ECO_VALUES=$(ECO_TOP_DIR)/base.values ECO_PATCH=$@ \
	  $(call layout_stage,flow/eco/patch.tcl,$(ECO_LOGS)/patch.log)
	@grep -h "^eco:" $(ECO_LOGS)/patch.log | grep -v "^eco: read"
	@test -s $@ || { echo "eco: FAIL no patch written"; exit 1; }

# the base's netlist with the patch applied, before any layout work
$(ECO_TOP_DIR)/patched.v: $(ECO_TOP_DIR)/stamps/patched $(TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/patch.txt
	@echo "eco: patched netlist of the base"
	@rm -f $@
	@TOP_DIR=$(ECO_TOP_DIR) ECO_BASE_DB=$(TOP_DIR)/6_final.odb ECO_PATCH=$(ECO_TOP_DIR)/patch.txt ECO_PATCHED_NETLIST=$@ \
	  $(call layout_stage,flow/eco/netlist.tcl,$(ECO_LOGS)/patched.log)
	@grep -h "^eco: patch of\|^eco: removed [0-9]* cells" $(ECO_LOGS)/patched.log | sed "s/ that nothing reads:.*/ that nothing reads/"
	@test -s $@ || { echo "eco: FAIL no patched netlist written"; exit 1; }

# Prove the patched netlist equal to the new netlist. The cone values compare
# a few thousand patterns, so a change that none of them shows would
# otherwise reach the layout unpatched. Any answer but equal stops the stage.
$(ECO_TOP_DIR)/equivalence.ok: $(ECO_TOP_DIR)/stamps/equivalence $(ECO_TOP_DIR)/patched.v $(ECO_TOP_DIR)/1_synth.v
	@echo "eco: equivalence of the patched netlist and the new netlist"
	@rm -f $@ && rm -rf $(ECO_EQ) && mkdir -p $(ECO_EQ)/in
	@$(call equivalence_reference,scupper,$(TOP_LIBERTY),$(ECO_EQ)/in/ref.v,$(ECO_SRC)/rtl/scupper_pkg.sv $(ECO_BOX_RTL) $(ECO_TOP_DIR)/1_synth.v,$(ECO_LOGS)/equivalence_reference.log,scupper_part)
	@cp $(ECO_TOP_DIR)/patched.v $(ECO_EQ)/in/net.v
	@cp -r $(ECO_TOP_DIR)/1_synth/stages $(ECO_EQ)/in/stages
	@$(call equivalence_job,$(TOP_LIBERTY),$(ECO_EQ)/job.yaml,scupper)
	@start=$$(date +%s); ( $(call equivalence_check,$(ECO_EQ),job.yaml) ); status=$$?; \
	  echo "eco: equivalence took $$(( $$(date +%s) - start )) s, exit status $$status"; \
	  test $$status -eq 0 || { echo "eco: FAIL the patched netlist is not proved equal to the new netlist"; exit 1; }
	@touch $@

# the ECO stage on the routed base, once the patch is proved
$(ECO_TOP_DIR)/6_final.odb: $(ECO_TOP_DIR)/stamps/6_final $(TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/patch.txt \
  $(ECO_TOP_DIR)/equivalence.ok
	@echo "eco: stage on the routed base"
	@start=$$(date +%s); \
	  TOP_DIR=$(ECO_TOP_DIR) ECO_BASE_DB=$(TOP_DIR)/6_final.odb ECO_PATCH=$(ECO_TOP_DIR)/patch.txt \
	  $(call layout_stage,flow/eco/eco.tcl,$(ECO_LOGS)/6_final.log); \
	  echo "eco_seconds $$(( $$(date +%s) - start ))" >> $(ECO_TOP_DIR)/reports/eco.rpt
	@grep -h "^eco: added\|^eco: timing repair\|^eco: router violations\|^flow: eco_.*wns" $(ECO_LOGS)/6_final.log
	@grep -h "^cone_end \|^cells_\|^fill_removed [0-9]*$$\|^nets_rerouted \|^eco_before_\|^eco_after_\|^eco_seconds " \
	  $(ECO_TOP_DIR)/reports/eco.rpt | sed "s/^/eco: /"

# GDS and pictures by the top's own rules, on the ECO's folder
$(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/6_final.png: $(ECO_TOP_DIR)/6_final.odb $(TOP_PART_GDS)
	@$(MAKE) --no-print-directory TOP_DIR=$(ECO_TOP_DIR) -o $(ECO_TOP_DIR)/6_final.odb \
	  $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/6_final.png

# The scan chains keep every register in its place: the chains traced
# through the ECO's netlist equal those of the base.
$(ECO_TOP_DIR)/chains.ok: $(ECO_TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.odb flow/eco/chains.py
	@echo "eco: scan chains against the base"
	@$(PYTHON) flow/eco/chains.py --base $(TOP_DIR)/6_final.v --eco $(ECO_TOP_DIR)/6_final.v \
	  --block $(PART_DIR)/6_final.v --patch $(ECO_TOP_DIR)/patch.txt \
	  --lef $(shell tclsh flow/kit_files.tcl lefs scupper) $(TOP_PART_LEF) \
	  > $(ECO_LOGS)/chains.log 2>&1 || { tail -5 $(ECO_LOGS)/chains.log; exit 1; }
	@tail -2 $(ECO_LOGS)/chains.log
	@touch $@

# Write the [frozen] table of the cells that this run of the stage removed,
# and check that the ECO's sign-off configuration holds it or includes it.
$(ECO_TOP_DIR)/frozen.ok: $(ECO_TOP_DIR)/6_final.odb $(ECO_CONFIG) flow/eco/frozen_table.py
	@rm -f $@
	@$(PYTHON) flow/eco/frozen_table.py $(ECO_TOP_DIR)/reports/eco.rpt $(TOP_DIR)/6_final.def \
	  --out $(ECO_TOP_DIR)/frozen.toml --check $(ECO_CONFIG)
	@touch $@

# Run the test patch through the whole stage in its own folder, then the
# sign-off checks of equivalence and of the frozen base on the result.
eco-test:
	@$(MAKE) --no-print-directory eco-final ECO_PATCHES=$(ECO_TEST_PATCH) ECO_DIR=$(ECO_TEST_DIR) \
	  ECO_TOP_DIR=$(ECO_TEST_DIR)/top ECO_CONFIG=$(ECO_TEST_CONFIG)
	$(SIGNOFF) run -j $(THREADS) $(ECO_TEST_CONFIG) --only equiv,frozen --out $(BUILD)/signoff_eco_test

endif

# Record the base's checksums, so that the stage takes only this base.
eco-base-sums: $(TOP_DIR)/6_final.odb $(PART_DIR)/6_final.odb $(TOP_PART_LEF) $(TOP_PART_LIB) \
  $(TOP_PART_FAST_LIB) $(PART_DIR)/scupper_part_typical.lib
	md5sum $(ECO_BASE_FILES) > $(ECO_BASE_SUMS).new
	@mv $(ECO_BASE_SUMS).new $(ECO_BASE_SUMS)
	@echo "eco: wrote $(ECO_BASE_SUMS) for $(words $(ECO_BASE_FILES)) files of the base"

eco-clean:
	rm -rf $(ECO_DIR) $(ECO_TEST_DIR)
