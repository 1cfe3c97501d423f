DESIGN := quetzal_dts
BUFFER_DEPTH ?= 12
THREADS ?= 8
BUILD ?= build/$(DESIGN)
RTL ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/func.sdc constraints/func_scan.sdc constraints/shift.sdc
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
FLOW := flow/$(DESIGN)
PYTHON_EXE ?= python3
PLATFORM := $(FLOW_HOME)/platforms/asap7
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach kind,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind))) \
  $(PLATFORM)/lib/NLDM/fakeram7_2048x39.lib

include tools/tools.mk
.DEFAULT_GOAL := all

export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan global-place place ci-place equivalence early check-floorplan \
  ci pictures cts route gds final signoff clean FORCE
.DELETE_ON_ERROR:

all: synth place

# Each stage depends on a stamp that holds the checksum of its inputs' contents.
# The stamp is rewritten only when that checksum changes, so a stage reruns when
# an input changes and not when it is merely touched or rebuilt alike.
define content_stamp
@mkdir -p $(dir $@)
@{ echo $(2); cat $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD)/stamps/synth: FORCE
	$(call content_stamp,$(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk,depth=$(BUFFER_DEPTH))

$(BUILD)/synth/synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,constraints/func.sdc)
	@python3 flow/cell_count.py $(BUILD)/synth/cells.rpt > $(BUILD)/synth/count.txt; \
	  status=$$?; cat $(BUILD)/synth/count.txt; exit $$status

# the netlist that sign-off reads
$(BUILD)/synth.v: $(BUILD)/synth/synth.v
	cp $< $@

synth: $(BUILD)/synth.v

# floorplan, pins, grid, taps and scan flops
$(BUILD)/stamps/floorplan: $(BUILD)/synth/synth.v FORCE
	$(call content_stamp,$(BUILD)/synth/synth.v $(SDC) $(FLOW_LIB) $(FLOW)/setup.tcl $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	@mkdir -p $(BUILD)/logs
	NETLIST=$(BUILD)/synth/synth.v $(call layout,$(FLOW)/floorplan.tcl,$(BUILD)/logs/floorplan.log)

floorplan: $(BUILD)/floorplan.odb

# global placement and scan stitching
$(BUILD)/stamps/global_place: $(BUILD)/floorplan.odb FORCE
	$(call content_stamp,$(BUILD)/floorplan.def $(SDC) $(FLOW_LIB) $(FLOW)/setup.tcl $(FLOW)/global_place.tcl)

$(BUILD)/global_place.odb: $(BUILD)/stamps/global_place
	$(call layout,$(FLOW)/global_place.tcl,$(BUILD)/logs/global_place.log)

global-place: $(BUILD)/global_place.odb

# repair and detailed placement
$(BUILD)/stamps/place: $(BUILD)/global_place.odb FORCE
	$(call content_stamp,$(BUILD)/global_place.def $(SDC) $(FLOW_LIB) $(FLOW)/setup.tcl $(FLOW)/place.tcl)

$(BUILD)/placed.odb: $(BUILD)/stamps/place
	$(call layout,$(FLOW)/place.tcl,$(BUILD)/logs/place.log)
	@grep "^slack placed" $(BUILD)/logs/place.log

place: $(BUILD)/placed.odb

# CI: the flow through global placement, held to its constraints, macros and supplies
ci-place: $(BUILD)/synth.v $(BUILD)/global_place.odb
	MODE=func $(call layout,$(FLOW)/ci_checks.tcl,$(BUILD)/logs/ci_func.log)
	MODE=shift $(call layout,$(FLOW)/ci_checks.tcl,$(BUILD)/logs/ci_shift.log)
	@echo "ci-place: passed"

# equivalence of the last CI netlist with the RTL
EQUIV_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence
equivalence: $(BUILD)/global_place.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v $(call layout,$(FLOW)/equivalence_netlist.tcl,$(BUILD)/logs/equivalence_netlist.log)
	$(call reference,$(EQUIV_DIR)/in/ref.v)
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e "s|LIBERTY|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|; s|THREADS|$(THREADS)|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	$(call equivalence,$(EQUIV_DIR)) || { tail -20 $(EQUIV_DIR)/$(EQUIV_LOG); exit 1; }
	@tail -1 $(EQUIV_DIR)/$(EQUIV_LOG)

# the placed DEF for the early sign-off check
early: $(BUILD)/placed.odb
	@test -f signoff/$(DESIGN).toml || { echo "early: signoff/$(DESIGN).toml is missing"; exit 1; }
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def

check-floorplan: $(BUILD)/placed.odb
	DEF=$(BUILD)/placed.def openroad -exit -no_splash flow/check_floorplan.tcl \
	  > $(BUILD)/logs/check_floorplan.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep "^check" $(BUILD)/logs/check_floorplan.log

# everything that runs on a landing
ci:
	bash .ci/run

pictures: $(BUILD)/placed.odb
	for stage in floorplan placed; do \
	  DEF=$(BUILD)/$$stage.def IMAGE=$(BUILD)/reports/$$stage.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/lib/picture.tcl > $(BUILD)/logs/picture_$$stage.log 2>&1 || exit 1; \
	done

# the routed layout, about 600 pixels wide, without the upper grid
doc/layout.png: $(BUILD)/final.def flow/lib/picture.tcl
	DEF=$< IMAGE=$@ WIDTH=600 HIDDEN="M8 M9 V7 V8" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/lib/picture.tcl > $(BUILD)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/picture_final.log; exit 1; }

# clock trees, repair at both corners, detailed placement
$(BUILD)/stamps/cts: $(BUILD)/placed.odb FORCE
	$(call content_stamp,$(BUILD)/placed.def $(SDC) $(FLOW_LIB) $(FLOW)/setup.tcl $(FLOW)/clock.tcl)

$(BUILD)/cts.odb: $(BUILD)/stamps/cts
	$(call layout,$(FLOW)/clock.tcl,$(BUILD)/logs/cts.log)
	@grep -E "^(tree|slack) cts" $(BUILD)/logs/cts.log

cts: $(BUILD)/cts.odb

# global route, repair, detailed route and fill
$(BUILD)/stamps/route: $(BUILD)/cts.odb FORCE
	$(call content_stamp,$(BUILD)/cts.def $(SDC) $(FLOW_LIB) $(FLOW)/setup.tcl $(FLOW)/route.tcl)

$(BUILD)/routed.odb: $(BUILD)/stamps/route
	$(call layout,$(FLOW)/route.tcl,$(BUILD)/logs/route.log)
	@grep -E "^(tree|slack) routed" $(BUILD)/logs/route.log

route: $(BUILD)/routed.odb

# the final layout and its GDS
# The kit has no layout of the SRAM, so its cell is drawn from its LEF.
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM)/lef/fakeram7_2048x39.lef

$(BUILD)/final.def: $(BUILD)/routed.odb
	cp $(BUILD)/routed.odb $(BUILD)/final.odb
	cp $(BUILD)/routed.v $(BUILD)/final.v
	cp $(BUILD)/routed.def $@

$(BUILD)/final.gds: $(BUILD)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $< --top $(DESIGN) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(foreach lef,$(KIT_LEF),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds)) \
	  --abstract 'fakeram7_2048x39' --out $@ > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/gds.log

gds: $(BUILD)/final.gds

final: synth $(BUILD)/final.gds

# Hand-off views of the final layout as it stands (make final first), which they
# never rebuild. One session writes the abstract and each mode's SDC, and each
# corner's Liberty takes a session of its own, since with several corners loaded
# the fast model gets the slow clock-to-output. The models are timed from a copy
# of the function SDC without set_driving_cell, which write_timing_model would
# count into every arc.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast

.PHONY: views
views: $(VIEWS)/$(DESIGN).v

$(VIEWS)/$(DESIGN).v: $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.spef $(SDC) $(FLOW_LIB) \
  $(FLOW)/setup.tcl $(FLOW)/views.tcl
	@test $(BUILD)/final.gds -nt $(BUILD)/final.odb \
	  || { echo "views: $(BUILD)/final.gds is missing or older than final.odb, run make gds"; exit 1; }
	rm -rf $(VIEWS) && mkdir -p $(VIEWS) $(BUILD)/logs
	sed '/^[[:space:]]*set_driving_cell/d' constraints/func.sdc > $(BUILD)/func_model.sdc
	VIEW=abstract $(call layout,$(FLOW)/views.tcl,$(BUILD)/logs/views_abstract.log)
	for corner in $(VIEW_CORNERS); do \
	  VIEW=$$corner MODEL_SDC=$(BUILD)/func_model.sdc $(call layout,$(FLOW)/views.tcl,$(BUILD)/logs/views_$$corner.log); \
	done
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/final.spef $(VIEWS)/$(DESIGN).spef
	cp $(BUILD)/final.v $@

# The whole sign-off, one run at a time: about 20 minutes and 36 GB.
signoff: final
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/full

# checks beside sign-off, each of which ends in one PASS or FAIL line
CHECKS ?= $(BUILD)/checks
CHECK_DB ?= $(BUILD)/final.odb
CHECK_SPEF ?= $(BUILD)/final.spef
CHECK_SYNTH ?= $(BUILD)/synth.v
CHECK_NETLIST ?= $(BUILD)/final.v
CHECK_CORNERS := slow typical fast

.PHONY: checks check-clocks check-gray check-cells check-xprop check-scan check-sram-markers
checks: check-clocks check-gray check-cells check-xprop check-scan

check-clocks check-gray: check-%:
	@rm -f $(CHECKS)/$*.* && mkdir -p $(CHECKS)
	@for corner in $(CHECK_CORNERS); do \
	  ( CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS)/$*.$$corner.rpt \
	    $(call layout,scripts/check_$*.tcl,$(CHECKS)/$*.$$corner.log) ) \
	    || { echo "check-$*: FAIL (could not run at $$corner, see $(CHECKS)/$*.$$corner.log)"; exit 1; }; \
	done
	@python3 scripts/corner_summary.py check-$* $(foreach corner,$(CHECK_CORNERS),$(CHECKS)/$*.$(corner).rpt) \
	  > $(CHECKS)/$*.txt; status=$$?; tail -1 $(CHECKS)/$*.txt; exit $$status

check-cells:
	@mkdir -p $(CHECKS)
	@( CHECK_DB=$(CHECK_DB) CHECK_OUT=$(CHECKS)/cells.txt $(call layout,scripts/check_cells.tcl,$(CHECKS)/cells.log) > /dev/null ) \
	  || { grep "^check-cells" $(CHECKS)/cells.log || echo "check-cells: FAIL (could not run, see $(CHECKS)/cells.log)"; exit 1; }
	@grep "^check-cells" $(CHECKS)/cells.log

check-xprop:
	@rm -rf $(CHECKS)/xprop && mkdir -p $(CHECKS)/xprop
	@test -f $(CHECK_SYNTH) || { echo "check-xprop: FAIL, $(CHECK_SYNTH) is missing"; exit 1; }
	@printf '%s\n' $(abspath $(RTL) $(wildcard tb/models/*.sv) tests/xprop/xprop_tb.sv) > $(CHECKS)/xprop/rtl.f
	@{ python3 scripts/cell_models.py $(CHECKS)/xprop/cells && \
	  printf '%s\n' $(abspath $(CHECK_SYNTH) tb/models/fakeram7_2048x39.sv tests/xprop/xprop_tb.sv); } > $(CHECKS)/xprop/netlist.f
	@for view in rtl netlist; do \
	  ( $(call simulate,$(CHECKS)/xprop/$$view.f,xprop_tb,$(CHECKS)/xprop/$$view.log) ) && \
	  grep -q "^xprop: PASS" $(CHECKS)/xprop/$$view.log || { echo "check-xprop: FAIL ($$view, see $(CHECKS)/xprop/$$view.log)"; exit 1; }; \
	done
	@echo "check-xprop: PASS (RTL and $(notdir $(CHECK_SYNTH)): $$(sed -n 's/^xprop: PASS, //p' $(CHECKS)/xprop/netlist.log))"

check-scan:
	@rm -rf $(CHECKS)/scan && mkdir -p $(CHECKS)/scan
	@test -f $(CHECK_NETLIST) || { echo "check-scan: FAIL, $(CHECK_NETLIST) is missing"; exit 1; }
	@python3 scripts/scan_chains.py prepare $(CHECK_NETLIST) $(CHECKS)/scan
	@{ python3 scripts/cell_models.py $(CHECKS)/scan/cells && \
	  printf '%s\n' $(abspath $(CHECK_NETLIST) tb/models/fakeram7_2048x39.sv tests/scan/scan_tb.sv); } > $(CHECKS)/scan/files.f
	@( $(call simulate,$(CHECKS)/scan/files.f,scan_tb,$(CHECKS)/scan/sim.log,+stimulus=$(abspath $(CHECKS))/scan/stimulus.txt \
	  +observed=$(abspath $(CHECKS))/scan/observed.txt +cycles=$$(cat $(CHECKS)/scan/cycles.txt)) ) \
	  || { echo "check-scan: FAIL (the simulation failed, see $(CHECKS)/scan/sim.log)"; exit 1; }
	@python3 scripts/scan_chains.py compare $(CHECKS)/scan > $(CHECKS)/scan/compare.txt; status=$$?; \
	  tail -1 $(CHECKS)/scan/compare.txt; exit $$status

# stands in for the drc rule that the SRAM abstract breaks, on the last whole sign-off run
check-sram-markers:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_sram_markers.py --violations build/signoff/full/drc/violations.txt \
	  --def $(BUILD)/final.def --lef $(PLATFORM)/lef/fakeram7_2048x39.lef > $(CHECKS)/sram_markers.txt; \
	  status=$$?; tail -1 $(CHECKS)/sram_markers.txt; exit $$status

# the lane reset assertions: the design passes the runs that reset lanes, and each copy in
# tests/cases/reset, with one RTL file replaced by a planted fault, fails on the named assertions
RESET_RUNS := resets relink midframe
RESET_CASES := write_released_early=write_held write_reset_alone=entered_together \
  read_released_early=held_lane_period,empty_until_write \
  read_pointer_kept=reader.release_empty write_pointer_kept=writer.release_empty
BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])')

.PHONY: check-reset-assertions
check-reset-assertions:
	@rm -rf $(CHECKS)/reset && mkdir -p $(CHECKS)/reset
	@printf '%s\n' $(abspath $(BENCH_SOURCES)) > $(CHECKS)/reset/design.f
	@grep -q "/rtl/" $(CHECKS)/reset/design.f || { echo "check-reset-assertions: FAIL (design.json lists no RTL)"; exit 1; }
	@for entry in design $(RESET_CASES); do \
	  case=$${entry%%=*}; list=$(CHECKS)/reset/$$case.f; \
	  for copy in $$(ls tests/cases/reset/$$case/*.sv 2>/dev/null); do \
	    sed "s|/rtl/$$(basename $$copy)$$|/$$copy|" $(CHECKS)/reset/design.f > $$list; \
	  done; \
	  for run in $(RESET_RUNS); do \
	    ( $(call simulate,$$list,quetzal_dts_tb,$(CHECKS)/reset/$$case.$$run.log,+test=$$run) ) > /dev/null 2>&1; \
	    echo $$? > $(CHECKS)/reset/$$case.$$run.rc; \
	  done; \
	done
	@python3 scripts/reset_cases.py $(CHECKS)/reset "$(RESET_RUNS)" $(RESET_CASES) \
	  > $(CHECKS)/reset/summary.txt; status=$$?; tail -1 $(CHECKS)/reset/summary.txt; exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
