DESIGN := quetzal_dts
BUFFER_DEPTH ?= 12
THREADS ?= 8
BUILD ?= build/$(DESIGN)
RTL ?= $(sort $(wildcard rtl/*.sv))
# the function constraints that synthesis and the layout flow read, and the spare
# cells that the floorplan adds (none unless a release names its script)
FLOW_FUNC_SDC ?= constraints/func.sdc
SPARES ?=
export FLOW_FUNC_SDC
export FLOW_SPARES := $(SPARES)
SDC := $(FLOW_FUNC_SDC) constraints/func_scan.sdc constraints/shift.sdc
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
FLOW ?= flow/$(DESIGN)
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
@new=$@.$$$$.new; { echo $(2); cat $(1); } | sha256sum > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
$(BUILD)/stamps/synth: FORCE
	$(call content_stamp,$(RTL) $(FLOW_FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,depth=$(BUFFER_DEPTH))

$(BUILD)/synth/synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,$(FLOW_FUNC_SDC))
	@python3 flow/cell_count.py $(BUILD)/synth/cells.rpt > $(BUILD)/synth/count.txt; \
	  status=$$?; cat $(BUILD)/synth/count.txt; exit $$status

# the netlist that sign-off reads
$(BUILD)/synth.v: $(BUILD)/synth/synth.v
	cp $< $@

synth: $(BUILD)/synth.v

# size by unit, from the same synthesis with every module kept; writes the plan's table
.PHONY: unit-size
unit-size: $(BUILD)/synth/synth.v scripts/unit_size.py
	@rm -rf $(BUILD)/units && mkdir -p $(BUILD)/units
	$(call unit_synthesize,$(BUILD)/units,constraints/func.sdc)
	python3 scripts/unit_size.py $(BUILD)/units/synth.v \
	  --flat-cells $$(awk '/ cells$$/ { print $$1; exit }' $(BUILD)/synth/cells.rpt) \
	  --run "make unit-size at BUFFER_DEPTH $(BUFFER_DEPTH)" > doc/unit_size.rst

# floorplan, pins, grid, taps and scan flops
$(BUILD)/stamps/floorplan: $(BUILD)/synth/synth.v FORCE
	$(call content_stamp,$(BUILD)/synth/synth.v $(SDC) $(FLOW_LIB) $(FLOW)/setup.tcl $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl $(SPARES))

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

FLOORPLAN_CHECK ?= $(if $(wildcard $(FLOW)/check_floorplan.tcl),$(FLOW)/check_floorplan.tcl,flow/check_floorplan.tcl)
check-floorplan: $(BUILD)/placed.odb
	DEF=$(BUILD)/placed.def openroad -exit -no_splash $(FLOORPLAN_CHECK) \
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

# power recovery by sizing on the routed layout, for a release that names it as
# its last stage
$(BUILD)/stamps/resize: $(BUILD)/routed.odb FORCE
	$(call content_stamp,$(BUILD)/routed.def $(SDC) $(FLOW_LIB) $(FLOW)/setup.tcl $(FLOW)/resize.tcl)

$(BUILD)/resized.odb: $(BUILD)/stamps/resize
	$(call layout,$(FLOW)/resize.tcl,$(BUILD)/logs/resize.log)
	@grep -E "^(resize:|slack resized)" $(BUILD)/logs/resize.log

.PHONY: resize
resize: $(BUILD)/resized.odb

FINAL_STAGE ?= routed
$(BUILD)/final.def: $(BUILD)/$(FINAL_STAGE).odb
	cp $(BUILD)/$(FINAL_STAGE).odb $(BUILD)/final.odb
	cp $(BUILD)/$(FINAL_STAGE).v $(BUILD)/final.v
	$(if $(filter-out routed,$(FINAL_STAGE)),cp $(BUILD)/$(FINAL_STAGE).spef $(BUILD)/final.spef)
	cp $(BUILD)/$(FINAL_STAGE).def $@

# $(call merge_gds,DEF,GDS,LOG)
merge_gds = $(PYTHON_EXE) flow/merge_gds.py --def $(1) --top $(DESIGN) --tech $(PLATFORM)/KLayout/asap7.lyt \
  $(foreach lef,$(KIT_LEF),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds)) \
  --abstract 'fakeram7_2048x39' --out $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; tail -1 $(3)

$(BUILD)/final.gds: $(BUILD)/final.def flow/merge_gds.py
	@$(call merge_gds,$<,$@,$(BUILD)/logs/gds.log)

gds: $(BUILD)/final.gds

final: synth $(BUILD)/final.gds

# The ECO round on the routed layout of 1.0 with the committed empty edit list,
# timed with the parasitics that sign-off extracted from it (make signoff). It
# never rebuilds the layout, since the parasitics belong to the one that sign-off
# read, writes eco.* alone, and fails unless its DEF equals the routed one.
ECO_NONE := tests/cases/eco_none.tcl
ECO_PARASITICS ?= build/signoff/full/parasitics

.PHONY: eco-none
eco-none:
	@for file in $(BUILD)/routed.odb $(ECO_NONE) $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef; do \
	  test -f $$file || { echo "eco-none: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/logs
	SPEF_SLOW=$(ECO_PARASITICS)/SS.spef SPEF_FAST=$(ECO_PARASITICS)/FF.spef ECO_EDITS=$(ECO_NONE) \
	  $(call layout,$(FLOW)/eco.tcl,$(BUILD)/logs/eco.log)
	@grep -E "^(scene|eco:)" $(BUILD)/logs/eco.log
	@cmp -s $(BUILD)/eco.def $(BUILD)/routed.def \
	  || { echo "eco-none: FAIL, the round without edits changed the layout (eco.def against routed.def)"; exit 1; }
	@echo "eco-none: PASS, eco.def equals routed.def"

# Release 1.1 is an ECO on the routed layout of 1.0. Its RTL and constraints are
# copies of the committed ones with the patches in eco/ applied, which leaves the
# 1.0 files, and make's 1.0 database, as they are.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/constraints.patch
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))

$(ECO_BUILD)/stamps/src: FORCE
	$(call content_stamp,$(RTL) $(SDC) $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# the patched RTL, synthesized as 1.0 was; the reference of the ECO's equivalence
$(ECO_BUILD)/synth/synth.v: $(ECO_SRC)/patched tools/synth.tcl tools/tools.mk
	@mkdir -p $(ECO_BUILD)/synth
	$(call synthesize,$(ECO_BUILD)/synth,$(ECO_SRC)/constraints/func.sdc,$(ECO_RTL))
	@python3 flow/cell_count.py $(ECO_BUILD)/synth/cells.rpt > $(ECO_BUILD)/synth/count.txt; \
	  status=$$?; cat $(ECO_BUILD)/synth/count.txt; exit $$status

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth/synth.v
	cp $< $@

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth.v

# the cones of the changed registers, as edits of the routed layout
$(ECO_BUILD)/cones.tcl: $(BUILD)/synth.v $(ECO_BUILD)/synth.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(BUILD)/synth.v --new $(ECO_BUILD)/synth.v \
	  $(foreach lib,$(EQUIV_LIBS),--liberty $(lib)) --tcl $@ > $(ECO_BUILD)/cones.txt \
	  || { cat $(ECO_BUILD)/cones.txt; rm -f $@; exit 1; }
	@cat $(ECO_BUILD)/cones.txt

# The 1.1 round on the routed database of 1.0, timed with the parasitics that
# sign-off extracted from 1.0 and with the 1.1 constraints. It starts only from
# the routed DEF of release 1.0, whose gates the round and sign-off's frozen
# check name.
$(ECO_BUILD)/stamps/eco: $(BUILD)/routed.odb $(ECO_BUILD)/cones.tcl FORCE
	@sha256sum --quiet -c eco/start.sha256 \
	  || { echo "eco: $(BUILD)/routed.def is not the routed layout of release 1.0 (eco/start.sha256)"; exit 1; }
	@for file in $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef; do \
	  test -f $$file || { echo "eco: $$file is missing, run the 1.0 sign-off first"; exit 1; }; \
	done
	$(call content_stamp,$(BUILD)/routed.def $(ECO_BUILD)/cones.tcl eco/edits.tcl $(ECO_SRC)/constraints/func.sdc \
	  $(SDC) $(FLOW_LIB) $(FLOW)/setup.tcl $(FLOW)/eco.tcl $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)

$(ECO_BUILD)/eco.def: $(ECO_BUILD)/stamps/eco
	@mkdir -p $(ECO_BUILD)/logs
	SPEF_SLOW=$(ECO_PARASITICS)/SS.spef SPEF_FAST=$(ECO_PARASITICS)/FF.spef ECO_EDITS=eco/edits.tcl \
	  ECO_CONES=$(ECO_BUILD)/cones.tcl ECO_SDC=$(ECO_SRC)/constraints/func.sdc ECO_OUT=$(ECO_BUILD) \
	  $(call layout,$(FLOW)/eco.tcl,$(ECO_BUILD)/logs/eco.log)
	@grep -E "^(scene|eco:)" $(ECO_BUILD)/logs/eco.log

$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco.def
	cp $(ECO_BUILD)/eco.odb $(ECO_BUILD)/final.odb
	cp $(ECO_BUILD)/eco.v $(ECO_BUILD)/final.v
	cp $(ECO_BUILD)/eco.spef $(ECO_BUILD)/final.spef
	cp $(ECO_BUILD)/eco.def $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/merge_gds.py
	$(call merge_gds,$<,$@,$(ECO_BUILD)/logs/gds.log)

.PHONY: eco
eco: $(ECO_BUILD)/final.gds

# Speed grade 1200 is release 1.1 with core_clk at 1.2 GHz. Its constraints are a
# copy of the 1.1 function constraints with grade1200/constraints.patch applied,
# so that the files that 1.0 and 1.1 hash stay as they are.
G12_BUILD := build/grade1200
G12_SRC := $(G12_BUILD)/src
G12_SDC := $(G12_SRC)/constraints/func.sdc

$(G12_BUILD)/stamps/src: FORCE
	$(call content_stamp,$(RTL) $(SDC) $(ECO_PATCHES) grade1200/constraints.patch)

$(G12_SRC)/patched: $(G12_BUILD)/stamps/src $(ECO_SRC)/patched
	rm -rf $(G12_SRC) && mkdir -p $(G12_SRC)
	cp -r $(ECO_SRC)/constraints $(G12_SRC)/
	patch -s -p1 -d $(G12_SRC) < grade1200/constraints.patch
	touch $@

.PHONY: g12-src
g12-src: $(G12_SRC)/patched

# The 1200 round on the routed layout of 1.1, timed with the parasitics that
# sign-off extracted from 1.1 and with the 1200 constraints. It starts only from
# the routed DEF of release 1.1.
G12_PARASITICS ?= build/signoff/eco/parasitics

$(G12_BUILD)/stamps/round: $(ECO_BUILD)/final.def $(G12_SRC)/patched FORCE
	@sha256sum --quiet -c grade1200/start.sha256 \
	  || { echo "grade1200: $(ECO_BUILD)/final.def is not the routed layout of release 1.1 (grade1200/start.sha256)"; exit 1; }
	@for file in $(G12_PARASITICS)/SS.spef $(G12_PARASITICS)/FF.spef; do \
	  test -f $$file || { echo "grade1200: $$file is missing, run the 1.1 sign-off first"; exit 1; }; \
	done
	$(call content_stamp,$(ECO_BUILD)/final.def $(G12_SDC) grade1200/edits.tcl $(SDC) $(FLOW_LIB) \
	  $(FLOW)/setup.tcl $(FLOW)/grade1200.tcl $(G12_PARASITICS)/SS.spef $(G12_PARASITICS)/FF.spef)

$(G12_BUILD)/grade1200.def: $(G12_BUILD)/stamps/round
	@mkdir -p $(G12_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) SPEF_SLOW=$(G12_PARASITICS)/SS.spef SPEF_FAST=$(G12_PARASITICS)/FF.spef \
	  G12_SDC=$(G12_SDC) G12_EDITS=grade1200/edits.tcl G12_OUT=$(G12_BUILD) \
	  $(call layout,$(FLOW)/grade1200.tcl,$(G12_BUILD)/logs/round.log)
	@grep -E "^(scene|class|grade1200:|swap: [0-9])" $(G12_BUILD)/logs/round.log

$(G12_BUILD)/final.def: $(G12_BUILD)/grade1200.def
	cp $(G12_BUILD)/grade1200.odb $(G12_BUILD)/final.odb
	cp $(G12_BUILD)/grade1200.v $(G12_BUILD)/final.v
	cp $(G12_BUILD)/grade1200.spef $(G12_BUILD)/final.spef
	cp $(G12_BUILD)/grade1200.def $@

$(G12_BUILD)/final.gds: $(G12_BUILD)/final.def flow/merge_gds.py
	$(call merge_gds,$<,$@,$(G12_BUILD)/logs/gds.log)

.PHONY: grade1200
grade1200: $(G12_BUILD)/final.gds

# the routed layout of 1.1 under the 1200 constraints, timed by sign-off and by
# make margins, before the round; both report the paths that miss, so neither
# failure stops the target
.PHONY: grade1200-before
grade1200-before: $(G12_SRC)/patched
	@sha256sum --quiet -c grade1200/start.sha256 \
	  || { echo "grade1200-before: $(ECO_BUILD)/final.def is not the routed layout of release 1.1"; exit 1; }
	-signoff run signoff/$(DESIGN)_1200.toml --only timing -D layout=$(ECO_BUILD) -j $(THREADS) \
	  --out build/signoff/grade1200-before
	-$(MAKE) CHECK_DB=$(ECO_BUILD)/final.odb CHECKS=$(G12_BUILD)/before MARGIN_SPEF=build/signoff/grade1200-before/parasitics \
	  MARGIN_SDC=build/signoff/grade1200-before/timing margins

# Release 1.3 is a new layout of the 1.1 RTL with spare cells, synthesized and
# optimized with the 1200 constraints. It runs the stage rules above in a build
# of its own, which leaves the stamps of 1.0 as they are.
R13_BUILD := build/r13
R13_SPARES := flow/quetzal_dts/spares.tcl
R13_VARS = BUILD=$(R13_BUILD) RTL="$(ECO_RTL)" FLOW_FUNC_SDC=$(G12_SDC) SPARES=$(R13_SPARES)

.PHONY: r13 r13-synth r13-place r13-cts r13-route
r13-synth r13-place r13-cts r13-route: r13-%: $(G12_SRC)/patched
	$(MAKE) $(R13_VARS) $*

r13: $(G12_SRC)/patched
	$(MAKE) $(R13_VARS) final

# Release 1.4 is a metal-only ECO on the routed layout of 1.3. Its RTL and bench
# are copies of the 1.1 RTL and of the testbench with the patches in eco/r14
# applied, so that the files of 1.0 to 1.3 stay as they are.
R14_BUILD := build/r14
R14_SRC := $(R14_BUILD)/src
R14_PATCHES := eco/r14/rtl.patch eco/r14/bench.patch
R14_RTL = $(addprefix $(R14_SRC)/,$(RTL))
TB_FILES := $(sort $(wildcard tb/*.sv tb/models/*.sv))

$(R14_BUILD)/stamps/src: FORCE
	$(call content_stamp,$(RTL) $(SDC) $(ECO_PATCHES) $(TB_FILES) $(R14_PATCHES))

$(R14_SRC)/patched: $(R14_BUILD)/stamps/src $(ECO_SRC)/patched
	rm -rf $(R14_SRC) && mkdir -p $(R14_SRC)
	cp -r $(ECO_SRC)/rtl tb $(R14_SRC)/
	for patch in $(R14_PATCHES); do patch -s -p1 -d $(R14_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: r14-src
r14-src: $(R14_SRC)/patched

# the 1.4 RTL, synthesized as 1.3 was; the reference of the round's equivalence
$(R14_BUILD)/synth/synth.v: $(R14_SRC)/patched $(G12_SRC)/patched tools/synth.tcl tools/tools.mk
	@mkdir -p $(R14_BUILD)/synth
	$(call synthesize,$(R14_BUILD)/synth,$(G12_SDC),$(R14_RTL))
	@python3 flow/cell_count.py $(R14_BUILD)/synth/cells.rpt > $(R14_BUILD)/synth/count.txt; \
	  status=$$?; cat $(R14_BUILD)/synth/count.txt; exit $$status

$(R14_BUILD)/synth.v: $(R14_BUILD)/synth/synth.v
	cp $< $@

.PHONY: r14-synth
r14-synth: $(R14_BUILD)/synth.v

# The 1.4 round on the routed layout of 1.3: the spare cells that the assignment
# names are rewired, and the nets whose pins changed are routed again. It starts
# only from the routed DEF of release 1.3. Routing does not depend on the
# constraints, which serve the round's own report.
R14_ASSIGN := eco/r14/assignment.csv

$(R14_BUILD)/stamps/eco: FORCE
	@test -f $(R13_BUILD)/final.odb || { echo "r14: $(R13_BUILD)/final.odb is missing, run make r13"; exit 1; }
	@sha256sum --quiet -c eco/r14/start.sha256 \
	  || { echo "r14: $(R13_BUILD)/final.def is not the routed layout of release 1.3 (eco/r14/start.sha256)"; exit 1; }
	$(call content_stamp,$(R13_BUILD)/final.def $(R14_ASSIGN) $(G12_SDC) $(SDC) $(FLOW_LIB) $(FLOW)/setup.tcl \
	  $(FLOW)/spare_eco.tcl)

$(R14_BUILD)/eco.def: $(R14_BUILD)/stamps/eco $(G12_SRC)/patched
	@mkdir -p $(R14_BUILD)/logs
	BUILD_DIR=$(R14_BUILD) FLOW_FUNC_SDC=$(G12_SDC) ECO_START=$(R13_BUILD)/final.odb ECO_ASSIGN=$(R14_ASSIGN) \
	  ECO_OUT=$(R14_BUILD) $(call layout,$(FLOW)/spare_eco.tcl,$(R14_BUILD)/logs/eco.log)
	@grep -E "^(slack eco|spare_eco:)" $(R14_BUILD)/logs/eco.log

$(R14_BUILD)/final.def: $(R14_BUILD)/eco.def
	cp $(R14_BUILD)/eco.odb $(R14_BUILD)/final.odb
	cp $(R14_BUILD)/eco.v $(R14_BUILD)/final.v
	cp $(R14_BUILD)/eco.spef $(R14_BUILD)/final.spef
	cp $(R14_BUILD)/eco.def $@

$(R14_BUILD)/final.gds: $(R14_BUILD)/final.def flow/merge_gds.py
	@$(call merge_gds,$<,$@,$(R14_BUILD)/logs/gds.log)

.PHONY: r14
r14: $(R14_BUILD)/final.gds $(R14_BUILD)/synth.v

# the 1.4 layout, and the used spare cells marked around the register file with
# the wires of the nets that the round routed again
R14_USED = $(shell awk -F, '$$1 ~ /^spare_/ { print $$1 }' $(R14_ASSIGN) | sort -u)
R14_PICTURE = DEF=$(R14_BUILD)/final.def QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/picture.tcl
.PHONY: r14-pictures
r14-pictures:
	@test -f $(R14_BUILD)/final.def || { echo "r14-pictures: $(R14_BUILD)/final.def is missing, run make r14"; exit 1; }
	IMAGE=doc/layout_14.png WIDTH=600 HIDDEN="M8 M9 V7 V8" $(R14_PICTURE) > $(R14_BUILD)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(R14_BUILD)/logs/picture_final.log; exit 1; }
	IMAGE=doc/eco_14.png WIDTH=600 AREA="0 0 80 180" HIDDEN="M8 M9 V7 V8" WIRES_OF=$(R14_BUILD)/reports/rerouted.txt \
	  NO_CELLS=1 MARK="$(R14_USED)" $(R14_PICTURE) \
	  > $(R14_BUILD)/logs/picture_eco.log 2>&1 || { tail -20 $(R14_BUILD)/logs/picture_eco.log; exit 1; }

# Every path launched or captured on a clock leaf that the round touched, and
# every path through a net that it added, before (1.3) and after (1.4), on each
# layout's own extraction: setup at SS and hold at FF, in function at both clocks
# and in shift. It fails on a negative slack, a sink that lost its paths, or a
# report that is missing or cut short.
R14_LEAVES = $(shell awk -F, '$$2 == "CLK" { print $$3 }' $(R14_ASSIGN) | sort -u)
R14_LEAF_RUNS := func_1125:$(ECO_SRC)/constraints/func.sdc func_1200:$(G12_SDC) shift:constraints/shift.sdc
.PHONY: r14-leaves
r14-leaves: $(R14_BUILD)/final.def
	@rm -rf $(R14_BUILD)/leaves && mkdir -p $(R14_BUILD)/leaves
	@for release in 13:$(R13_BUILD) 14:$(R14_BUILD); do \
	  tag=$${release%%:*}; build=$${release#*:}; \
	  for run in $(R14_LEAF_RUNS); do \
	    mode=$${run%%:*}; sdc=$${run#*:}; \
	    for side in slow:setup fast:hold; do \
	      corner=$${side%%:*}; check=$${side#*:}; out=$(R14_BUILD)/leaves/$$tag.$$mode.$$check; \
	      ( CHECK_DB=$$build/final.odb CHECK_SPEF=$$build/final.spef CHECK_CORNER=$$corner CHECK_SIDE=$$check \
	        CHECK_SDC=$$sdc CHECK_OUT=$$out.rpt CHECK_PATHS=$$out.paths ECO_LEAVES="$(R14_LEAVES)" \
	        $(call layout,scripts/eco_leaves.tcl,$$out.log) ) \
	        || { echo "r14-leaves: FAIL (could not run $$tag $$mode $$check, see $$out.log)"; exit 1; }; \
	    done; \
	  done; \
	done
	@python3 scripts/eco_leaves.py --before-tag 13 --after-tag 14 $(R14_BUILD)/leaves > $(R14_BUILD)/leaves/table.txt; \
	  status=$$?; cat $(R14_BUILD)/leaves/table.txt; exit $$status

# the routed layout, and the same with every spare cell drawn 2 um larger as a
# blockage over the bare floorplan
R13_PICTURE = DEF=$(R13_BUILD)/final.def WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/picture.tcl
.PHONY: r13-pictures
r13-pictures:
	@test -f $(R13_BUILD)/final.def || { echo "r13-pictures: $(R13_BUILD)/final.def is missing, run make r13"; exit 1; }
	IMAGE=doc/layout_13.png HIDDEN="M8 M9 V7 V8" $(R13_PICTURE) > $(R13_BUILD)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(R13_BUILD)/logs/picture_final.log; exit 1; }
	IMAGE=doc/spares_13.png HIDDEN="$(foreach n,1 2 3 4 5 6 7 8 9,M$(n)) $(foreach n,0 1 2 3 4 5 6 7 8,V$(n))" MARK="spare_*" \
	  $(R13_PICTURE) > $(R13_BUILD)/logs/picture_spares.log 2>&1 || { tail -20 $(R13_BUILD)/logs/picture_spares.log; exit 1; }

# The checks beside sign-off on the 1.3 build at both clocks: at 1.125 GHz with
# the 1.1 constraints against the whole sign-off run of quetzal_dts_13, and at
# 1.2 GHz with the 1200 constraints against that of quetzal_dts_13_1200.
R13_CHECK_VARS = CHECK_DB=$(R13_BUILD)/final.odb CHECK_SPEF=$(R13_BUILD)/final.spef CHECK_SYNTH=$(R13_BUILD)/synth.v \
  CHECK_NETLIST=$(R13_BUILD)/final.v CHECK_DEF=$(R13_BUILD)/final.def
R13_AT_1125 = CHECKS=$(R13_BUILD)/checks CHECK_SDC=$(ECO_SRC)/constraints/func.sdc SIGNOFF_RUN=build/signoff/r13 \
  MARGIN_SPEF=build/signoff/r13/parasitics MARGIN_SDC=build/signoff/r13/timing
R13_AT_1200 = CHECKS=$(R13_BUILD)/checks_1200 CHECK_SDC=$(G12_SDC) SIGNOFF_RUN=build/signoff/r13_1200 \
  MARGIN_SPEF=build/signoff/r13_1200/parasitics MARGIN_SDC=build/signoff/r13_1200/timing GRAY_PERIOD=833.33
R13_VIEWS_1125 = VIEW_BUILD=$(R13_BUILD) VIEW_SDC=$(ECO_SRC)/constraints/func.sdc VIEW_TAG=_1125
R13_VIEWS_1200 = VIEW_BUILD=$(R13_BUILD) VIEW_SDC=$(G12_SDC) VIEW_TAG=_1200 AXI_PERIOD=833.33 AXI_CORE_UNCERTAINTY=25 \
  AXI_CFG_UNCERTAINTY=50

.PHONY: r13-checks
r13-checks: r13
	$(MAKE) $(R13_CHECK_VARS) $(R13_AT_1125) RTL="$(ECO_RTL)" checks check-sram-markers margins \
	  check-spares check-spares-faults check-clocks-faults
	$(MAKE) $(R13_VIEWS_1125) views check-views check-views-faults check-axi-model
	$(MAKE) CHECKS=$(R13_BUILD)/checks check-reset-assertions
	$(MAKE) $(R13_CHECK_VARS) $(R13_AT_1200) RTL="$(ECO_RTL)" checks check-sram-markers margins
	$(MAKE) $(R13_VIEWS_1200) views check-views check-views-faults check-axi-model
	$(MAKE) CHECKS=$(R13_BUILD)/checks_1200 RESET_PERIOD_NS=0.83333 check-reset-assertions

# Release 1.4 puts spare cells to use. A spare is left out of a check only while
# every input of it is on a tie net of its own group and its output reaches no
# other pin, and a tie cell only while its net reaches inputs of free spares of
# its own group alone (flow/lib/spares.tcl and spare_free in
# scripts/spare_report.py). Any other spare is checked as a functional cell.
# SPARE_RULE=name brings back the rule of 1.3, which leaves out every spare_*
# instance by name.
#
# check-spare-use-faults: on SPARE_USE_DB, a database with spare flops in use,
# check-clocks must keep every used spare flop in its domain, and under
# SPARE_RULE=name must fail at every corner on one of them. Without
# SPARE_USE_DB, tests/cases/spare_use.tcl puts the free spare flop nearest
# SPARE_USE_REGISTER to use in a copy of CHECK_DB, clocked from that register's
# leaf net and fed from its D net.
SPARE_USE_FAULTS = $(CHECKS)/spare_use_faults
SPARE_USE_DB ?=
SPARE_USE_REGISTER ?= registers.irq_reg$$_DFF_P_
SPARE_USE_FLOP ?=
# a DEF and a netlist of the database that the target builds, where named
SPARE_USE_FAULT_DEF ?=
SPARE_USE_FAULT_NETLIST ?=
spare_use_database = SPARE_USE_IN=$(CHECK_DB) SPARE_USE_OUT=$(SPARE_USE_FAULTS)/used.odb \
  SPARE_USE_REGISTER='$(SPARE_USE_REGISTER)' SPARE_USE_FLOP='$(SPARE_USE_FLOP)' SPARE_USE_DEF='$(SPARE_USE_FAULT_DEF)' \
  SPARE_USE_NETLIST='$(SPARE_USE_FAULT_NETLIST)' $(call layout,tests/cases/spare_use.tcl,$(SPARE_USE_FAULTS)/used.log)
spare_use_clocks = $(MAKE) --no-print-directory CHECK_DB=$(or $(SPARE_USE_DB),$(SPARE_USE_FAULTS)/used.odb) \
  CHECK_SPEF=$(CHECK_SPEF) CHECKS=$(SPARE_USE_FAULTS)/$(1) SPARE_RULE=$(1) check-clocks > $(SPARE_USE_FAULTS)/$(1).txt 2>&1

.PHONY: check-spare-use-faults
check-spare-use-faults:
	@rm -rf $(SPARE_USE_FAULTS) && mkdir -p $(SPARE_USE_FAULTS)
	@if [ -n "$(SPARE_USE_DB)" ]; then \
	  test -f $(SPARE_USE_DB) || { echo "check-spare-use-faults: FAIL ($(SPARE_USE_DB) is missing)"; exit 1; }; \
	else \
	  ( $(spare_use_database) ) || { echo "check-spare-use-faults: FAIL (no database, see $(SPARE_USE_FAULTS)/used.log)"; exit 1; }; \
	fi
	@$(call spare_use_clocks,pins); pins=$$?; $(call spare_use_clocks,name); name=$$?; \
	  used=$$(sed -n 's/^  in use \([^ ]*\) .*/\1/p' $(SPARE_USE_FAULTS)/pins/clocks.*.rpt | sort -u); \
	  built=$$(sed -n 's/^spare_use: used flop \(.*\)/\1\/CLK/p' $(SPARE_USE_FAULTS)/used.log 2>/dev/null); \
	  named=0; \
	  for corner in $(CHECK_CORNERS); do \
	    pin=$$(sed -n "s/^check-clocks: $$corner: [0-9]* spare flops left out that a clock reaches, \(.*\) among them$$/\1/p" \
	      $(SPARE_USE_FAULTS)/name/clocks.txt); \
	    if [ -n "$$pin" ] && echo "$$used" | grep -qxF "$$pin"; then named=$$((named + 1)); fi; \
	  done; \
	  kept=$$(grep -c "spare flops left out that a clock reaches" $(SPARE_USE_FAULTS)/pins/clocks.txt); \
	  verdict=$$(tail -1 $(SPARE_USE_FAULTS)/pins/clocks.txt | cut -d' ' -f2); \
	  if [ -n "$$used" ] && [ $$kept -eq 0 ] && { [ -z "$$built" ] || echo "$$used" | grep -qxF "$$built"; } \
	    && [ $$name -ne 0 ] && [ $$named -eq $(words $(CHECK_CORNERS)) ]; then \
	    echo "check-spare-use-faults: PASS (check-clocks keeps $$(echo "$$used" | wc -l) used spare flops in their domains, $$(echo "$$used" | head -1) among them, and ends in $$verdict; with SPARE_RULE=name it fails at every corner on a used spare flop left out)"; \
	  else \
	    echo "check-spare-use-faults: FAIL (used spare flops '$$(echo $$used)', exit $$pins with the pins rule and $$name by name, $$named of $(words $(CHECK_CORNERS)) corners name a used flop, see $(SPARE_USE_FAULTS))"; \
	    exit 1; \
	  fi

# coverage of the spares still free, judged as check-spares is, and its fault: a
# copy of the DEF without group SPARE_FAULT_GROUP
free_coverage = $(call spare_coverage,$(1)) --free

.PHONY: check-free-spares check-free-spares-faults check-free-spares-tie-faults
check-free-spares:
	@mkdir -p $(CHECKS)/spares
	@$(call free_coverage,$(SPARE_DEF)) > $(CHECKS)/spares/free.txt; \
	  status=$$?; tail -1 $(CHECKS)/spares/free.txt; exit $$status

check-free-spares-faults:
	@rm -rf $(CHECKS)/spares/free_faults && mkdir -p $(CHECKS)/spares/free_faults
	@python3 scripts/spare_report.py remove --def $(SPARE_DEF) --group $(SPARE_FAULT_GROUP) \
	  --out $(CHECKS)/spares/free_faults/without.def > $(CHECKS)/spares/free_faults/remove.txt \
	  || { echo "check-free-spares-faults: FAIL (no group $(SPARE_FAULT_GROUP) in $(SPARE_DEF))"; exit 1; }
	@$(call free_coverage,$(CHECKS)/spares/free_faults/without.def) > $(CHECKS)/spares/free_faults/coverage.txt; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^check-free-spares: FAIL (.*um from the nearest group, over " $(CHECKS)/spares/free_faults/coverage.txt; then \
	    echo "check-free-spares-faults: PASS (check-free-spares fails at $(SPARE_LIMIT) um with $(SPARE_FAULT_GROUP) removed from a copy of $(SPARE_DEF): $$(tail -1 $(CHECKS)/spares/free_faults/coverage.txt | sed 's/^check-free-spares: FAIL (//; s/)$$//'))"; \
	  else \
	    echo "check-free-spares-faults: FAIL (exit $$status with $(SPARE_FAULT_GROUP) removed, see $(CHECKS)/spares/free_faults)"; exit 1; \
	  fi

# Two copies of the DEF in which functional input pins take constants from
# SPARE_FAULT_GROUP (tests/cases/spare_constants.py). In the first one pin joins
# the group's tie-low net, which puts the tie cell in use while the group still
# counts. In the second the output of every other free cell of the group drives
# a pin as well, so no cell of it is free and check-free-spares must fail for
# distance.
SPARE_TIE_FAULTS = $(CHECKS)/spares/tie_faults
spare_constants = python3 tests/cases/spare_constants.py --def $(SPARE_DEF) --lef $(SPARE_LEF) \
  --group $(SPARE_FAULT_GROUP) --out $(SPARE_TIE_FAULTS)/$(1).def $(2) > $(SPARE_TIE_FAULTS)/$(1).txt

check-free-spares-tie-faults:
	@rm -rf $(SPARE_TIE_FAULTS) && mkdir -p $(SPARE_TIE_FAULTS)
	@$(call spare_constants,tie) && $(call spare_constants,outputs,--outputs) \
	  || { echo "check-free-spares-tie-faults: FAIL (no copy of $(SPARE_DEF) written, see $(SPARE_TIE_FAULTS))"; exit 1; }
	@$(call free_coverage,$(SPARE_TIE_FAULTS)/tie.def) > $(SPARE_TIE_FAULTS)/tie_coverage.txt; \
	  $(call free_coverage,$(SPARE_TIE_FAULTS)/outputs.def) > $(SPARE_TIE_FAULTS)/outputs_coverage.txt; status=$$?; \
	  cells=$$(grep -c "driven by spare_$(SPARE_FAULT_GROUP)_" $(SPARE_TIE_FAULTS)/outputs.txt); \
	  if grep -q "^in use: spare_$(SPARE_FAULT_GROUP)_tielo_" $(SPARE_TIE_FAULTS)/tie_coverage.txt \
	    && grep -q "^$(SPARE_FAULT_GROUP) " $(SPARE_TIE_FAULTS)/tie_coverage.txt \
	    && ! grep -q "^$(SPARE_FAULT_GROUP) " $(SPARE_TIE_FAULTS)/outputs_coverage.txt && [ $$status -eq 1 ] \
	    && grep -q "^check-free-spares: FAIL (a site .*um from the nearest group, over " $(SPARE_TIE_FAULTS)/outputs_coverage.txt; then \
	    echo "check-free-spares-tie-faults: PASS (in a copy of $(SPARE_DEF), a functional pin on the tie-low net of $(SPARE_FAULT_GROUP) puts its tie cell in use and the group still counts; with $$cells more driven by its other free cells no cell of it is free and check-free-spares fails at $(SPARE_LIMIT) um: $$(tail -1 $(SPARE_TIE_FAULTS)/outputs_coverage.txt | sed 's/^check-free-spares: FAIL (//; s/)$$//'))"; \
	  else \
	    echo "check-free-spares-tie-faults: FAIL (exit $$status with the outputs of $(SPARE_FAULT_GROUP) in use, see $(SPARE_TIE_FAULTS))"; exit 1; \
	  fi

# The spare reports of release 1.4, each from a routed DEF: the spare map with the
# use of every spare, the pins whose net the round changed (which fails unless
# every component kept its place, orientation and master), and the coverage of
# the spares still free. doc/spare_map.csv stays the map of 1.3.
R13_DEF ?= $(R13_BUILD)/final.def
R14_DEF ?= $(R14_BUILD)/final.def
SPARE_MAP_14 ?= doc/spare_map_14.csv
ECO_CHANGES_14 ?= doc/eco_changes_14.csv
SPARE_COVERAGE_14 ?= doc/spare_coverage_14.txt
need_def = test -f $(1) || { echo "$(2): $(1) is missing"; exit 1; }

.PHONY: spare-map-14 eco-changes-14 spare-coverage-14
spare-map-14:
	@$(call need_def,$(R14_DEF),spare-map-14)
	python3 scripts/spare_report.py use --def $(R14_DEF) --lef $(SPARE_LEF) --out $(SPARE_MAP_14)

eco-changes-14:
	@$(call need_def,$(R13_DEF),eco-changes-14)
	@$(call need_def,$(R14_DEF),eco-changes-14)
	python3 scripts/spare_report.py changes --before $(R13_DEF) --after $(R14_DEF) --out $(ECO_CHANGES_14)

spare-coverage-14:
	@$(call need_def,$(R14_DEF),spare-coverage-14)
	@$(call free_coverage,$(R14_DEF)) > $(SPARE_COVERAGE_14).new; \
	  status=$$?; tail -1 $(SPARE_COVERAGE_14).new; mv $(SPARE_COVERAGE_14).new $(SPARE_COVERAGE_14); exit $$status

# Release 2.0 is a new layout of the 1.4 RTL in the compact outline, synthesized
# natively and optimized with the 1.1 constraints. Its floorplan, clock, ECO and
# floorplan check scripts are in a folder of their own, flow/quetzal_dts_c, and it
# runs the stage rules above in build/c, which leaves 1.0 to 1.4 as they are.
C_BUILD := build/c
C_FLOW := flow/quetzal_dts_c
C_SDC := $(ECO_SRC)/constraints/func.sdc
C_VARS = BUILD=$(C_BUILD) FLOW=$(C_FLOW) RTL="$(R14_RTL)" FLOW_FUNC_SDC=$(C_SDC) SPARES=$(C_FLOW)/spares.tcl
LEF_DIR := $(PLATFORM)/lef
UNIT_LEFS := $(foreach vt,R L SL,--lef $(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --lef $(LEF_DIR)/fakeram7_2048x39.lef

.PHONY: c c-synth c-floorplan c-global-place c-place c-cts c-route c-final c-check-floorplan c-ci-place
c-synth c-floorplan c-global-place c-place c-cts c-route c-check-floorplan c-ci-place: c-%: $(R14_SRC)/patched $(ECO_SRC)/patched
	$(MAKE) $(C_VARS) $*

c: $(R14_SRC)/patched $(ECO_SRC)/patched
	$(MAKE) $(C_VARS) final

# placed area by unit in the routed 1.4 layout, the basis of the 2.0 regions
.PHONY: unit-area-14
unit-area-14:
	@$(call need_def,$(R14_BUILD)/final.def,unit-area-14)
	python3 scripts/unit_area.py --def $(R14_BUILD)/final.def $(UNIT_LEFS) \
	  --run "make unit-area-14 on the routed 1.4 layout" > doc/unit_area_14.txt
	@cat doc/unit_area_14.txt

# The checks beside sign-off on the 2.0 build at 1.125 GHz, against the whole
# sign-off run of quetzal_dts_c: clocks, Gray buses, cells, the four-state
# simulation of the synthesized netlist, scan, SRAM markers, margins, spare
# coverage with its faults, and the views with their checks.
C_CHECK_VARS = CHECK_DB=$(C_BUILD)/final.odb CHECK_SPEF=$(C_BUILD)/final.spef CHECK_SYNTH=$(C_BUILD)/synth.v \
  CHECK_NETLIST=$(C_BUILD)/final.v CHECK_DEF=$(C_BUILD)/final.def CHECKS=$(C_BUILD)/checks CHECK_SDC=$(C_SDC) \
  SIGNOFF_RUN=build/signoff/c MARGIN_SPEF=build/signoff/c/parasitics MARGIN_SDC=build/signoff/c/timing
C_VIEWS = VIEW_BUILD=$(C_BUILD) VIEW_SDC=$(C_SDC) FLOW=$(C_FLOW)

.PHONY: c-checks
c-checks: $(R14_SRC)/patched $(ECO_SRC)/patched
	@for file in final.odb final.def final.v final.spef final.gds synth.v; do \
	  test -f $(C_BUILD)/$$file || { echo "c-checks: $(C_BUILD)/$$file is missing, run make c"; exit 1; }; \
	done
	$(MAKE) $(C_CHECK_VARS) RTL="$(R14_RTL)" XPROP_ID=51445402 checks check-sram-markers margins \
	  check-spares check-spares-faults check-free-spares check-free-spares-faults check-free-spares-tie-faults \
  check-clocks-faults
	$(MAKE) $(C_VIEWS) views check-views check-views-faults check-axi-model

# Release 2.1 is release 2.0 with its power recovered: the 1.4 RTL with the
# enables of eco/r21/rtl.patch, synthesized with clock gating, in a layout of its
# own on the 2.0 floorplan. Its scripts are in flow/quetzal_dts_21 and it runs the
# stage rules above in build/r21, which leaves 1.0 to 2.0 as they are.
R21_BUILD := build/r21
R21_SRC := $(R21_BUILD)/src
R21_FLOW := flow/quetzal_dts_21
R21_POWER_PATCHES := eco/r21/rtl.patch eco/r21/lanes.patch eco/r21/gates.patch
R21_PATCHES := $(R21_POWER_PATCHES) eco/r21/queue_err.patch
R21_BENCH_PATCHES := eco/r21/bench.patch
R21_RTL = $(addprefix $(R21_SRC)/,$(RTL))

$(R21_BUILD)/stamps/src: FORCE
	$(call content_stamp,$(RTL) $(SDC) $(ECO_PATCHES) $(TB_FILES) $(R14_PATCHES) $(R21_PATCHES) $(R21_BENCH_PATCHES))

$(R21_SRC)/patched: $(R21_BUILD)/stamps/src $(R14_SRC)/patched
	rm -rf $(R21_SRC) && mkdir -p $(R21_SRC)
	cp -r $(R14_SRC)/rtl $(R14_SRC)/tb $(R21_SRC)/
	for patch in $(R21_PATCHES) $(R21_BENCH_PATCHES); do patch -s -p1 -d $(R21_SRC) < $$patch || exit 1; done
	touch $@

# The base layers of 2.1: the 1.4 RTL with the power patches alone, synthesized
# with clock gating and laid out in build/r21_base by the stages of
# flow/quetzal_dts_21, the last of which sizes cells down on the routed database.
# The queue error mend is made on it in the metal layers (r21-eco below).
R21_BASE := build/r21_base
R21_BASE_SRC := $(R21_BASE)/src
R21_BASE_RTL = $(addprefix $(R21_BASE_SRC)/,$(RTL))
R21_VARS = BUILD=$(R21_BASE) FLOW=$(R21_FLOW) RTL="$(R21_BASE_RTL)" FLOW_FUNC_SDC=$(C_SDC) SPARES=$(R21_FLOW)/spares.tcl \
  SYNTH_SCRIPT=tools/synth_gated.tcl FINAL_STAGE=resized

$(R21_BASE)/stamps/src: FORCE
	$(call content_stamp,$(RTL) $(SDC) $(ECO_PATCHES) $(R14_PATCHES) $(R21_POWER_PATCHES))

$(R21_BASE_SRC)/patched: $(R21_BASE)/stamps/src $(R14_SRC)/patched
	rm -rf $(R21_BASE_SRC) && mkdir -p $(R21_BASE_SRC)
	cp -r $(R14_SRC)/rtl $(R21_BASE_SRC)/
	for patch in $(R21_POWER_PATCHES); do patch -s -p1 -d $(R21_BASE_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: r21 r21-src r21-base r21-eco r21-synth r21-floorplan r21-global-place r21-place r21-cts r21-route r21-resize r21-check-floorplan r21-ci-place
r21-src: $(R21_SRC)/patched

r21-synth r21-floorplan r21-global-place r21-place r21-cts r21-route r21-resize r21-check-floorplan r21-ci-place: r21-%: $(R21_BASE_SRC)/patched $(ECO_SRC)/patched
	$(MAKE) $(R21_VARS) $*

r21-base: $(R21_BASE_SRC)/patched $(ECO_SRC)/patched
	$(MAKE) $(R21_VARS) final

# The delivered 2.1 layout: the queue error mend of eco/r21/queue_err.patch made
# in the metal layers of the base, whose spare cells the round of
# flow/quetzal_dts_21/spare_eco.tcl connects as eco/r21/assignment.csv lists. It
# starts only from the base layout of run 052. synth.v, the netlist that sign-off
# reads beside the layout, is the synthesis of the whole 2.1 RTL.
R21_ASSIGN := eco/r21/assignment.csv
R21_SDC := $(C_SDC) constraints/func_scan.sdc constraints/shift.sdc

$(R21_BUILD)/stamps/synth: FORCE
	$(call content_stamp,$(R21_RTL) $(C_SDC) tools/synth_gated.tcl tools/tools.mk,depth=$(BUFFER_DEPTH))

$(R21_BUILD)/synth/synth.v: $(R21_BUILD)/stamps/synth $(R21_SRC)/patched $(ECO_SRC)/patched
	@mkdir -p $(R21_BUILD)/synth
	$(call synthesize,$(R21_BUILD)/synth,$(C_SDC),$(R21_RTL))
	@python3 flow/cell_count.py $(R21_BUILD)/synth/cells.rpt > $(R21_BUILD)/synth/count.txt; \
	  status=$$?; cat $(R21_BUILD)/synth/count.txt; exit $$status

$(R21_BUILD)/synth.v: $(R21_BUILD)/synth/synth.v
	cp $< $@

$(R21_BUILD)/stamps/eco: FORCE
	@test -f $(R21_BASE)/final.odb || { echo "r21: $(R21_BASE)/final.odb is missing, run make r21-base"; exit 1; }
	@sha256sum --quiet -c eco/r21/start.sha256 \
	  || { echo "r21: $(R21_BASE)/final.def is not the base layout of release 2.1 (eco/r21/start.sha256)"; exit 1; }
	$(call content_stamp,$(R21_BASE)/final.def $(R21_ASSIGN) $(R21_SDC) $(FLOW_LIB) $(R21_FLOW)/setup.tcl \
	  $(R21_FLOW)/spare_eco.tcl)

$(R21_BUILD)/eco.def: $(R21_BUILD)/stamps/eco $(ECO_SRC)/patched
	@mkdir -p $(R21_BUILD)/logs
	BUILD_DIR=$(R21_BUILD) FLOW_FUNC_SDC=$(C_SDC) ECO_START=$(R21_BASE)/final.odb ECO_ASSIGN=$(R21_ASSIGN) \
	  ECO_OUT=$(R21_BUILD) $(call layout,$(R21_FLOW)/spare_eco.tcl,$(R21_BUILD)/logs/eco.log)
	@grep -E "^(slack eco|spare_eco:)" $(R21_BUILD)/logs/eco.log

# Power rounds on the mended database. The threshold round swaps the clock
# buffers from SLVT to LVT and data cells and clock gates to a higher
# threshold where the setup and hold floors hold; no cell moves and no wire
# changes. The hold trim then takes out the hold buffers that the slower data
# cells left with slack to spare, off the chains to a port, and routes the nets
# that lost one (flow/quetzal_dts_21/vt_swap.tcl and hold_trim.tcl).
R21_VT_VARS = VT_SETUP_FLOOR=10 VT_HOLD_FLOOR=8 VT_GATE_FLOOR=20 VT_TREE_HOLD=6 VT_CLASSES="data clock"
R21_TRIM_VARS = TRIM_SETUP_FLOOR=10 TRIM_HOLD_FLOOR=8 TRIM_MARGIN=4 TRIM_PORT_MARGIN=20

$(R21_BUILD)/stamps/vt: FORCE
	$(call content_stamp,$(R21_BUILD)/eco.def $(R21_SDC) $(FLOW_LIB) $(R21_FLOW)/setup.tcl $(R21_FLOW)/vt_swap.tcl,$(R21_VT_VARS))

$(R21_BUILD)/vt.def: $(R21_BUILD)/stamps/vt $(R21_BUILD)/eco.def
	BUILD_DIR=$(R21_BUILD) FLOW_FUNC_SDC=$(C_SDC) VT_START=$(R21_BUILD)/eco.odb VT_OUT=$(R21_BUILD) $(R21_VT_VARS) \
	  $(call layout,$(R21_FLOW)/vt_swap.tcl,$(R21_BUILD)/logs/vt.log)
	@grep "^vt_swap:" $(R21_BUILD)/logs/vt.log

$(R21_BUILD)/stamps/trim: FORCE
	$(call content_stamp,$(R21_BUILD)/vt.def $(R21_SDC) $(FLOW_LIB) $(R21_FLOW)/setup.tcl $(R21_FLOW)/hold_trim.tcl,$(R21_TRIM_VARS))

$(R21_BUILD)/trim.def: $(R21_BUILD)/stamps/trim $(R21_BUILD)/vt.def
	BUILD_DIR=$(R21_BUILD) FLOW_FUNC_SDC=$(C_SDC) TRIM_START=$(R21_BUILD)/vt.odb TRIM_OUT=$(R21_BUILD) $(R21_TRIM_VARS) \
	  $(call layout,$(R21_FLOW)/hold_trim.tcl,$(R21_BUILD)/logs/trim.log)
	@grep "^hold_trim:" $(R21_BUILD)/logs/trim.log

$(R21_BUILD)/final.def: $(R21_BUILD)/trim.def
	cp $(R21_BUILD)/trim.odb $(R21_BUILD)/final.odb
	cp $(R21_BUILD)/trim.v $(R21_BUILD)/final.v
	cp $(R21_BUILD)/trim.spef $(R21_BUILD)/final.spef
	cp $(R21_BUILD)/trim.def $@

$(R21_BUILD)/final.gds: $(R21_BUILD)/final.def flow/merge_gds.py
	@$(call merge_gds,$<,$@,$(R21_BUILD)/logs/gds.log)

r21-eco: $(R21_BUILD)/final.gds
r21: r21-base
	$(MAKE) r21-eco $(R21_BUILD)/synth.v

# The 1.4 RTL with the power patches of 2.1 (all but eco/r21/queue_err.patch,
# which mends a fault of 1.4), proved equal to the 1.4 RTL at the ports from
# reset, in function. That tree is read as plain gates, since the checker takes
# word-level cells in the golden alone.
R21_RTL_EQUIV_DIR = $(shell mkdir -p $(R21_BUILD) && realpath $(R21_BUILD))/rtl_equivalence

.PHONY: r21-rtl-equivalence
r21-rtl-equivalence: $(R21_SRC)/patched
	rm -rf $(R21_RTL_EQUIV_DIR) && mkdir -p $(R21_RTL_EQUIV_DIR)/in $(R21_RTL_EQUIV_DIR)/power
	cp -r $(R14_SRC)/rtl $(R21_RTL_EQUIV_DIR)/power/
	for patch in $(R21_POWER_PATCHES); do patch -s -p1 -d $(R21_RTL_EQUIV_DIR)/power < $$patch || exit 1; done
	$(call rtl_reference,$(R21_RTL_EQUIV_DIR)/in/golden.v,$(R14_RTL))
	$(call rtl_gates,$(R21_RTL_EQUIV_DIR)/in/candidate.gates.v,$(addprefix $(R21_RTL_EQUIV_DIR)/power/rtl/,$(notdir $(RTL))))
	sed -e "s|LIBERTY|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|; s|THREADS|$(THREADS)|" $(EQUIV_RTL_JOB) \
	  > $(R21_RTL_EQUIV_DIR)/job.yaml
	$(call equivalence,$(R21_RTL_EQUIV_DIR)) || { tail -20 $(R21_RTL_EQUIV_DIR)/$(EQUIV_LOG); exit 1; }
	@tail -1 $(R21_RTL_EQUIV_DIR)/$(EQUIV_LOG)

# The 2.1 patches, each proved from reset against the tree before it. The whole
# block in one check (r21-rtl-equivalence) finds no relation between the
# registers within its budget once the data enables are in, so those enables are
# proved unit by unit in frames of their own (tests/cases/r21_proof).
# eco/r21/rtl.patch: four proofs that chain, since the gather stage takes an old
# sum only three cycles after its bank's request, the banks agree under that
# mask, a bank reads its request power only with request_valid, and the
# crossbars agree under that mask. eco/r21/lanes.patch: lane_read in a frame that
# keeps the write half's rule, that no word changes while it is the head of a
# buffer that is not empty, once for each lane. eco/r21/gates.patch: the whole
# block with and without the register file's gates.
R21_PROOF = $(shell mkdir -p $(R21_BUILD) && realpath $(R21_BUILD))/proof
R21_FRAMES := tests/cases/r21_proof
R21_OLD = $(addprefix $(R14_SRC)/rtl/,$(1))
R21_NEW = $(addprefix $(R21_SRC)/rtl/,$(1))
R21_UNGATED = $(R21_PROOF)/ungated/rtl

# $(call r21_unit,NAME,GOLDEN_TOP,GOLDEN_SOURCES,CANDIDATE_TOP,CANDIDATE_SOURCES,GOLDEN_PARAMETERS,
#   CANDIDATE_PARAMETERS,GATE_OPTIONS,RESET_TICKS[,HINTS])
define r21_unit
rm -rf $(R21_PROOF)/$(1) && mkdir -p $(R21_PROOF)/$(1)/in
$(call unit_reference,$(R21_PROOF)/$(1)/in/golden.v,$(strip $(2)),$(3),$(6))
$(call unit_gates,$(R21_PROOF)/$(1)/in/candidate.gates.v,$(strip $(4)),$(5),$(7),$(8))
$(if $(10),mkdir -p $(R21_PROOF)/$(1)/in/hints && cp $(10) $(R21_PROOF)/$(1)/in/hints/)
sed -e "s|LIBERTY|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|; s|THREADS|$(THREADS)|; s|GOLDEN_TOP|$(strip $(2))|; \
  s|CANDIDATE_TOP|$(strip $(4))|; s|RESET_TICKS|$(9)|; s|^HINTS$$|$(if $(10),hints: ['in/hints'])|" $(EQUIV_UNIT_JOB) \
  > $(R21_PROOF)/$(1)/job.yaml
$(call equivalence,$(R21_PROOF)/$(1)) || { tail -5 $(R21_PROOF)/$(1)/$(EQUIV_LOG); echo "r21-proofs: $(1) FAIL"; exit 1; }
@echo "r21-proofs: $(1) equal from reset"
endef

# The 2.1 bench's queue_errors run (two errors in consecutive core cycles) and
# queue_error_clear run (a W1C of QUEUE_ERR inside a run of errors), which its
# queue run begins with, pass on the 2.1 RTL. The first fails on the same RTL
# without eco/r21/queue_err.patch, whose toggle changed in every cycle of a run,
# and the second with the earlier mend tests/cases/queue_err_pair.patch in its
# place, whose toggle changed once for a whole run.
QUEUE_ERRORS := $(R21_BUILD)/checks/queue_errors
queue_errors_tree = mkdir -p $(QUEUE_ERRORS)/$(1) && cp -r $(R14_SRC)/rtl $(QUEUE_ERRORS)/$(1)/ && \
  for patch in $(2); do patch -s -p1 -d $(QUEUE_ERRORS)/$(1) < $$patch || exit 1; done && \
  python3 scripts/bench_list.py eco/r21/design.json --rtl $(QUEUE_ERRORS)/$(1)/rtl > $(QUEUE_ERRORS)/$(1).f
queue_errors_run = $(call simulate,$(QUEUE_ERRORS)/$(1).f,quetzal_dts_tb,$(QUEUE_ERRORS)/$(1).$(2).log,+test=$(2)); \
  tail -1 $(QUEUE_ERRORS)/$(1).$(2).log

.PHONY: check-queue-errors
check-queue-errors: $(R21_SRC)/patched
	@rm -rf $(QUEUE_ERRORS) && mkdir -p $(QUEUE_ERRORS)
	@python3 scripts/bench_list.py eco/r21/design.json > $(QUEUE_ERRORS)/mended.f
	@$(call queue_errors_tree,unmended,$(R21_POWER_PATCHES))
	@$(call queue_errors_tree,pair,$(R21_POWER_PATCHES) tests/cases/queue_err_pair.patch)
	@for run in queue_errors queue_error_clear; do \
	  $(call queue_errors_run,mended,$$run) | grep -qx "BENCH PASS" \
	    || { echo "check-queue-errors: FAIL ($$run does not pass on the 2.1 RTL, see $(QUEUE_ERRORS)/mended.$$run.log)"; exit 1; }; \
	done
	@$(call queue_errors_run,unmended,queue_errors) | grep -q "^BENCH FAIL" \
	  || { echo "check-queue-errors: FAIL (queue_errors does not fail without the mend, see $(QUEUE_ERRORS)/unmended.queue_errors.log)"; exit 1; }
	@grep -m 1 "^ERROR" $(QUEUE_ERRORS)/unmended.queue_errors.log
	@$(call queue_errors_run,pair,queue_error_clear) | grep -q "^BENCH FAIL" \
	  || { echo "check-queue-errors: FAIL (queue_error_clear does not fail with the earlier mend, see $(QUEUE_ERRORS)/pair.queue_error_clear.log)"; exit 1; }
	@grep -m 1 "^ERROR" $(QUEUE_ERRORS)/pair.queue_error_clear.log
	@echo "check-queue-errors: PASS (both runs pass on the 2.1 RTL; queue_errors fails without the mend and queue_error_clear with the earlier mend)"

# The twelve bench runs of the 2.1 configuration on more seeds than sign-off's
# one: every seed draws new lane phases, skews and data. Each run takes one
# thread, so make -j N runs N at once. The queue run of the first seed on the
# RTL without the queue mend must fail.
BENCH_SEEDS ?= $(shell seq 2 33)
SEED_RUNS := $(R21_BUILD)/checks/seeds
SEED_TESTS = $(eval SEED_TESTS := $$(shell python3 scripts/bench_list.py eco/r21/design.json --runs))$(SEED_TESTS)
SEED_LOGS = $(foreach seed,$(BENCH_SEEDS),$(foreach test,$(SEED_TESTS),$(SEED_RUNS)/$(test).$(seed).log))
seed_of = $(lastword $(subst ., ,$(1)))
test_of = $(firstword $(subst ., ,$(1)))

$(SEED_RUNS)/mended.f: $(R21_SRC)/patched
	@mkdir -p $(SEED_RUNS)
	@python3 scripts/bench_list.py eco/r21/design.json > $@

$(SEED_RUNS)/unmended.f: $(R21_SRC)/patched
	@mkdir -p $(SEED_RUNS)/unmended && rm -rf $(SEED_RUNS)/unmended/rtl && cp -r $(R14_SRC)/rtl $(SEED_RUNS)/unmended/
	@for patch in $(R21_POWER_PATCHES); do patch -s -p1 -d $(SEED_RUNS)/unmended < $$patch || exit 1; done
	@python3 scripts/bench_list.py eco/r21/design.json --rtl $(SEED_RUNS)/unmended/rtl > $@

$(SEED_RUNS)/%.log: THREADS = 1
$(SEED_RUNS)/%.log: $(SEED_RUNS)/mended.f FORCE
	@$(call simulate,$<,quetzal_dts_tb,$@,+test=$(call test_of,$*) +seed=$(call seed_of,$*))

$(SEED_RUNS)/unmended/queue.log: THREADS = 1
$(SEED_RUNS)/unmended/queue.log: $(SEED_RUNS)/unmended.f FORCE
	@$(call simulate,$<,quetzal_dts_tb,$@,+test=queue +seed=$(firstword $(BENCH_SEEDS)))

.PHONY: bench-seeds
bench-seeds: $(SEED_LOGS) $(SEED_RUNS)/unmended/queue.log
	@failed=0; for log in $(SEED_LOGS); do \
	  last=$$(tail -n 1 $$log); \
	  [ "$$last" = "BENCH PASS" ] || { echo "bench-seeds: $$log ends '$$last'"; failed=$$((failed + 1)); }; \
	done; \
	last=$$(tail -n 1 $(SEED_RUNS)/unmended/queue.log); \
	case "$$last" in "BENCH FAIL"*) ;; *) echo "bench-seeds: the queue run without the mend ends '$$last'"; failed=$$((failed + 1));; esac; \
	[ $$failed -eq 0 ] || { echo "bench-seeds: FAIL ($$failed failed among $(words $(SEED_LOGS)) runs and the fault run)"; exit 1; }; \
	echo "bench-seeds: PASS ($(words $(SEED_LOGS)) runs, $(words $(SEED_TESTS)) tests on seeds $(BENCH_SEEDS), all BENCH PASS; the queue run of seed $(firstword $(BENCH_SEEDS)) without the mend: $$last)"

.PHONY: r21-proofs r21-proof-enables r21-proof-lanes r21-proof-pipes r21-proof-gates
r21-proofs: r21-proof-enables r21-proof-lanes r21-proof-pipes r21-proof-gates

r21-proof-enables: $(R21_SRC)/patched
	$(call r21_unit,enables_gather,enables_gather,$(call R21_OLD,crossbar.sv spectrum_out.sv) $(R21_FRAMES)/enables_gather.sv,\
	  enables_gather,$(call R21_OLD,crossbar.sv spectrum_out.sv) $(R21_FRAMES)/enables_gather.sv,MASKED=0,MASKED=1,keep,2)
	$(call r21_unit,enables_sums,enables_sums,$(call R21_OLD,acc_ram.sv acc_bank.sv) $(R21_FRAMES)/enables_sums.sv,\
	  enables_sums,$(call R21_NEW,acc_ram.sv acc_bank.sv) $(R21_FRAMES)/enables_sums.sv,,,keep,2)
	$(call r21_unit,enables_requests,acc_bank,$(call R21_NEW,acc_ram.sv acc_bank.sv),\
	  enables_requests,$(call R21_NEW,acc_ram.sv acc_bank.sv) $(R21_FRAMES)/enables_requests.sv,,,keep,2)
	$(call r21_unit,enables_crossbar,enables_crossbar,$(call R21_OLD,crossbar.sv) $(R21_FRAMES)/enables_crossbar.sv,\
	  enables_crossbar,$(call R21_NEW,crossbar.sv) $(R21_FRAMES)/enables_crossbar.sv,,,keep,2)

R21_LANE_OLD = $(call R21_OLD,sync_cell.sv lane_read.sv) $(R21_FRAMES)/lanes_frame.sv
R21_LANE_NEW = $(call R21_NEW,sync_cell.sv lane_read.sv) $(R21_FRAMES)/lanes_frame.sv
r21_lane = $(call r21_unit,lanes_$(1),lane_read_frame,$(R21_LANE_OLD),lane_read_frame,$(R21_LANE_NEW),\
  BUFFER_DEPTH=$(BUFFER_DEPTH) LANE=$(1),BUFFER_DEPTH=$(BUFFER_DEPTH) LANE=$(1),block rst,1,$(EQUIV_LANES_HINTS))

r21-proof-lanes: $(R21_SRC)/patched
	$(call r21_lane,0)
	$(call r21_lane,1)
	$(call r21_lane,2)
	$(call r21_lane,3)

r21-proof-pipes: $(R21_SRC)/patched
	rm -rf $(R21_PROOF)/piped $(R21_PROOF)/pipes && mkdir -p $(R21_PROOF)/piped $(R21_PROOF)/pipes/in
	cp -r $(R14_SRC)/rtl $(R21_PROOF)/piped/
	patch -s -p1 -d $(R21_PROOF)/piped < eco/r21/pipes.patch
	$(call rtl_reference,$(R21_PROOF)/pipes/in/golden.v,$(R14_RTL))
	$(call rtl_gates,$(R21_PROOF)/pipes/in/candidate.gates.v,$(addprefix $(R21_PROOF)/piped/rtl/,$(notdir $(RTL))))
	sed -e "s|LIBERTY|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|; s|THREADS|$(THREADS)|" $(EQUIV_GATES_JOB) \
	  > $(R21_PROOF)/pipes/job.yaml
	$(call equivalence,$(R21_PROOF)/pipes) || { tail -5 $(R21_PROOF)/pipes/$(EQUIV_LOG); echo "r21-proofs: pipes FAIL"; exit 1; }
	@echo "r21-proofs: pipes equal from reset"

r21-proof-gates: $(R21_SRC)/patched
	rm -rf $(R21_PROOF)/ungated $(R21_PROOF)/gates && mkdir -p $(R21_PROOF)/ungated $(R21_PROOF)/gates/in
	cp -r $(R14_SRC)/rtl $(R21_PROOF)/ungated/
	for patch in $(filter-out eco/r21/gates.patch,$(R21_PATCHES)); do patch -s -p1 -d $(R21_PROOF)/ungated < $$patch || exit 1; done
	$(call rtl_reference,$(R21_PROOF)/gates/in/golden.v,$(addprefix $(R21_UNGATED)/,$(notdir $(RTL))))
	$(call rtl_gates,$(R21_PROOF)/gates/in/candidate.gates.v,$(R21_RTL))
	sed -e "s|LIBERTY|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|; s|THREADS|$(THREADS)|" $(EQUIV_GATES_JOB) \
	  > $(R21_PROOF)/gates/job.yaml
	$(call equivalence,$(R21_PROOF)/gates) || { tail -5 $(R21_PROOF)/gates/$(EQUIV_LOG); echo "r21-proofs: gates FAIL"; exit 1; }
	@echo "r21-proofs: gates equal from reset"

# Register activity by group on the workload test: the share of clock edges on
# which each group's clock gate is open and on which its bits change, in the
# power window and over the whole run, from a gate-level simulation of a netlist
# with its clock gates (by default the 2.1 synthesis).
ACTIVITY_NETLIST ?= $(R21_BUILD)/synth.v
ACTIVITY ?= $(R21_BUILD)/activity
ACTIVITY_FROM_NS ?= 8700
ACTIVITY_TO_NS ?= 12200
ACTIVITY_BENCH = $(addprefix $(R14_SRC)/tb/,dts_ref_pkg.sv dts_logs_pkg.sv lane_source.sv axi_master.sv \
  fft_standin.sv quetzal_dts_tb.sv)
ACTIVITY_DOMAINS := --domain cfg_clk=cfg_clock.select \
  $(foreach lane,0 1 2 3,--domain 'lane_clk$(lane)=lane_clock[$(lane)].select.select')
activity_table = python3 scripts/register_activity.py table $(ACTIVITY_NETLIST) $(ACTIVITY)/workload.vcd \
  $(ACTIVITY_DOMAINS)

.PHONY: register-activity
register-activity: $(R14_SRC)/patched
	@test -f $(ACTIVITY_NETLIST) || { echo "register-activity: FAIL, $(ACTIVITY_NETLIST) is missing"; exit 1; }
	@rm -rf $(ACTIVITY) && mkdir -p $(ACTIVITY)
	python3 scripts/register_activity.py nets $(ACTIVITY_NETLIST) --scope bench.dut -o $(ACTIVITY)/activity_nets.svh
	@{ python3 scripts/cell_models.py $(ACTIVITY)/cells && \
	  printf '%s\n' $(abspath $(ACTIVITY_NETLIST) tb/models/fakeram7_2048x39.sv $(ACTIVITY_BENCH) \
	    tests/cases/activity/activity_top.sv) +incdir+$(abspath $(ACTIVITY)); } > $(ACTIVITY)/files.f
	@( $(call simulate,$(ACTIVITY)/files.f,activity_top,$(ACTIVITY)/sim.log,+test=workload \
	  +activity_vcd=$(abspath $(ACTIVITY))/workload.vcd) )
	@grep -q "^BENCH PASS" $(ACTIVITY)/sim.log || { echo "register-activity: FAIL (the workload test, see $(ACTIVITY)/sim.log)"; exit 1; }
	$(activity_table) --from-ns $(ACTIVITY_FROM_NS) --to-ns $(ACTIVITY_TO_NS) -o $(ACTIVITY)/window.txt
	$(activity_table) -o $(ACTIVITY)/whole.txt

# Power of a layout by unit, clock domain and kind, from the per-instance table of
# a sign-off run, reconciled with that run's report. Sign-off adds power.macro_mw
# on top of the table, so the same figure is passed here.
POWER_DEF ?= $(R21_BUILD)/final.def
POWER_RUN ?= build/signoff/r21
POWER_LABEL ?= the power item of $(POWER_RUN)
POWER_MACRO_MW ?= fakeram7_2048x39=3.0

.PHONY: power-breakdown
power-breakdown:
	@$(call need_def,$(POWER_DEF),power-breakdown)
	@test -f $(POWER_RUN)/power/instances.tsv || { echo "power-breakdown: $(POWER_RUN)/power/instances.tsv is missing"; exit 1; }
	@python3 scripts/power_breakdown.py --def $(POWER_DEF) $(UNIT_LEFS) --table $(POWER_RUN)/power/instances.tsv \
	  --macro-mw $(POWER_MACRO_MW) --run "$(POWER_LABEL)"

# The checks beside sign-off on the 2.1 build, against its whole sign-off run, as
# make c-checks runs them on 2.0, and the scan check's fault on a clock gate. The
# margins session comes last: on the delivered layout it fails at cfg_clk_out in
# shift, a listed miss, and the checks before it still run.
R21_CHECK_VARS = CHECK_DB=$(R21_BUILD)/final.odb CHECK_SPEF=$(R21_BUILD)/final.spef CHECK_SYNTH=$(R21_BUILD)/synth.v \
  CHECK_NETLIST=$(R21_BUILD)/final.v CHECK_DEF=$(R21_BUILD)/final.def CHECKS=$(R21_BUILD)/checks CHECK_SDC=$(C_SDC) \
  SIGNOFF_RUN=build/signoff/r21 MARGIN_SPEF=build/signoff/r21/parasitics MARGIN_SDC=build/signoff/r21/timing
R21_VIEWS = VIEW_BUILD=$(R21_BUILD) VIEW_SDC=$(C_SDC) FLOW=$(R21_FLOW)

.PHONY: r21-checks
r21-checks: $(R21_SRC)/patched $(ECO_SRC)/patched
	@for file in final.odb final.def final.v final.spef final.gds synth.v; do \
	  test -f $(R21_BUILD)/$$file || { echo "r21-checks: $(R21_BUILD)/$$file is missing, run make r21"; exit 1; }; \
	done
	$(MAKE) $(R21_CHECK_VARS) RTL="$(R21_RTL)" XPROP_ID=51445402 checks check-scan-gate-faults check-sram-markers \
	  check-spares check-spares-faults check-free-spares check-free-spares-faults check-free-spares-tie-faults \
	  check-clocks-faults
	$(MAKE) check-queue-errors
	$(MAKE) -j $(THREADS) bench-seeds
	$(MAKE) $(R21_VIEWS) views check-views check-views-faults check-axi-model
	$(MAKE) $(R21_CHECK_VARS) margins

# the routed 2.1 layout and its spare groups, and its map of spare cells
R21_PICTURE = DEF=$(R21_BUILD)/final.def WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/picture.tcl
.PHONY: r21-pictures r21-spare-map
r21-pictures:
	@$(call need_def,$(R21_BUILD)/final.def,r21-pictures)
	IMAGE=doc/layout_21.png HIDDEN="M8 M9 V7 V8" $(R21_PICTURE) > $(R21_BUILD)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(R21_BUILD)/logs/picture_final.log; exit 1; }
	IMAGE=doc/spares_21.png HIDDEN="$(foreach n,1 2 3 4 5 6 7 8 9,M$(n)) $(foreach n,0 1 2 3 4 5 6 7 8,V$(n))" MARK="spare_*" \
	  $(R21_PICTURE) > $(R21_BUILD)/logs/picture_spares.log 2>&1 || { tail -20 $(R21_BUILD)/logs/picture_spares.log; exit 1; }
	IMAGE=doc/eco_21.png AREA="30 50 80 90" HIDDEN="M8 M9 V7 V8" WIRES_OF=$(R21_BUILD)/reports/rerouted.txt NO_CELLS=1 \
	  MARK="$(R21_USED)" $(R21_PICTURE) > $(R21_BUILD)/logs/picture_eco.log 2>&1 \
	  || { tail -20 $(R21_BUILD)/logs/picture_eco.log; exit 1; }

# the spare map of the delivered layout, and the pins whose net the round changed
# against the base, which fails unless every component kept its place,
# orientation and master
R21_USED = $(shell awk -F, '$$1 ~ /^spare_/ { print $$1 }' $(R21_ASSIGN) | sort -u)
.PHONY: r21-eco-changes
r21-spare-map:
	@$(call need_def,$(R21_BUILD)/final.def,r21-spare-map)
	python3 scripts/spare_report.py use --def $(R21_BUILD)/final.def --lef $(SPARE_LEF) --out doc/spare_map_21.csv

r21-eco-changes:
	@$(call need_def,$(R21_BASE)/final.def,r21-eco-changes)
	@$(call need_def,$(R21_BUILD)/eco.def,r21-eco-changes)
	python3 scripts/spare_report.py changes --before $(R21_BASE)/final.def --after $(R21_BUILD)/eco.def \
	  --out doc/eco_changes_21.csv

# The 2.0 floorplan check must fail on a copy of the placed DEF with the die of
# 1.4, on the outline, and on the placed DEF read with a floorplan log whose cell
# area gives a start of 66%, on utilization.
C_FLOORPLAN_FAULTS := $(C_BUILD)/checks/floorplan_faults
.PHONY: c-check-floorplan-faults
c-check-floorplan-faults:
	@$(call need_def,$(C_BUILD)/placed.def,c-check-floorplan-faults)
	@rm -rf $(C_FLOORPLAN_FAULTS) && mkdir -p $(C_FLOORPLAN_FAULTS)/die/logs $(C_FLOORPLAN_FAULTS)/start/logs
	@sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 152496 449280 ) ;/' $(C_BUILD)/placed.def > $(C_FLOORPLAN_FAULTS)/die/placed.def
	@cp $(C_BUILD)/logs/floorplan.log $(C_FLOORPLAN_FAULTS)/die/logs/
	@ln -s $(abspath $(C_BUILD)/placed.def) $(C_FLOORPLAN_FAULTS)/start/placed.def
	@awk '/^floorplan: cells/ { $$3 = sprintf("%.1f", $$3 + 0.017 * 54246.931) } { print }' $(C_BUILD)/logs/floorplan.log \
	  > $(C_FLOORPLAN_FAULTS)/start/logs/floorplan.log
	@for fault in die start; do \
	  DEF=$(C_FLOORPLAN_FAULTS)/$$fault/placed.def openroad -exit -no_splash $(C_FLOW)/check_floorplan.tcl \
	    > $(C_FLOORPLAN_FAULTS)/$$fault.log 2>&1; echo $$? > $(C_FLOORPLAN_FAULTS)/$$fault.rc; \
	done
	@if [ $$(cat $(C_FLOORPLAN_FAULTS)/die.rc) -eq 1 ] && grep -q "^check failed: outline: die is" $(C_FLOORPLAN_FAULTS)/die.log \
	  && [ $$(cat $(C_FLOORPLAN_FAULTS)/start.rc) -eq 1 ] \
	  && grep -q "^check failed: utilization: 6[0-9.]*% at the start, over 65%" $(C_FLOORPLAN_FAULTS)/start.log; then \
	  echo "c-check-floorplan-faults: PASS (the check fails on the 1.4 die and on a start of $$(sed -n 's/^check failed: utilization: \([0-9.]*%\).*/\1/p' $(C_FLOORPLAN_FAULTS)/start.log))"; \
	else \
	  echo "c-check-floorplan-faults: FAIL (see $(C_FLOORPLAN_FAULTS))"; exit 1; \
	fi

# the placed density of each region of the 2.0 floorplan beside the plan, which
# takes each unit's placed area in the routed 1.4 layout
C_DENSITY_DEF ?= $(C_BUILD)/placed.def
.PHONY: c-density
c-density:
	@$(call need_def,$(C_DENSITY_DEF),c-density)
	@$(call need_def,$(R14_BUILD)/final.def,c-density)
	@python3 scripts/unit_area.py --def $(C_DENSITY_DEF) $(UNIT_LEFS) --regions $(C_FLOW)/regions.txt \
	  --plan-def $(R14_BUILD)/final.def --run "$(C_DENSITY_DEF)"

# the 2.0 layout, its spare groups, and the spare map from its routed DEF
C_PICTURE = DEF=$(C_BUILD)/final.def WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/picture.tcl
.PHONY: c-pictures c-spare-map
c-pictures:
	@$(call need_def,$(C_BUILD)/final.def,c-pictures)
	IMAGE=doc/layout_c.png HIDDEN="M8 M9 V7 V8" $(C_PICTURE) > $(C_BUILD)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(C_BUILD)/logs/picture_final.log; exit 1; }
	IMAGE=doc/spares_c.png HIDDEN="$(foreach n,1 2 3 4 5 6 7 8 9,M$(n)) $(foreach n,0 1 2 3 4 5 6 7 8,V$(n))" MARK="spare_*" \
	  $(C_PICTURE) > $(C_BUILD)/logs/picture_spares.log 2>&1 || { tail -20 $(C_BUILD)/logs/picture_spares.log; exit 1; }

c-spare-map:
	@$(call need_def,$(C_BUILD)/final.def,c-spare-map)
	python3 scripts/spare_report.py use --def $(C_BUILD)/final.def --lef $(SPARE_LEF) --out doc/spare_map_c.csv

# Bumps on each rail at every offset of the chip's bump grid over a DEF, and the
# sign-off sources of the worst offset in BUMP_SOURCES when it is named. The 1.4
# sources sit at offset BUMP_REFERENCE. For 2.0: make bump-offsets
# BUMP_DEF=build/c/floorplan.def BUMP_OUT=doc/bump_offsets_c.txt BUMP_SOURCES=signoff/bumps_c.toml.txt
BUMP_DEF ?= $(R14_DEF)
BUMP_OUT ?= doc/bump_offsets_14.txt
BUMP_SOURCES ?=
BUMP_REFERENCE ?= 6.96,30.24
BUMP_FAULTS := tests/cases/bumps/no_straps.def tests/cases/bumps/unparsed.def
bump_offsets = python3 scripts/bump_offsets.py --def $(1) --lef $(LEF_DIR)/fakeram7_2048x39.lef \
  --reference-offset $(BUMP_REFERENCE) --reference-name "1.4 offset"

.PHONY: bump-offsets check-bump-sources-14 check-bump-offsets-faults
bump-offsets:
	@$(call need_def,$(BUMP_DEF),bump-offsets)
	@$(call bump_offsets,$(BUMP_DEF)) $(if $(BUMP_SOURCES),--sources $(BUMP_SOURCES)) \
	  --run "make bump-offsets BUMP_DEF=$(BUMP_DEF) BUMP_OUT=$(BUMP_OUT)$(if $(BUMP_SOURCES), BUMP_SOURCES=$(BUMP_SOURCES))" \
	  > $(BUMP_OUT).new; status=$$?; tail -1 $(BUMP_OUT).new; \
	  if [ $$status -eq 0 ]; then mv $(BUMP_OUT).new $(BUMP_OUT); else rm $(BUMP_OUT).new; fi; exit $$status

# the sources that the script writes at the 1.4 offset must be those of quetzal_dts_14
check-bump-sources-14:
	@$(call need_def,$(R14_DEF),check-bump-sources-14)
	@mkdir -p $(CHECKS)/bumps
	@sed -n '/^sources\.\(VDD\|VSS\) = \[/,/^\]/p' signoff/quetzal_dts_14.toml > $(CHECKS)/bumps/sources_14.toml
	@$(call bump_offsets,$(R14_DEF)) --sources-at $(BUMP_REFERENCE) --sources $(CHECKS)/bumps/sources_14.txt \
	  > $(CHECKS)/bumps/offsets_14.txt || { tail -1 $(CHECKS)/bumps/offsets_14.txt; exit 1; }
	@if [ -s $(CHECKS)/bumps/sources_14.toml ] && diff $(CHECKS)/bumps/sources_14.toml $(CHECKS)/bumps/sources_14.txt \
	  > $(CHECKS)/bumps/sources_14.diff; then \
	  echo "check-bump-sources-14: PASS (offset $(BUMP_REFERENCE) gives the $$(grep -o '\["M9"' $(CHECKS)/bumps/sources_14.txt | wc -l) feed points of signoff/quetzal_dts_14.toml line for line)"; \
	else \
	  echo "check-bump-sources-14: FAIL (see $(CHECKS)/bumps/sources_14.diff)"; exit 1; \
	fi

# bump-offsets must fail on a DEF without M9 supply wires and on one with a line it cannot read
check-bump-offsets-faults:
	@mkdir -p $(CHECKS)/bumps
	@for def in $(BUMP_FAULTS); do \
	  out=$(CHECKS)/bumps/$$(basename $$def .def).txt; \
	  python3 scripts/bump_offsets.py --def $$def > $$out; status=$$?; \
	  if [ $$status -ne 1 ] || [ $$(wc -l < $$out) -ne 1 ] || ! grep -q "^bump-offsets: FAIL (" $$out; then \
	    echo "check-bump-offsets-faults: FAIL ($$def gave exit $$status, see $$out)"; exit 1; \
	  fi; \
	done
	@reasons=$$(for def in $(BUMP_FAULTS); do sed 's/^bump-offsets: FAIL (//; s/)$$//' $(CHECKS)/bumps/$$(basename $$def .def).txt; done \
	  | paste -sd, | sed 's/,/, /g'); \
	  echo "check-bump-offsets-faults: PASS (bump-offsets fails on $(words $(BUMP_FAULTS)) DEFs: $$reasons)"

# The checks beside sign-off on the 1.4 build at both clocks, as on 1.3, against
# the sign-off runs of quetzal_dts_14 and quetzal_dts_14_1200. The four-state
# simulation runs on the routed netlist, since the round changes it without a
# new synthesis. At 1.125 GHz the spare checks judge the free spares, show the
# used-spare fault on the build itself, and list the round's changes against 1.3.
R14_CHECK_VARS = CHECK_DB=$(R14_BUILD)/final.odb CHECK_SPEF=$(R14_BUILD)/final.spef CHECK_SYNTH=$(R14_BUILD)/final.v \
  CHECK_NETLIST=$(R14_BUILD)/final.v CHECK_DEF=$(R14_BUILD)/final.def
R14_AT_1125 = CHECKS=$(R14_BUILD)/checks_1125 CHECK_SDC=$(ECO_SRC)/constraints/func.sdc SIGNOFF_RUN=build/signoff/r14 \
  MARGIN_SPEF=build/signoff/r14/parasitics MARGIN_SDC=build/signoff/r14/timing
R14_AT_1200 = CHECKS=$(R14_BUILD)/checks_1200 CHECK_SDC=$(G12_SDC) SIGNOFF_RUN=build/signoff/r14_1200 \
  MARGIN_SPEF=build/signoff/r14_1200/parasitics MARGIN_SDC=build/signoff/r14_1200/timing GRAY_PERIOD=833.33
R14_VIEWS_1125 = VIEW_BUILD=$(R14_BUILD) VIEW_SDC=$(ECO_SRC)/constraints/func.sdc VIEW_TAG=_1125
R14_VIEWS_1200 = VIEW_BUILD=$(R14_BUILD) VIEW_SDC=$(G12_SDC) VIEW_TAG=_1200 AXI_PERIOD=833.33 AXI_CORE_UNCERTAINTY=25 \
  AXI_CFG_UNCERTAINTY=50

.PHONY: r14-checks r14-checks-1125 r14-checks-1200
r14-checks: r14-checks-1125 r14-checks-1200

r14-checks-1125 r14-checks-1200: $(R14_SRC)/patched $(G12_SRC)/patched
	@for file in final.odb final.def final.v final.spef final.gds; do \
	  test -f $(R14_BUILD)/$$file || { echo "r14-checks: $(R14_BUILD)/$$file is missing, run the 1.4 round first"; exit 1; }; \
	done
	$(MAKE) r14-checks-at$(subst r14-checks,,$@)

.PHONY: r14-checks-at-1125 r14-checks-at-1200
r14-checks-at-1125:
	$(MAKE) $(R14_CHECK_VARS) $(R14_AT_1125) RTL="$(R14_RTL)" XPROP_ID=51445402 checks check-sram-markers margins \
	  check-free-spares check-free-spares-faults check-spare-use-faults check-clocks-faults \
	  SPARE_USE_DB=$(R14_BUILD)/final.odb
	$(MAKE) R14_DEF=$(R14_BUILD)/final.def ECO_CHANGES_14=$(R14_BUILD)/checks_1125/eco_changes.csv eco-changes-14
	$(MAKE) $(R14_VIEWS_1125) views check-views check-views-faults check-axi-model
	$(MAKE) CHECKS=$(R14_BUILD)/checks_1125 check-reset-assertions

r14-checks-at-1200:
	$(MAKE) $(R14_CHECK_VARS) $(R14_AT_1200) RTL="$(R14_RTL)" XPROP_ID=51445402 checks check-sram-markers margins
	$(MAKE) $(R14_VIEWS_1200) views check-views check-views-faults check-axi-model
	$(MAKE) CHECKS=$(R14_BUILD)/checks_1200 RESET_PERIOD_NS=0.83333 check-reset-assertions

# Hand-off views of the final layout as it stands (make final first), which they
# never rebuild. One session writes the abstract and each mode's SDC, and each
# corner's Liberty takes a session of its own, since with several corners loaded
# the fast model gets the slow clock-to-output. The models are timed from a copy
# of the function SDC without set_driving_cell, which write_timing_model would
# count into every arc. The writer times AXI against core_clk, so each corner's
# session also reports AXI from cfg_clk_out at its pin, and axi_model.py puts
# those figures and the arc of cfg_clk_out into the view.
# VIEW_BUILD and VIEW_SDC name the layout and its function constraints, 1.0 by
# default. Release 1.1 takes VIEW_BUILD=$(ECO_BUILD) and
# VIEW_SDC=$(ECO_SRC)/constraints/func.sdc, after make eco-src.
VIEW_BUILD ?= $(BUILD)
VIEW_SDC ?= constraints/func.sdc
# VIEW_TAG keeps the views of one layout under two sets of constraints apart.
VIEW_TAG ?=
VIEWS := $(VIEW_BUILD)/views$(VIEW_TAG)
VIEW_MODELS := $(VIEW_BUILD)/timing_model$(VIEW_TAG)
VIEW_MODEL_SDC := $(VIEW_BUILD)/func_model$(VIEW_TAG).sdc
VIEW_CORNERS := slow typical fast
model_sdc = sed '/^[[:space:]]*set_driving_cell/d' $(VIEW_SDC)

.PHONY: views
views: $(VIEWS)/$(DESIGN).v

$(VIEWS)/$(DESIGN).v: $(VIEW_BUILD)/final.odb $(VIEW_BUILD)/final.v $(VIEW_BUILD)/final.spef $(SDC) $(VIEW_SDC) \
  $(FLOW_LIB) $(FLOW)/setup.tcl $(FLOW)/views.tcl flow/axi_model.py
	@test $(VIEW_BUILD)/final.gds -nt $(VIEW_BUILD)/final.odb \
	  || { echo "views: $(VIEW_BUILD)/final.gds is missing or older than final.odb, run make gds"; exit 1; }
	rm -rf $(VIEWS) $(VIEW_MODELS) && mkdir -p $(VIEWS) $(VIEW_MODELS) $(VIEW_BUILD)/logs
	$(model_sdc) > $(VIEW_MODEL_SDC)
	BUILD_DIR=$(VIEW_BUILD) VIEW=abstract FUNC_SDC=$(VIEW_SDC) VIEW_OUT=$(VIEWS) \
	  $(call layout,$(FLOW)/views.tcl,$(VIEW_BUILD)/logs/views$(VIEW_TAG)_abstract.log)
	for corner in $(VIEW_CORNERS); do \
	  BUILD_DIR=$(VIEW_BUILD) VIEW=$$corner MODEL_SDC=$(VIEW_MODEL_SDC) MODEL_OUT=$(VIEW_MODELS) \
	    $(call layout,$(FLOW)/views.tcl,$(VIEW_BUILD)/logs/views$(VIEW_TAG)_$$corner.log); \
	  python3 flow/axi_model.py --model $(VIEW_MODELS)/$(DESIGN)_$$corner.lib \
	    --figures $(VIEW_MODELS)/$(DESIGN)_$$corner.axi.txt --out $(VIEWS)/$(DESIGN)_$$corner.lib || exit 1; \
	done
	cp $(VIEW_BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	cp $(VIEW_BUILD)/final.spef $(VIEWS)/$(DESIGN).spef
	cp $(VIEW_BUILD)/final.v $@

# checks of the views, each of which ends in one PASS or FAIL line
VIEW_CHECKS := $(VIEW_BUILD)/checks/views$(VIEW_TAG)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
check_views = python3 scripts/check_views.py --netlist $(VIEWS)/$(DESIGN).v --lef $(1) \
  $(foreach lib,$(2),--liberty $(lib))

# The checks read the views as they stand, so a view set written from other
# function constraints than VIEW_SDC fails them: $(call views_from_sdc,CHECK)
views_from_sdc = test -f $(VIEWS)/$(DESIGN).v || { echo "$(1): FAIL (no views in $(VIEWS), run make views)"; exit 1; }; \
  $(model_sdc) | cmp -s - $(VIEW_MODEL_SDC) \
  || { echo "$(1): FAIL (the views in $(VIEWS) were not written from $(VIEW_SDC))"; exit 1; }

.PHONY: check-views check-views-faults check-axi-model
# named with views on one command line, they wait for it under make -j
check-views check-views-faults check-axi-model: | $(filter views,$(MAKECMDGOALS))

check-views:
	@$(call views_from_sdc,check-views)
	@mkdir -p $(VIEW_CHECKS)
	@$(call check_views,$(VIEWS)/$(DESIGN).lef,$(VIEW_LIBS)) > $(VIEW_CHECKS)/views.txt; \
	  status=$$?; tail -1 $(VIEW_CHECKS)/views.txt; exit $$status

# check-views must fail on a copy of the LEF without the pin irq and on a copy of
# the slow Liberty without the pin axi_wvalid, each time for that pin.
check-views-faults:
	@$(call views_from_sdc,check-views-faults)
	@rm -rf $(VIEW_CHECKS)/faults && mkdir -p $(VIEW_CHECKS)/faults
	@sed '/^  PIN irq$$/,/^  END irq$$/d' $(VIEWS)/$(DESIGN).lef > $(VIEW_CHECKS)/faults/$(DESIGN).lef
	@sed '/^    pin("axi_wvalid") {$$/,/^    }$$/d' $(VIEWS)/$(DESIGN)_slow.lib > $(VIEW_CHECKS)/faults/$(DESIGN)_slow.lib
	@if cmp -s $(VIEWS)/$(DESIGN).lef $(VIEW_CHECKS)/faults/$(DESIGN).lef \
	  || cmp -s $(VIEWS)/$(DESIGN)_slow.lib $(VIEW_CHECKS)/faults/$(DESIGN)_slow.lib; then \
	  echo "check-views-faults: FAIL (a pin was not removed from a copy)"; exit 1; fi
	@$(call check_views,$(VIEW_CHECKS)/faults/$(DESIGN).lef,$(VIEW_LIBS)) > $(VIEW_CHECKS)/faults/lef.txt; \
	  lef=$$?; $(call check_views,$(VIEWS)/$(DESIGN).lef,$(VIEW_CHECKS)/faults/$(DESIGN)_slow.lib) \
	  > $(VIEW_CHECKS)/faults/liberty.txt; liberty=$$?; \
	  if [ $$lef -eq 1 ] && grep -q "^LEF: no pin irq$$" $(VIEW_CHECKS)/faults/lef.txt && [ $$liberty -eq 1 ] \
	    && grep -q "^$(DESIGN)_slow.lib: no pin axi_wvalid$$" $(VIEW_CHECKS)/faults/liberty.txt; then \
	    echo "check-views-faults: PASS (check-views fails without irq in the LEF and without axi_wvalid in the slow Liberty)"; \
	  else \
	    echo "check-views-faults: FAIL (exit $$lef on the LEF and $$liberty on the Liberty, see $(VIEW_CHECKS)/faults)"; \
	    exit 1; \
	  fi

# An AXI master on cfg_clk_out at a small top, timed with the block's model and
# flat with its netlist and parasitics, at the slow and fast corners. OpenSTA
# reads the model too, as a timer outside the team's tools would. The check
# fails on any negative setup or hold slack of the master in any of these, and
# on a model more than AXI_TOLERANCE ps from flat. The period of core_clk and
# the setup uncertainties of core_clk and of cfg_clk and the master's clock (ps)
# are those of releases 1.0 and 1.1 unless given.
AXI_CHECKS := $(VIEW_BUILD)/checks/axi_model$(VIEW_TAG)
AXI_MODEL_DIR ?= $(VIEWS)
AXI_CORNERS ?= slow fast
AXI_CLOCK_LOAD ?= 4
AXI_TOLERANCE ?= 5
AXI_PERIOD ?= 888.9
AXI_CORE_UNCERTAINTY ?= 26.7
AXI_CFG_UNCERTAINTY ?= 53.4
axi_session = AXI_TOP=$(AXI_CHECKS)/axi_top.v AXI_CORNER=$(1) AXI_VIEW=$(2) AXI_OUT=$(AXI_CHECKS)/$(1)_$(3).txt \
  AXI_MODEL=$(AXI_MODEL_DIR)/$(DESIGN)_$(1).lib AXI_NETLIST=$(VIEWS)/$(DESIGN).v AXI_SPEF=$(VIEWS)/$(DESIGN).spef \
  AXI_CLOCK_LOAD=$(AXI_CLOCK_LOAD) AXI_PERIOD='$(AXI_PERIOD)' AXI_CORE_UNCERTAINTY='$(AXI_CORE_UNCERTAINTY)' \
  AXI_CFG_UNCERTAINTY='$(AXI_CFG_UNCERTAINTY)'

check-axi-model:
	@$(call views_from_sdc,check-axi-model)
	@rm -rf $(AXI_CHECKS) && mkdir -p $(AXI_CHECKS)
	@python3 scripts/axi_top.py --netlist $(VIEWS)/$(DESIGN).v --out $(AXI_CHECKS)/axi_top.v > /dev/null \
	  || { echo "check-axi-model: FAIL (no top from $(VIEWS)/$(DESIGN).v)"; exit 1; }
	@for corner in $(AXI_CORNERS); do \
	  for view in model flat; do \
	    ( $(call axi_session,$${corner},$$view,$$view) $(call layout,scripts/axi_top.tcl,$(AXI_CHECKS)/$${corner}_$$view.log) ) \
	      || { echo "check-axi-model: FAIL ($$view view could not run at $$corner)"; exit 1; }; \
	  done; \
	  $(call axi_session,$${corner},model,opensta) sta -no_splash -exit scripts/axi_top.tcl \
	    > $(AXI_CHECKS)/$${corner}_opensta.log 2>&1 \
	    || { echo "check-axi-model: FAIL (OpenSTA could not run at $$corner)"; exit 1; }; \
	done
	@python3 scripts/axi_compare.py --tolerance $(AXI_TOLERANCE) \
	  $(foreach corner,$(AXI_CORNERS),--corner $(corner) $(AXI_CHECKS)/$(corner)_flat.txt \
	    $(AXI_CHECKS)/$(corner)_model.txt $(AXI_CHECKS)/$(corner)_opensta.txt) > $(AXI_CHECKS)/compare.txt; \
	  status=$$?; cat $(AXI_CHECKS)/compare.txt; exit $$status

# make signoff rebuilds every release's layout and holds 1.0 to 2.0 to the
# SHA-256 of their release runs (signoff/releases.sha256): a layout that is byte
# for byte that of its release keeps that release's recorded verdict. It builds
# 2.1, signs off 2.0 and 2.1 side by side, and runs the 2.1 checks. 1.1 starts
# from the parasitics of 1.0's sign-off and 1.2 from those of 1.1's, so those two
# sign-offs run as well. One sign-off takes about 40 minutes and up to 18.5 GB.
.PHONY: signoff signoff-old signoff-spares check-release-defs signoff-all
signoff: $(ECO_SRC)/patched $(G12_SRC)/patched $(R14_SRC)/patched $(R21_SRC)/patched
	$(MAKE) -j 3 signoff-old signoff-spares r21
	$(MAKE) check-release-defs
	$(MAKE) -j 2 signoff-c signoff-r21
	$(MAKE) r21-checks

signoff-old: final
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/full
	$(MAKE) eco
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) --out build/signoff/eco
	$(MAKE) grade1200

signoff-spares:
	$(MAKE) r13
	$(MAKE) r14
	$(MAKE) c

check-release-defs:
	@sha256sum -c signoff/releases.sha256 || { echo "check-release-defs: FAIL, a release layout differs from its release run"; exit 1; }
	@echo "check-release-defs: PASS (1.0 to 2.0 byte for byte)"

.PHONY: signoff-c signoff-r21
signoff-c:
	signoff run signoff/$(DESIGN)_c.toml -j $(THREADS) --out build/signoff/c

signoff-r21:
	signoff run signoff/$(DESIGN)_21.toml -j $(THREADS) --out build/signoff/r21

# The whole sign-off of all nine configurations, as release 2.0 ran it, and 2.1.
signoff-all: $(ECO_SRC)/patched $(G12_SRC)/patched $(R14_SRC)/patched $(R21_SRC)/patched
	$(MAKE) -j 3 signoff-first-old signoff-first-spares c
	$(MAKE) -j 2 signoff-chain-old signoff-chain-spares
	$(MAKE) r21
	$(MAKE) signoff-r21 r21-checks

.PHONY: signoff-first-old signoff-first-spares signoff-chain-old signoff-chain-spares
signoff-first-old: final
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/full
	$(MAKE) eco

signoff-first-spares:
	$(MAKE) r13
	$(MAKE) r14
	signoff run signoff/$(DESIGN)_14.toml -j $(THREADS) --out build/signoff/r14

signoff-chain-old:
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) --out build/signoff/eco
	$(MAKE) grade1200
	signoff run signoff/$(DESIGN)_1200.toml -j $(THREADS) --out build/signoff/grade1200
	signoff run signoff/$(DESIGN)_13.toml -j $(THREADS) --out build/signoff/r13

signoff-chain-spares:
	signoff run signoff/$(DESIGN)_c.toml -j $(THREADS) --out build/signoff/c
	signoff run signoff/$(DESIGN)_14_1200.toml -j $(THREADS) --out build/signoff/r14_1200
	signoff run signoff/$(DESIGN)_13_1200.toml -j $(THREADS) --out build/signoff/r13_1200
	$(MAKE) c-checks

# checks beside sign-off, each of which ends in one PASS or FAIL line
CHECKS ?= $(BUILD)/checks
CHECK_DB ?= $(BUILD)/final.odb
CHECK_SPEF ?= $(BUILD)/final.spef
CHECK_SYNTH ?= $(BUILD)/synth.v
CHECK_NETLIST ?= $(BUILD)/final.v
CHECK_CORNERS := slow typical fast

.PHONY: checks check-clocks check-gray check-cells check-xprop check-scan check-scan-gate-faults check-sram-markers
checks: check-clocks check-gray check-cells check-xprop check-scan

# check-gray holds a lane's two crossings and both skews to one core period (ps)
GRAY_PERIOD ?= 888.9

check-clocks check-gray: check-%:
	@rm -f $(CHECKS)/$*.* && mkdir -p $(CHECKS)
	@for corner in $(CHECK_CORNERS); do \
	  ( CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS)/$*.$$corner.rpt \
	    GRAY_PERIOD='$(GRAY_PERIOD)' \
	    $(call layout,scripts/check_$*.tcl,$(CHECKS)/$*.$$corner.log) ) \
	    || { echo "check-$*: FAIL (could not run at $$corner, see $(CHECKS)/$*.$$corner.log)"; exit 1; }; \
	done
	@python3 scripts/corner_summary.py check-$* $(foreach corner,$(CHECK_CORNERS),$(CHECKS)/$*.$(corner).rpt) \
	  > $(CHECKS)/$*.txt; status=$$?; tail -1 $(CHECKS)/$*.txt; exit $$status

# the worst path of each clock and port group: setup at the slow corner in
# function, hold at the fast corner in both modes, on sign-off's extraction and
# with the constraints as sign-off resolved them at that corner. It fails on a
# negative slack on any of those paths (a group with no path is no failure).
MARGIN_SPEF ?= build/signoff/full/parasitics
MARGIN_SDC ?= build/signoff/full/timing
.PHONY: margins
margins:
	@mkdir -p $(CHECKS)
	@for run in func:slow:SS:setup func:fast:FF:hold shift:fast:FF:hold shift:slow:SS:setup; do \
	  set -- $$(echo $$run | tr : " "); mode=$$1; corner=$$2; tag=$$3; side=$$4; \
	  for file in $(MARGIN_SPEF)/$$tag.spef $(MARGIN_SDC)/$$mode/$$tag/effective.sdc; do \
	    test -f $$file || { echo "margins: FAIL, $$file is missing"; exit 1; }; \
	  done; \
	  ( CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(MARGIN_SPEF)/$$tag.spef CHECK_CORNER=$$corner CHECK_SIDE=$$side \
	    CHECK_SDC=$(MARGIN_SDC)/$$mode/$$tag/effective.sdc CHECK_OUT=$(CHECKS)/margins.$$mode.$$side.rpt \
	    CHECK_PATHS=$(CHECKS)/margins.$$mode.$$side.paths \
	    $(call layout,scripts/margins.tcl,$(CHECKS)/margins.$$mode.$$side.log) ) \
	    || { echo "margins: FAIL (could not run $$mode $$side, see $(CHECKS)/margins.$$mode.$$side.log)"; exit 1; }; \
	done
	@grep -h "^margin" $(CHECKS)/margins.*.rpt
	@python3 scripts/margins_summary.py $(foreach run,func.setup func.hold shift.hold shift.setup,$(CHECKS)/margins.$(run).rpt)

# the hold and setup slack of every AXI output and irq at the slow and fast
# corners, on the layout and function SDC of the views and on sign-off's
# extraction, which tells an ECO how far each output is from its hold budget
AXI_HOLD := $(VIEW_BUILD)/checks/axi_output_hold
.PHONY: axi-output-hold
axi-output-hold:
	@rm -rf $(AXI_HOLD) && mkdir -p $(AXI_HOLD)
	@for run in slow:SS fast:FF; do \
	  corner=$${run%:*}; tag=$${run#*:}; \
	  for file in $(VIEW_BUILD)/final.odb $(MARGIN_SPEF)/$$tag.spef $(VIEW_SDC); do \
	    test -f $$file || { echo "axi-output-hold: $$file is missing"; exit 1; }; \
	  done; \
	  ( CHECK_DB=$(VIEW_BUILD)/final.odb CHECK_SPEF=$(MARGIN_SPEF)/$$tag.spef CHECK_CORNER=$$corner \
	    CHECK_SDC=$(VIEW_SDC) CHECK_OUT=$(AXI_HOLD)/$$corner.rpt \
	    $(call layout,scripts/axi_output_hold.tcl,$(AXI_HOLD)/$$corner.log) ) \
	    || { echo "axi-output-hold: could not run at $$corner, see $(AXI_HOLD)/$$corner.log"; exit 1; }; \
	done
	@python3 scripts/axi_output_table.py --slow $(AXI_HOLD)/slow.rpt --fast $(AXI_HOLD)/fast.rpt \
	  > $(AXI_HOLD)/table.txt; status=$$?; cat $(AXI_HOLD)/table.txt; exit $$status

# the pin map and scan chains of the integration notes, from the routed block
# and the last make check-scan
.PHONY: integration-tables
integration-tables:
	@test -f $(BUILD)/final.def || { echo "integration-tables: $(BUILD)/final.def is missing, run make final"; exit 1; }
	python3 scripts/integration_tables.py --def $(BUILD)/final.def > doc/pin_map.rst.new
	python3 scripts/integration_tables.py --chains $(CHECKS)/scan/chains.txt \
	  --compare $(CHECKS)/scan/compare.txt > doc/scan_chains.rst.new
	mv doc/pin_map.rst.new doc/pin_map.rst && mv doc/scan_chains.rst.new doc/scan_chains.rst

# the table of every Gray bus and flag crossing, from the last make check-gray;
# RUN names the build, for example RUN="run 015, commit abc1234", whose period
# and pointer bus bound are GRAY_PERIOD and GRAY_BUS_BOUND. GRAY_G12_RUN adds a
# section for speed grade 1200 from the reports of its check-gray in GRAY_G12_CHECKS.
GRAY_TABLE ?= doc/gray_buses.rst
GRAY_BUS_BOUND ?= 350
GRAY_G12_CHECKS ?= build/grade1200/checks
GRAY_G12_PERIOD ?= 833.33
GRAY_G12_BUS_BOUND ?= 330
.PHONY: gray-table
gray-table:
	@test -n "$(RUN)" || { echo "gray-table: give RUN, the run and commit of the build"; exit 1; }
	python3 scripts/gray_table.py --slow $(CHECKS)/gray.slow.rpt --fast $(CHECKS)/gray.fast.rpt \
	  --run "$(RUN)" --period '$(GRAY_PERIOD)' --bus-bound '$(GRAY_BUS_BOUND)' \
	  $(if $(GRAY_G12_RUN),--grade "1200|$(GRAY_G12_RUN)|$(GRAY_G12_CHECKS)/gray.slow.rpt|$(GRAY_G12_CHECKS)/gray.fast.rpt|$(GRAY_G12_PERIOD)|$(GRAY_G12_BUS_BOUND)") \
	  > $(GRAY_TABLE).new && mv $(GRAY_TABLE).new $(GRAY_TABLE)

check-cells:
	@mkdir -p $(CHECKS)
	@( CHECK_DB=$(CHECK_DB) CHECK_OUT=$(CHECKS)/cells.txt $(call layout,scripts/check_cells.tcl,$(CHECKS)/cells.log) > /dev/null ) \
	  || { grep "^check-cells" $(CHECKS)/cells.log || echo "check-cells: FAIL (could not run, see $(CHECKS)/cells.log)"; exit 1; }
	@grep "^check-cells" $(CHECKS)/cells.log

# the ID that the four-state simulation reads, that of 1.0 to 1.3 by default
XPROP_ID ?= 51445401
check-xprop:
	@rm -rf $(CHECKS)/xprop && mkdir -p $(CHECKS)/xprop
	@test -f $(CHECK_SYNTH) || { echo "check-xprop: FAIL, $(CHECK_SYNTH) is missing"; exit 1; }
	@printf '%s\n' $(abspath $(RTL) $(wildcard tb/models/*.sv) tests/xprop/xprop_tb.sv) > $(CHECKS)/xprop/rtl.f
	@{ python3 scripts/cell_models.py $(CHECKS)/xprop/cells && \
	  printf '%s\n' $(abspath $(CHECK_SYNTH) tb/models/fakeram7_2048x39.sv tests/xprop/xprop_tb.sv); } > $(CHECKS)/xprop/netlist.f
	@for view in rtl netlist; do \
	  ( $(call simulate,$(CHECKS)/xprop/$$view.f,xprop_tb,$(CHECKS)/xprop/$$view.log,+expected_id=$(XPROP_ID)) ) && \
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
SIGNOFF_RUN ?= build/signoff/full
CHECK_DEF ?= $(BUILD)/final.def
# The scan check must fail on a copy of the netlist whose first clock gate takes
# its test enable from its own enable rather than scan_en.
check-scan-gate-faults:
	@rm -rf $(CHECKS)/scan_fault && mkdir -p $(CHECKS)/scan_fault
	@test -f $(CHECK_NETLIST) || { echo "check-scan-gate-faults: FAIL, $(CHECK_NETLIST) is missing"; exit 1; }
	@python3 tests/cases/scan_gate_fault.py $(CHECK_NETLIST) $(CHECKS)/scan_fault/netlist.v > $(CHECKS)/scan_fault/fault.txt
	@python3 scripts/scan_chains.py prepare $(CHECKS)/scan_fault/netlist.v $(CHECKS)/scan_fault > $(CHECKS)/scan_fault/check.txt; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^check-scan: FAIL, 1 of [0-9]* clock gates take their test enable" $(CHECKS)/scan_fault/check.txt; then \
	    printf '%s\n' "check-scan-gate-faults: PASS (the check fails on $$(sed 's/^scan_gate_fault: //' $(CHECKS)/scan_fault/fault.txt))"; \
	  else \
	    echo "check-scan-gate-faults: FAIL (see $(CHECKS)/scan_fault/check.txt)"; exit 1; \
	  fi

check-sram-markers:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_sram_markers.py --violations $(SIGNOFF_RUN)/drc/violations.txt \
	  --def $(CHECK_DEF) --lef $(PLATFORM)/lef/fakeram7_2048x39.lef > $(CHECKS)/sram_markers.txt; \
	  status=$$?; tail -1 $(CHECKS)/sram_markers.txt; exit $$status

# Spare cells (release 1.3 on): check-clocks must leave out spare flops, whose
# clock pins are tied, and still fail on any other register without a clock.
# tests/cases/spare_cells.tcl writes two scratch copies of CHECK_DB with
# SPARE_GROUPS spare groups added (two flops each, after any that it has), the second with the CLK pin
# of the functional register SPARE_CUT disconnected as well. check-clocks must
# pass on the first and count the spare flops, and fail on the second, at every
# corner, on that register alone. The copies are timed with CHECK_SPEF.
SPARE_FAULTS = $(CHECKS)/spare_faults
SPARE_GROUPS ?= 2
SPARE_CUT ?= interpolate.frame_limited$$_DFFE_PP_
# $(call spare_database,NAME,CUT)
spare_database = SPARE_IN=$(CHECK_DB) SPARE_OUT=$(SPARE_FAULTS)/$(1).odb SPARE_GROUPS=$(SPARE_GROUPS) SPARE_CUT=$(2) \
  $(call layout,tests/cases/spare_cells.tcl,$(SPARE_FAULTS)/$(1).log)
spare_clocks = $(MAKE) --no-print-directory CHECK_DB=$(SPARE_FAULTS)/$(1).odb CHECK_SPEF=$(CHECK_SPEF) \
  CHECKS=$(SPARE_FAULTS)/$(1) check-clocks > $(SPARE_FAULTS)/$(1).txt 2>&1

.PHONY: check-clocks-faults
check-clocks-faults:
	@rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS)
	@for name in spare cut; do \
	  if [ $$name = cut ]; then cut='$(SPARE_CUT)'; else cut=; fi; \
	  ( $(call spare_database,$$name,"$$cut") ) \
	    || { echo "check-clocks-faults: FAIL (no $$name database, see $(SPARE_FAULTS)/$$name.log)"; exit 1; }; \
	done
	@flops=$$(sed -n 's/^spare_cells: spare flops in the database //p' $(SPARE_FAULTS)/spare.log); \
	  $(call spare_clocks,spare); spare=$$?; $(call spare_clocks,cut); cut=$$?; \
	  pin='$(SPARE_CUT)/CLK'; expected="1 registers have no clock, $$pin among them"; \
	  failures=$$(grep -c "^check-clocks: [a-z]*: " $(SPARE_FAULTS)/cut/clocks.txt); \
	  named=$$(grep -cxF $(foreach corner,$(CHECK_CORNERS),-e "check-clocks: $(corner): $$expected") \
	    $(SPARE_FAULTS)/cut/clocks.txt); \
	  if [ $$spare -eq 0 ] && tail -1 $(SPARE_FAULTS)/spare/clocks.txt | grep -qF "spare flops left out $$flops (clock pins tied)" \
	    && [ $$cut -ne 0 ] && [ $$failures -eq $(words $(CHECK_CORNERS)) ] && [ $$named -eq $(words $(CHECK_CORNERS)) ] \
	    && tail -1 $(SPARE_FAULTS)/cut/clocks.txt | grep -q "^check-clocks: FAIL "; then \
	    echo "check-clocks-faults: PASS (check-clocks passes with $$flops spare flops left out, and fails at each corner on $$pin alone once it is cut)"; \
	  else \
	    echo "check-clocks-faults: FAIL (exit $$spare with spares and $$cut with the cut; $$named of $$failures failures name $$pin, see $(SPARE_FAULTS))"; \
	    exit 1; \
	  fi

# spare groups: every site of every row within SPARE_LIMIT um (x plus y) of a
# group's center, each group's mix complete, and a group count in SPARE_RANGE
SPARE_DEF ?= $(CHECK_DEF)
SPARE_LIMIT ?= 30
SPARE_RANGE ?= 45:70
SPARE_FAULT_GROUP ?= g01
SPARE_LEF := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
spare_coverage = python3 scripts/spare_report.py coverage --def $(1) $(foreach lef,$(SPARE_LEF),--lef $(lef)) \
  --limit $(SPARE_LIMIT) --expect-groups $(SPARE_RANGE)

.PHONY: check-spares check-spares-faults spare-map
check-spares:
	@mkdir -p $(CHECKS)/spares
	@$(call spare_coverage,$(SPARE_DEF)) > $(CHECKS)/spares/coverage.txt; \
	  status=$$?; tail -1 $(CHECKS)/spares/coverage.txt; exit $$status

# check-spares must fail on distance with one group removed from a copy of the DEF
check-spares-faults:
	@rm -rf $(CHECKS)/spares/faults && mkdir -p $(CHECKS)/spares/faults
	@python3 scripts/spare_report.py remove --def $(SPARE_DEF) --group $(SPARE_FAULT_GROUP) \
	  --out $(CHECKS)/spares/faults/without.def > $(CHECKS)/spares/faults/remove.txt \
	  || { echo "check-spares-faults: FAIL (no group $(SPARE_FAULT_GROUP) in $(SPARE_DEF))"; exit 1; }
	@$(call spare_coverage,$(CHECKS)/spares/faults/without.def) > $(CHECKS)/spares/faults/coverage.txt; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^check-spares: FAIL (.*um from the nearest group, over " $(CHECKS)/spares/faults/coverage.txt; then \
	    echo "check-spares-faults: PASS (check-spares fails at $(SPARE_LIMIT) um with $(SPARE_FAULT_GROUP) removed from a copy of $(SPARE_DEF): $$(tail -1 $(CHECKS)/spares/faults/coverage.txt | sed 's/^check-spares: FAIL (//; s/)$$//'))"; \
	  else \
	    echo "check-spares-faults: FAIL (exit $$status with $(SPARE_FAULT_GROUP) removed, see $(CHECKS)/spares/faults)"; exit 1; \
	  fi

# the spare map of release 1.3, a hand-off view, from its routed DEF
spare-map:
	@test -f $(R13_BUILD)/final.def || { echo "spare-map: $(R13_BUILD)/final.def is missing, run make r13"; exit 1; }
	python3 scripts/spare_report.py map --def $(R13_BUILD)/final.def --out doc/spare_map.csv

# the lane reset assertions: the designs of 1.0 and 1.1 pass the runs that reset lanes,
# and each case, RELEASE:ITEM[+ITEM...]=ASSERTIONS, fails on the named assertions, or on
# none where none is named. An item is a folder of tests/cases/reset with a copy of one
# RTL file, or RELEASE/FILE for an RTL file of the other release.
RESET_RUNS := resets relink midframe
RESET_CASES := \
  1.0:write_released_early=write_held \
  1.0:write_reset_alone=entered_together \
  1.0:read_released_early=held_lane_period,empty_until_write \
  1.0:read_pointer_kept=reader.release_empty \
  1.0:write_pointer_kept=writer.release_empty \
  1.0:lane_reset_pulse=held_lane_period \
  1.0:lane_reset_pulse+1.1/quetzal_dts.sv=edge_before_release \
  1.1:lane_reset_pulse=none \
  1.1:eco_write_released_early=write_held \
  1.1:eco_write_reset_alone=entered_together \
  1.1:eco_acknowledge_without_lane_edge+lane_reset_pulse=edge_before_release

# RESET_PERIOD_NS, when given, is the testbench's core period (+period_ns) in every run
RESET_PERIOD_NS ?=
reset_period = $(if $(RESET_PERIOD_NS), +period_ns=$(RESET_PERIOD_NS))

.PHONY: check-reset-assertions
check-reset-assertions: eco-src
	@$(if $(RESET_PERIOD_NS),python3 scripts/reset_cases.py period '$(RESET_PERIOD_NS)' || exit 1)
	@rm -rf $(CHECKS)/reset && mkdir -p $(CHECKS)/reset
	@python3 scripts/reset_cases.py lists $(CHECKS)/reset $(RESET_CASES) \
	  || { echo "check-reset-assertions: FAIL (no file lists)"; exit 1; }
	@for label in $$(cat $(CHECKS)/reset/lists.txt); do \
	  for run in $(RESET_RUNS); do \
	    ( $(call simulate,$(CHECKS)/reset/$$label.f,quetzal_dts_tb,$(CHECKS)/reset/$$label.$$run.log,+test=$$run$(reset_period)) ) > /dev/null 2>&1; \
	    echo $$? > $(CHECKS)/reset/$$label.$$run.rc; \
	  done; \
	done
	@python3 scripts/reset_cases.py judge $(CHECKS)/reset "$(RESET_RUNS)"$(if $(RESET_PERIOD_NS), --period-ns '$(RESET_PERIOD_NS)') $(RESET_CASES) \
	  > $(CHECKS)/reset/summary.txt; status=$$?; \
	  tail -1 $(CHECKS)/reset/summary.txt | grep "^check-reset-assertions: " \
	  || echo "check-reset-assertions: FAIL (no verdict, see $(CHECKS)/reset/summary.txt)"; exit $$status

# the checks beside sign-off on the 1.1 build and its whole sign-off run, as on 1.0
ECO_CHECK_VARS = CHECK_DB=$(ECO_BUILD)/final.odb CHECK_SPEF=$(ECO_BUILD)/final.spef CHECK_SYNTH=$(ECO_BUILD)/synth.v \
  CHECK_NETLIST=$(ECO_BUILD)/final.v CHECK_DEF=$(ECO_BUILD)/final.def CHECKS=$(ECO_BUILD)/checks \
  SIGNOFF_RUN=build/signoff/eco MARGIN_SPEF=build/signoff/eco/parasitics MARGIN_SDC=build/signoff/eco/timing

.PHONY: eco-checks
eco-checks: $(ECO_BUILD)/final.gds
	$(MAKE) $(ECO_CHECK_VARS) RTL="$(ECO_RTL)" checks check-sram-markers margins

# the same on the 1200 build, at its own periods, with its views and the lane
# reset cases at 1.2 GHz
G12_CHECK_VARS = CHECK_DB=$(G12_BUILD)/final.odb CHECK_SPEF=$(G12_BUILD)/final.spef CHECK_SYNTH=$(G12_BUILD)/final.v \
  CHECK_NETLIST=$(G12_BUILD)/final.v CHECK_DEF=$(G12_BUILD)/final.def CHECKS=$(G12_BUILD)/checks \
  SIGNOFF_RUN=build/signoff/grade1200 MARGIN_SPEF=build/signoff/grade1200/parasitics \
  MARGIN_SDC=build/signoff/grade1200/timing GRAY_PERIOD=833.33
G12_VIEW_VARS = VIEW_BUILD=$(G12_BUILD) VIEW_SDC=$(G12_SDC) AXI_PERIOD=833.33 AXI_CORE_UNCERTAINTY=25 \
  AXI_CFG_UNCERTAINTY=50

.PHONY: grade1200-checks
grade1200-checks: $(G12_BUILD)/final.gds
	$(MAKE) $(G12_CHECK_VARS) RTL="$(ECO_RTL)" checks check-sram-markers margins
	$(MAKE) $(G12_VIEW_VARS) views check-views check-views-faults check-axi-model
	$(MAKE) CHECKS=$(G12_BUILD)/checks RESET_PERIOD_NS=0.83333 check-reset-assertions

clean:
	rm -rf $(BUILD) $(ECO_BUILD) $(G12_BUILD) $(R13_BUILD)

FORCE:
