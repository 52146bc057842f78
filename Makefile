# ==============================================================
# Makefile
# Implementation flow of the slice and the top
# ==============================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include tools/tools.mk

LEVEL ?= lsq_slice
BUILD ?= build

# --------------------------------------------------------------
# Kit
# --------------------------------------------------------------

PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR   := $(PLATFORM)/lib/NLDM

TECH_LEF  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef
MACRO_LEF := $(PLATFORM)/lef/fakeram7_64x256.lef
MACRO_LIB := $(LIB_DIR)/fakeram7_64x256.lib

# LVT cells of one corner (SS, TT or FF), and the RVT buffer that
# drives the ports in the constraints
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_LVT_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_LVT_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

CORNERS   := SS TT FF
DONT_USE  := *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

export PLATFORM TECH_LEF CELL_LEFS
export MACRO_LEFS := $(MACRO_LEF)
export MACRO_LIBS := $(MACRO_LIB)

# --------------------------------------------------------------
# Sources
# --------------------------------------------------------------

PACKAGE     := rtl/lsq_pkg.sv
WRAPPERS    := rtl/lsq_clock_gate.sv rtl/lsq_sram_64x256.sv rtl/lsq_sync.sv
SLICE_RTL   := $(PACKAGE) $(WRAPPERS) $(sort $(wildcard rtl/lsq_slice*.sv))
TOP_RTL     := $(PACKAGE) $(WRAPPERS) $(sort $(wildcard rtl/lsq_slice*.sv rtl/lsq_top*.sv))
COMMON_TCL  := flow/common/kit.tcl flow/common/scan.tcl

lsq_slice_RTL       := $(SLICE_RTL)
lsq_slice_BOXES     :=
lsq_top_RTL         := $(TOP_RTL)
lsq_top_BOXES       := lsq_slice
# A level's views of its hardened blocks serve synthesis as well as layout,
# so the paths into and out of the slices are timed from the start.
lsq_slice_VIEWS     :=
lsq_top_VIEWS       := $(BUILD)/lsq_slice/lsq_slice.lef $(BUILD)/lsq_slice/lsq_slice_SS.lib

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------

# A stamp holds the sums of a stage's inputs and settings, and is
# rewritten only when they change, so a stage reruns on new content and
# never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# --------------------------------------------------------------
# Stages of one level
# --------------------------------------------------------------

define level_stages

$(BUILD)/$(1)/synth.sum: $($(1)_RTL) $($(1)_VIEWS) constraints/$(1)_func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$$(call stamp,$(call cell_libs,SS) $(MACRO_LIB) $(DONT_USE) $($(1)_BOXES) $(THREADS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) THREADS=$(THREADS) \
	SYNTH_RTL="$($(1)_RTL)" SYNTH_BLACKBOXES="$($(1)_BOXES)" \
	SYNTH_LIBS="$(call cell_libs,SS)" SYNTH_MACRO_LIBS="$(MACRO_LIB) $(filter %.lib,$($(1)_VIEWS))" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(filter %.lef,$($(1)_VIEWS))" \
	SYNTH_DONT_USE="$(DONT_USE) SDF*" SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_L \
	SYNTH_SDC=constraints/$(1)_func.sdc SIGNOFF_SDC_DIR=/opt/signoff \
	$(RUN_SYNTH) 2>&1 | tee $(BUILD)/$(1)/synth.log

$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth.v $($(1)_VIEWS) flow/$(1)/floorplan.tcl flow/$(1)/settings.tcl \
                             $(COMMON_TCL) constraints/$(1)_func.sdc FORCE
	$$(call stamp,$(call cell_libs,SS) $(DONT_USE))

$(BUILD)/$(1)/pdn.sum: $(BUILD)/$(1)/floorplan.odb $($(1)_VIEWS) flow/$(1)/pdn.tcl flow/$(1)/settings.tcl $(COMMON_TCL) FORCE
	$$(call stamp,$(call cell_libs,SS) $(DONT_USE))

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/pdn.odb $($(1)_VIEWS) flow/$(1)/place.tcl flow/$(1)/settings.tcl \
                         $(COMMON_TCL) constraints/$(1)_func.sdc FORCE
	$$(call stamp,$(call cell_libs,SS) $(DONT_USE))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum
$(BUILD)/$(1)/pdn.odb:       $(BUILD)/$(1)/pdn.sum
$(BUILD)/$(1)/place.odb:     $(BUILD)/$(1)/place.sum

$(BUILD)/$(1)/%.odb:
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CELL_LIBS="$(call cell_libs,SS)" PNR_DONT_USE="$(DONT_USE)" \
	$(RUN_PNR) flow/$(1)/$$*.tcl 2>&1 | tee $(BUILD)/$(1)/$$*.log

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb $($(1)_VIEWS) flow/common/picture.tcl
	LEVEL=$(1) LAYOUT_DEF=$(BUILD)/$(1)/place.def PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_init -no_splash flow/common/picture.tcl 2>&1 | tee $(BUILD)/$(1)/picture.log

endef

$(foreach level,lsq_slice lsq_top,$(eval $(call level_stages,$(level))))

# --------------------------------------------------------------
# Slice abstract
# --------------------------------------------------------------

# Each corner's timing view is written in a session of its own, from the
# functional constraints without the driving cell, which would otherwise
# be counted into every arc.
ABSTRACT_DIR := $(BUILD)/lsq_slice

$(ABSTRACT_DIR)/abstract.sdc: constraints/lsq_slice_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(ABSTRACT_DIR)/abstract.sum: $(ABSTRACT_DIR)/place.odb $(ABSTRACT_DIR)/abstract.sdc flow/common/abstract.tcl FORCE
	$(call stamp,$(foreach corner,$(CORNERS),$(call cell_libs,$(corner))))

$(ABSTRACT_DIR)/lsq_slice.lef: $(ABSTRACT_DIR)/abstract.sum
	$(foreach corner,$(CORNERS),\
	LEVEL=lsq_slice BUILD_DIR=$(ABSTRACT_DIR) CORNER=$(corner) CELL_LIBS="$(call cell_libs,$(corner))" \
	PNR_DONT_USE="$(DONT_USE)" ABSTRACT_SDC=$(ABSTRACT_DIR)/abstract.sdc ABSTRACT_FROM=place \
	$(RUN_PNR) flow/common/abstract.tcl 2>&1 | tee $(ABSTRACT_DIR)/abstract_$(corner).log;)

$(ABSTRACT_DIR)/lsq_slice_SS.lib $(ABSTRACT_DIR)/lsq_slice_TT.lib $(ABSTRACT_DIR)/lsq_slice_FF.lib: $(ABSTRACT_DIR)/lsq_slice.lef
	@test -f $@

# --------------------------------------------------------------
# Targets
# --------------------------------------------------------------

.PHONY: synth floorplan pdn place picture abstract check slice top versions

synth:     $(BUILD)/$(LEVEL)/synth.v
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
pdn:       $(BUILD)/$(LEVEL)/pdn.odb
place:     $(BUILD)/$(LEVEL)/place.odb $(BUILD)/$(LEVEL)/place.png
picture:   $(BUILD)/$(LEVEL)/place.png
abstract:  $(ABSTRACT_DIR)/lsq_slice.lef

# Floorplan and scan targets on the placed level
check: $(BUILD)/$(LEVEL)/place.odb
	LEVEL=$(LEVEL) CHECK_DESIGN=$(BUILD)/$(LEVEL)/place.odb CELL_LIBS="$(call cell_libs,SS)" \
	PNR_DONT_USE="$(DONT_USE)" $(RUN_PNR) scripts/check_floorplan.tcl

slice:
	$(MAKE) LEVEL=lsq_slice place abstract check

# The top runs the stages whose scripts exist so far.
TOP_STAGES := synth $(foreach stage,floorplan pdn place,$(if $(wildcard flow/lsq_top/$(stage).tcl),$(stage)))

top:
	$(MAKE) LEVEL=lsq_top $(TOP_STAGES) $(if $(filter place,$(TOP_STAGES)),check)

versions:
	@$(TOOL_VERSIONS)

# --------------------------------------------------------------
# Bump map
# --------------------------------------------------------------

# The top's die is derived in flow/lsq_top/floorplan.tcl: two columns of
# slices beside a 60 um spine and its channels, twice as wide as tall.
TOP_DIE    := 583.2 291.6
BUMP_PITCH := 50

.PHONY: bumps
bumps:
	tclsh power/make_bumps.tcl $(TOP_DIE) $(BUMP_PITCH) > power/bumps.csv
include tools/equiv.mk

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------

# The bench, its mutants and the locked limits at both levels, the flow
# at full size as far as it goes, the equivalence of each level's last
# netlist, the early sign-off of each placed level, and the floorplan and
# pending-slack checks. Each sign-off run gets its own folder.
LEVELS       := lsq_slice lsq_top
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-flow ci-equiv ci-early ci-slack model

ci: ci-function ci-flow ci-equiv ci-early ci-slack

ci-function:
	$(foreach level,$(LEVELS),\
	signoff run signoff/$(level).toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/ci-$(level)-function;)

ci-flow:
	$(MAKE) slice
	$(MAKE) top

ci-equiv: ci-flow
	$(foreach level,$(LEVELS),$(MAKE) equiv LEVEL=$(level);)

ci-early: ci-flow
	$(foreach level,$(LEVELS),\
	signoff run signoff/$(level).toml --early $(BUILD)/$(level)/place.def \
	    --out $(BUILD)/signoff/ci-$(level)-early;)

ci-slack: ci-flow
	$(foreach level,$(LEVELS),\
	python3 scripts/check_pending.py $(level) $(BUILD)/$(level)/place_summary_grt.rpt signoff/pending;)

# Protocol models, outside CI
model:
	$(MAKE) -C model OUT=$(abspath $(BUILD))/model
