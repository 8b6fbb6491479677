# Tool commands for make

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

# synthesis: $(call synthesize,top,output folder,constraints,sources)
synthesize = THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }; grep -h "FLOW-040" $(2)/synth.log

# one layout stage: $(call layout_stage,script,log)
# A constraint that matches nothing is only a warning of the timer, so the
# log is searched for it and the stage fails on it.
# The console, which also carries the tool's own errors, goes beside the log.
layout_stage = $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > $(basename $(2)).console 2>&1 \
  || { grep -h "FAIL\|ERROR\|Error" $(2) $(basename $(2)).console | tail -20; exit 1; }; \
  if grep -h "WARNING STA-[0-9]*\] .* not found" $(2); then echo "FAIL constraint matches nothing"; exit 1; fi

# equivalence reference: $(call equivalence_reference,top,libraries,output,sources,log,black boxes)
# The scan outputs are left out because the RTL ties them low and the
# layout drives them from the chains. Hardened blocks are compared at their pins.
equivalence_reference = $(GATESYN) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach define,$(SYNTH_DEFINES),-D$(define)) \
  $(foreach box,$(6),--blackbox $(box)) \
  --remove-port scan_out -o $(3) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# equivalence job from the template: $(call equivalence_job,libraries,output,top)
equivalence_job = sed "s|LIBERTY|$(foreach lib,$(1),'$(lib)',)|; s|,\]|]|; s|'scupper_part'|'$(or $(3),scupper_part)'|" \
  tools/eqcheck_part.yaml > $(2)

# files that every equivalence run reads, for the stamps of the rules that run one
EQUIVALENCE_TOOL_FILES = tools/tools.mk tools/eqcheck_part.yaml

# equivalence check in its own folder: $(call equivalence_check,folder,job)
# The checker refuses linked paths and inputs beside the job, so it runs in
# the resolved folder with its inputs one level down.
equivalence_check = cd "$$(realpath $(1))" && $(EQCHECK) --config $(2) > eqcheck.log 2>&1; \
  status=$$?; tail -5 eqcheck.log; exit $$status

# four-state simulation of a bench: $(call four_state_sim,top,sources,folder,plusargs)
# The run passes only on exit 0 with BENCH PASS as its verdict.
four_state_sim = mkdir -p $(3) && $(POPPY) sim --top $(1) --timescale 1ns/1ps --threads $(THREADS) $(2) \
  +period_ns=0.941 $(4) > $(3)/sim.log 2>&1; status=$$?; grep -h "BENCH\|Error" $(3)/sim.log | head -20; \
  test $$status -eq 0 && grep -q "^BENCH PASS" $(3)/sim.log

# bench run that records the activity of every signal below a scope:
# $(call activity_sim,top,sources,folder,plusargs,scope,activity file)
# Arrays are recorded too, because registers held in unpacked arrays are
# missing otherwise. The file is moved into place only when the run passes.
activity_sim = mkdir -p $(3) && rm -f $(6) && $(POPPY) sim --top $(1) --timescale 1ns/1ps --threads $(THREADS) $(2) \
  +period_ns=0.941 $(4) +vcd_arrays --activity $(6).run --activity-scope $(5) > $(3)/sim.log 2>&1; \
  status=$$?; grep -h "BENCH\|Error" $(3)/sim.log | head -20; \
  test $$status -eq 0 && grep -q "^BENCH PASS" $(3)/sim.log && mv $(6).run $(6)

# the package's lane count for a simulation: $(call lane_define,lanes)
lane_define = -DSCUPPER_LANES=$(1)

# scan shift of a netlist: $(call scan_shift_sim,top,sources,log,plusargs)
# The bench prints every shift cycle, and the scan check judges the log.
scan_shift_sim = $(POPPY) sim --top scan_shift_tb --threads $(THREADS) -DSCAN_TOP=$(1) $(2) $(4) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }
