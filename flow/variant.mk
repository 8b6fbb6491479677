# Variant of the block
#
# LANES selects the variant that make builds and signs off, from the same RTL:
#   LANES=2  the block (default), in build/, configurations signoff/scupper*.toml
#   LANES=4  the four-lane derivative, in build/l4/, configurations
#            signoff/scupper_l4*.toml
# Each variant has its own build, check and sign-off folders, its own layout
# settings beside the common ones, and its own design descriptions.

LANES ?= 2
ifeq ($(LANES),2)
VARIANT = scupper
BUILD = build
DESIGN_JSON ?= design.json
PART_VARIANT_SETTINGS =
TOP_VARIANT_SETTINGS =
BUMP_VDD_X = 25
else ifeq ($(LANES),4)
VARIANT = scupper_l4
BUILD = build/l4
DESIGN_JSON ?= designs/scupper_l4.json
PART_VARIANT_SETTINGS = flow/part/settings_l4.tcl
TOP_VARIANT_SETTINGS = flow/top/settings_l4.tcl
# The bump array is centred on the 618.6 um die, with VDD columns 9.3 um in
# from both edges. From x = 25 um the east edge lay 44 um past the last VDD
# column, and the output buffers there dropped 2.6%.
BUMP_VDD_X = 9.312
else
$(error LANES is $(LANES); the variants are LANES=2 and LANES=4)
endif

# sign-off configurations and design descriptions of the two levels
PART_CONFIG = signoff/$(VARIANT)_part.toml
TOP_CONFIG = signoff/$(VARIANT).toml
PART_DESIGN_JSON = designs/$(VARIANT)_part.json
SIGNOFF_DIR = $(BUILD)/signoff

# The package's lane count reaches synthesis and the equivalence reference
# as a define. Each variant builds in folders of its own, so the stamps of
# one never see the other's netlists.
SYNTH_DEFINES = SCUPPER_LANES=$(LANES)
export LANES
export SYNTH_DEFINES

# folders and views that the makefiles export, and that follow the variant
VARIANT_EXPORTS = PART_DIR TOP_DIR CHECKS_DIR ECO_DIR TOP_VIEW_DIR HANDOFF_DIR TOP_PART_LEF TOP_PART_LIB \
  TOP_PART_FAST_LIB TOP_PART_CONTRACT_LIB TOP_PART_CONTRACT_FAST_LIB PART_NETLIST TOP_NETLIST
