SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# synthesis: $(call synthesize,OUT_DIR,SDC[,SOURCES]), the sources by default $(RTL),
# by the script of SYNTH_SCRIPT (tools/synth_gated.tcl for release 2.1)
SYNTH_SCRIPT ?= tools/synth.tcl
synthesize = $(SYNTH_TOOL) --run-record $(1)/record.json $(SYNTH_SCRIPT) $(DESIGN) $(1) $(2) $(THREADS) $(BUFFER_DEPTH) $(or $(3),$(RTL)) \
  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# layout stage: $(call layout,SCRIPT,LOG)
layout = $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }

# equivalence reference from the RTL, without the scan outputs: $(call reference,OUT)
reference = $(SYNTH_TOOL) ref --top $(DESIGN) -G BUFFER_DEPTH=$(BUFFER_DEPTH) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  --remove-port scan_out --findings $(1).findings -o $(1) $(RTL) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }

# The checker refuses inputs in its working folder and paths through links, so it
# runs in the real build folder with its inputs one level below.
# $(call equivalence,REAL_DIR)
EQUIV_LOG := eqcheck.log
equivalence = cd $(1) && $(EQUIV_TOOL) --config job.yaml > $(EQUIV_LOG) 2>&1
EQUIV_JOB := tools/eqcheck.yaml

.PHONY: eqcheck
eqcheck: equivalence

# Four-state simulation with the timing of the cell models off, on at most THREADS
# threads. A run that takes more than ten minutes counts as hung.
# $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS)
SIM_TOOL := poppy
simulate = timeout 600 $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(THREADS) --build-threads $(THREADS) \
  $(4) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# the same synthesis with every module kept, for the size by unit: $(call unit_synthesize,OUT_DIR,SDC)
unit_synthesize = $(SYNTH_TOOL) tools/unit_size.tcl $(DESIGN) $(1) $(2) $(THREADS) $(BUFFER_DEPTH) $(RTL) \
  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# an RTL tree for a proof against another tree from reset: the reference of the
# one, and the plain gates of the other before optimization, every register kept
# as written. $(call rtl_reference,OUT,SOURCES) and $(call rtl_gates,OUT,SOURCES)
rtl_reference = $(SYNTH_TOOL) ref --top $(DESIGN) -G BUFFER_DEPTH=$(BUFFER_DEPTH) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  --ignore-assertions --findings $(1).findings -o $(1) $(2) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
rtl_gates = $(SYNTH_TOOL) --top $(DESIGN) -G BUFFER_DEPTH=$(BUFFER_DEPTH) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  --ignore-assertions --registers keep --same-polarity --block --threads $(THREADS) --dump blast=$(1) --stop-after blast $(2) \
  > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
EQUIV_RTL_JOB := tools/eqcheck_rtl.yaml

# the same for one unit, in a frame of its own where the proof needs one:
# $(call unit_reference,OUT,TOP,SOURCES[,PARAMETERS]) and
# $(call unit_gates,OUT,TOP,SOURCES[,PARAMETERS[,OPTIONS]]), OPTIONS among keep
# (power-up values kept), block (read as one block) and the name of a reset input
unit_reference = $(SYNTH_TOOL) ref --top $(2) $(foreach parameter,$(4),-G $(parameter)) --ignore-assertions \
  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --findings $(1).findings -o $(1) $(3) > $(1).log 2>&1 \
  || { tail -20 $(1).log; exit 1; }
unit_gates = $(SYNTH_TOOL) --top $(2) $(foreach parameter,$(4),-G $(parameter)) --ignore-assertions \
  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --registers keep $(if $(filter block,$(5)),--block) \
  $(if $(filter keep,$(5)),--keep-power-up) $(foreach reset,$(filter-out keep block,$(5)),--reset $(reset)) --threads $(THREADS) \
  --dump blast=$(1) --stop-after blast $(3) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
EQUIV_UNIT_JOB := tools/eqcheck_unit.yaml
EQUIV_GATES_JOB := tools/eqcheck_gates.yaml
EQUIV_LANES_HINTS := tools/eqcheck_lanes_hints.lec
