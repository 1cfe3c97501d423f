DESIGN := quetzal_dts
BUFFER_DEPTH ?= 12
THREADS ?= 8
BUILD ?= build/$(DESIGN)
RTL ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/func.sdc constraints/func_scan.sdc constraints/shift.sdc
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
FLOW := flow/$(DESIGN)
PLATFORM := $(FLOW_HOME)/platforms/asap7
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach kind,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind))) \
  $(PLATFORM)/lib/NLDM/fakeram7_2048x39.lib

include tools/tools.mk
.DEFAULT_GOAL := all

export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan global-place place ci-place equivalence early check-floorplan \
  ci pictures cts route gds signoff clean FORCE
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

cts route gds signoff:
	@echo "$@: this stage is not written yet"; exit 1

clean:
	rm -rf $(BUILD)

FORCE:
