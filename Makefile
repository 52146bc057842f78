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

FLOW_HOME ?= /opt/orfs/flow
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

# A faster threshold flavour that a level's swap stage may give the cells
# of paths that miss setup on the routed level (flow/LEVEL/eco_settings.tcl).
# Its cells have the footprint, pins and blockages of the LVT ones, so its
# LEF and GDS join the level's from that stage on.
lsq_slice_SWAP_VT :=
lsq_top_SWAP_VT   := SLVT
swap_libs = $(if $(2),$(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz)
swap_lef  = $(if $(1),$(PLATFORM)/lef/asap7sc7p5t_28_$(1:VT=)_1x_220121a.lef)
swap_gds  = $(if $(1),$(PLATFORM)/gds/asap7sc7p5t_28_$(1:VT=)_220121a.gds)
# The flavour's views for the stage of a level (1) at a corner (2)
swap_env  = $(if $($(1)_SWAP_VT),SWAP_CELL_LEF=$(call swap_lef,$($(1)_SWAP_VT)) \
                SWAP_CELL_LIBS="$(call swap_libs,$(2),$($(1)_SWAP_VT))")
CELL_GDS  := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds
# The kit ships the SRAM without a layout, only its LEF.
EMPTY_GDS_CELLS := fakeram7_64x256
DONT_USE  := *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

# The SRAM's only view, renamed for the fast corner of a two-corner session
FAST_MACRO_LIB := $(BUILD)/kit/fakeram7_64x256_FF.lib

$(FAST_MACRO_LIB): $(MACRO_LIB)
	@mkdir -p $(@D)
	sed 's/^library *( *fakeram7_64x256 *)/library (fakeram7_64x256_FF)/' $< > $@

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
COMMON_TCL  := flow/common/kit.tcl flow/common/scan.tcl flow/common/blocks.tcl flow/common/stage.tcl \
               flow/common/fences.tcl \
               $(PNR_HOOKS)

lsq_slice_RTL       := $(SLICE_RTL)
lsq_slice_BOXES     :=
lsq_top_RTL         := $(TOP_RTL)
lsq_top_BOXES       := lsq_slice
# A level's views of its hardened blocks serve synthesis as well as layout,
# so the paths into and out of the slices are timed from the start.
lsq_slice_VIEWS     :=
lsq_top_VIEWS       := $(BUILD)/lsq_slice/lsq_slice.lef $(foreach corner,$(CORNERS),$(BUILD)/lsq_slice/lsq_slice_$(corner).lib)
# Layouts of the hardened blocks, merged into the level's GDS
lsq_slice_GDS       :=
lsq_top_GDS         := $(BUILD)/lsq_slice/final.gds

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

# One layout stage of a level. Its script is the level's own, or else
# the common one.
define run_stage
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CELL_LIBS="$(call cell_libs,SS)" PNR_DONT_USE="$(DONT_USE)" \
	$(if $(FAST_LIBS),FAST_CELL_LIBS="$(FAST_LIBS)" FAST_MACRO_LIBS=$(FAST_MACRO_LIB)) \
	$(if $(SWAP_STAGE),$(call swap_env,$(1),SS) \
	    $(if $($(1)_SWAP_VT),FAST_SWAP_CELL_LIBS="$(call swap_libs,FF,$($(1)_SWAP_VT))")) \
	$(RUN_PNR) $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl) 2>&1 | tee $(BUILD)/$(1)/$(2).log
endef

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
                         $(wildcard flow/$(1)/registers.tcl) \
                         $(COMMON_TCL) constraints/$(1)_func.sdc FORCE
	$$(call stamp,$(call cell_libs,SS) $(DONT_USE))

# From the clock tree on, each stage loads the fast corner too and
# restarts from the database of the stage before.
$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/place.odb $($(1)_VIEWS) flow/common/cts.tcl flow/$(1)/settings.tcl \
                       $(COMMON_TCL) constraints/$(1)_func.sdc FORCE
	$$(call stamp,$(call cell_libs,SS) $(call cell_libs,FF) $(DONT_USE))

$(BUILD)/$(1)/grt.sum: $(BUILD)/$(1)/cts.odb $($(1)_VIEWS) flow/common/grt.tcl flow/$(1)/settings.tcl \
                       $(COMMON_TCL) constraints/$(1)_func.sdc FORCE
	$$(call stamp,$(call cell_libs,SS) $(call cell_libs,FF) $(DONT_USE))

$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/grt.odb $($(1)_VIEWS) flow/common/route.tcl flow/$(1)/settings.tcl \
                         $(COMMON_TCL) constraints/$(1)_func.sdc FORCE
	$$(call stamp,$(call cell_libs,SS) $(call cell_libs,FF) $(DONT_USE))

$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/route.odb $($(1)_VIEWS) flow/common/eco.tcl flow/$(1)/settings.tcl \
                       $(wildcard flow/$(1)/eco_settings.tcl) $(COMMON_TCL) constraints/$(1)_func.sdc FORCE
	$$(call stamp,$(call cell_libs,SS) $(call cell_libs,FF) $(DONT_USE))

# The swap stage writes only a list of cells and their faster twins,
# which the finish stage applies.
$(BUILD)/$(1)/swap.sum: $(BUILD)/$(1)/eco.odb $($(1)_VIEWS) flow/common/swap.tcl flow/$(1)/settings.tcl \
                        flow/common/eco_steps.tcl $(wildcard flow/$(1)/eco_settings.tcl) \
                        $(COMMON_TCL) constraints/$(1)_func.sdc FORCE
	$$(call stamp,$(call cell_libs,SS) $(call cell_libs,FF) $(DONT_USE) \
	    $(call swap_libs,SS,$($(1)_SWAP_VT)) $(call swap_libs,FF,$($(1)_SWAP_VT)) $(call swap_lef,$($(1)_SWAP_VT)))

$(BUILD)/$(1)/swaps.tsv: $(BUILD)/$(1)/swap.sum
	$$(call run_stage,$(1),swap)

$(BUILD)/$(1)/finish.sum: $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/swaps.tsv $($(1)_VIEWS) flow/common/finish.tcl \
                          flow/$(1)/settings.tcl flow/common/eco_steps.tcl $(wildcard flow/$(1)/eco_settings.tcl) \
                          $(COMMON_TCL) constraints/$(1)_func.sdc FORCE
	$$(call stamp,$(call cell_libs,SS) $(call cell_libs,FF) $(DONT_USE) \
	    $(call swap_libs,SS,$($(1)_SWAP_VT)) $(call swap_libs,FF,$($(1)_SWAP_VT)) $(call swap_lef,$($(1)_SWAP_VT)))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum
$(BUILD)/$(1)/pdn.odb:       $(BUILD)/$(1)/pdn.sum
$(BUILD)/$(1)/place.odb:     $(BUILD)/$(1)/place.sum
$(BUILD)/$(1)/cts.odb:       $(BUILD)/$(1)/cts.sum
$(BUILD)/$(1)/grt.odb:       $(BUILD)/$(1)/grt.sum
$(BUILD)/$(1)/route.odb:     $(BUILD)/$(1)/route.sum
$(BUILD)/$(1)/eco.odb:       $(BUILD)/$(1)/eco.sum

LATE_STAGES_$(1) := $(addprefix $(BUILD)/$(1)/,cts.odb grt.odb route.odb eco.odb swaps.tsv final.odb)
$$(LATE_STAGES_$(1)): private FAST_LIBS = $(call cell_libs,FF)
$$(LATE_STAGES_$(1)): $(FAST_MACRO_LIB)
$(BUILD)/$(1)/swaps.tsv $(BUILD)/$(1)/final.odb: private SWAP_STAGE = 1

$(BUILD)/$(1)/%.odb:
	$$(call run_stage,$(1),$$*)

# The finish stage writes the hand-off netlist, DEF, constraints and
# parasitics beside its database.
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/finish.sum
	$$(call run_stage,$(1),finish)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.sdc $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb
	@test -f $$@

# The GDS holds the routed level with the cells' and blocks' own layouts.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $($(1)_VIEWS) $($(1)_GDS) flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd design=$(1) -rd def_file=$(BUILD)/$(1)/final.def \
	    -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(call swap_lef,$($(1)_SWAP_VT)) $(MACRO_LEF) $(filter %.lef,$($(1)_VIEWS))" \
	    -rd gds_files="$(CELL_GDS) $(call swap_gds,$($(1)_SWAP_VT)) $($(1)_GDS)" -rd empty_cells="$(EMPTY_GDS_CELLS)" \
	    -rd out_file=$$@ 2>&1 | tee $(BUILD)/$(1)/gds.log

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def $($(1)_VIEWS) flow/common/picture.tcl
	LEVEL=$(1) LAYOUT_DEF=$(BUILD)/$(1)/final.def PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	CELL_LEFS="$(CELL_LEFS) $(call swap_lef,$($(1)_SWAP_VT))" \
	openroad -gui -no_init -no_splash flow/common/picture.tcl 2>&1 | tee $(BUILD)/$(1)/picture_final.log

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb $($(1)_VIEWS) flow/common/picture.tcl
	LEVEL=$(1) LAYOUT_DEF=$(BUILD)/$(1)/place.def PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_init -no_splash flow/common/picture.tcl 2>&1 | tee $(BUILD)/$(1)/picture.log

endef

$(foreach level,lsq_slice lsq_top,$(eval $(call level_stages,$(level))))

# --------------------------------------------------------------
# Slice abstract
# --------------------------------------------------------------

# Each corner's timing view is written in a session of its own, from the
# routed slice and its extracted parasitics, under the functional
# constraints without the driving cell, which would otherwise be counted
# into every arc. ABSTRACT_FROM=place gives early views of a placed slice.
ABSTRACT_DIR  := $(BUILD)/lsq_slice
ABSTRACT_FROM ?= final

$(ABSTRACT_DIR)/abstract.sdc: constraints/lsq_slice_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(ABSTRACT_DIR)/abstract.sum: $(ABSTRACT_DIR)/$(ABSTRACT_FROM).odb $(ABSTRACT_DIR)/abstract.sdc \
                              flow/common/abstract.tcl flow/common/kit.tcl FORCE
	$(call stamp,$(foreach corner,$(CORNERS),$(call cell_libs,$(corner))) $(ABSTRACT_FROM))

$(ABSTRACT_DIR)/lsq_slice.lef: $(ABSTRACT_DIR)/abstract.sum
	$(foreach corner,$(CORNERS),\
	LEVEL=lsq_slice BUILD_DIR=$(ABSTRACT_DIR) CORNER=$(corner) CELL_LIBS="$(call cell_libs,$(corner))" \
	PNR_DONT_USE="$(DONT_USE)" ABSTRACT_SDC=$(ABSTRACT_DIR)/abstract.sdc ABSTRACT_FROM=$(ABSTRACT_FROM) \
	$(RUN_PNR) flow/common/abstract.tcl 2>&1 | tee $(ABSTRACT_DIR)/abstract_$(corner).log;)

$(ABSTRACT_DIR)/lsq_slice_SS.lib $(ABSTRACT_DIR)/lsq_slice_TT.lib $(ABSTRACT_DIR)/lsq_slice_FF.lib: $(ABSTRACT_DIR)/lsq_slice.lef
	@test -f $@

# --------------------------------------------------------------
# Top abstract
# --------------------------------------------------------------

# The same views for the routed top, each corner with the slices' view
# of that corner.
TOP_DIR := $(BUILD)/lsq_top

$(TOP_DIR)/abstract.sdc: constraints/lsq_top_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(TOP_DIR)/abstract.sum: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_DIR)/abstract.sdc \
                         flow/lsq_top/abstract.tcl flow/lsq_top/settings.tcl flow/common/kit.tcl \
                         flow/common/blocks.tcl flow/common/eco_steps.tcl FORCE
	$(call stamp,$(foreach corner,$(CORNERS),$(call cell_libs,$(corner)) $(call swap_libs,$(corner),$(lsq_top_SWAP_VT))))

$(TOP_DIR)/lsq_top.lef: $(TOP_DIR)/abstract.sum
	$(foreach corner,$(CORNERS),\
	LEVEL=lsq_top BUILD_DIR=$(TOP_DIR) CORNER=$(corner) CELL_LIBS="$(call cell_libs,$(corner))" \
	$(call swap_env,lsq_top,$(corner)) \
	PNR_DONT_USE="$(DONT_USE)" ABSTRACT_SDC=$(TOP_DIR)/abstract.sdc \
	$(RUN_PNR) flow/lsq_top/abstract.tcl 2>&1 | tee $(TOP_DIR)/abstract_$(corner).log;)

$(TOP_DIR)/lsq_top_SS.lib $(TOP_DIR)/lsq_top_TT.lib $(TOP_DIR)/lsq_top_FF.lib: $(TOP_DIR)/lsq_top.lef
	@test -f $@

# --------------------------------------------------------------
# ECO on the routed slice
# --------------------------------------------------------------

# The slice's timing view gives the top the flow's worst inner path as its
# minimum period. The ECO (eco/slice_period.tcl) gives the cells on the
# slice's late inner paths their SLVT twins in a copy of the routed slice
# that make builds, with no cell or wire moved (make eco-slice). The top's
# routed layout stays as make builds it, and its GDS and views take the
# changed slice (make eco-top). Outside CI, make signoff builds both and
# judges them with signoff/lsq_slice_eco.toml and signoff/lsq_top_eco.toml,
# which hold the specification's limits, the slice's with a [frozen] table
# against the routed slice.
ECO_DIR   := $(BUILD)/eco
ECO_SLICE := $(ECO_DIR)/lsq_slice
ECO_TOP   := $(ECO_DIR)/lsq_top
ECO_VT    := SLVT

.PHONY: eco-slice eco-top

eco-slice: $(ECO_SLICE)/lsq_slice.lef $(ECO_SLICE)/final.gds

eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/lsq_top.lef

$(ECO_SLICE)/final.odb: $(BUILD)/lsq_slice/final.odb $(BUILD)/lsq_slice/final.spef eco/slice_period.tcl \
                        flow/common/eco_steps.tcl flow/common/stage.tcl flow/lsq_slice/settings.tcl \
                        $(COMMON_TCL) constraints/lsq_slice_func.sdc $(FAST_MACRO_LIB)
	@mkdir -p $(@D)
	LEVEL=lsq_slice BUILD_DIR=$(BUILD)/lsq_slice ECO_DIR=$(ECO_SLICE) \
	CELL_LIBS="$(call cell_libs,SS)" FAST_CELL_LIBS="$(call cell_libs,FF)" FAST_MACRO_LIBS=$(FAST_MACRO_LIB) \
	SWAP_CELL_LEF=$(call swap_lef,$(ECO_VT)) SWAP_CELL_LIBS="$(call swap_libs,SS,$(ECO_VT))" \
	FAST_SWAP_CELL_LIBS="$(call swap_libs,FF,$(ECO_VT))" PNR_DONT_USE="$(DONT_USE)" \
	$(RUN_PNR) eco/slice_period.tcl 2>&1 | tee $(ECO_SLICE)/eco.log

$(ECO_SLICE)/final.def $(ECO_SLICE)/final.v $(ECO_SLICE)/final.spef: $(ECO_SLICE)/final.odb
	@test -f $@

# The views, each corner in a session of its own, from the same
# constraints as the slice's own views
$(ECO_SLICE)/lsq_slice.lef: $(ECO_SLICE)/final.odb $(ABSTRACT_DIR)/abstract.sdc flow/common/abstract.tcl \
                            flow/common/kit.tcl
	$(foreach corner,$(CORNERS),\
	LEVEL=lsq_slice BUILD_DIR=$(ECO_SLICE) CORNER=$(corner) \
	CELL_LIBS="$(call cell_libs,$(corner)) $(call swap_libs,$(corner),$(ECO_VT))" \
	PNR_DONT_USE="$(DONT_USE)" ABSTRACT_SDC=$(ABSTRACT_DIR)/abstract.sdc ABSTRACT_FROM=final \
	$(RUN_PNR) flow/common/abstract.tcl 2>&1 | tee $(ECO_SLICE)/abstract_$(corner).log;)

$(ECO_SLICE)/lsq_slice_SS.lib $(ECO_SLICE)/lsq_slice_TT.lib $(ECO_SLICE)/lsq_slice_FF.lib: $(ECO_SLICE)/lsq_slice.lef
	@test -f $@

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.def flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd design=lsq_slice -rd def_file=$(ECO_SLICE)/final.def \
	    -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(call swap_lef,$(ECO_VT)) $(MACRO_LEF)" \
	    -rd gds_files="$(CELL_GDS) $(call swap_gds,$(ECO_VT))" -rd empty_cells="$(EMPTY_GDS_CELLS)" \
	    -rd out_file=$@ 2>&1 | tee $(ECO_SLICE)/gds.log

# The top's routed layout as make builds it, with the slice after its ECO:
# its database, DEF, netlist and parasitics are copied unchanged, its GDS
# takes the changed slice, and its views are written against the slice's
# new views.
$(ECO_TOP)/final.odb: $(BUILD)/lsq_top/final.odb $(BUILD)/lsq_top/final.def $(BUILD)/lsq_top/final.v \
                      $(BUILD)/lsq_top/final.spef $(BUILD)/lsq_top/final.sdc
	@mkdir -p $(@D)
	cp $(addprefix $(BUILD)/lsq_top/final.,odb def v spef sdc) $(@D)/

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb
	@test -f $@

$(ECO_TOP)/lsq_top.lef: $(ECO_TOP)/final.odb $(TOP_DIR)/abstract.sdc flow/lsq_top/abstract.tcl \
                         $(ECO_SLICE)/lsq_slice.lef $(ECO_SLICE)/lsq_slice_SS.lib
	$(foreach corner,$(CORNERS),\
	LEVEL=lsq_top BUILD_DIR=$(ECO_TOP) CORNER=$(corner) CELL_LIBS="$(call cell_libs,$(corner))" \
	$(call swap_env,lsq_top,$(corner)) \
	PNR_DONT_USE="$(DONT_USE)" ABSTRACT_SDC=$(TOP_DIR)/abstract.sdc \
	$(RUN_PNR) flow/lsq_top/abstract.tcl 2>&1 | tee $(ECO_TOP)/abstract_$(corner).log;)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_SLICE)/final.gds $(ECO_SLICE)/lsq_slice.lef flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd design=lsq_top -rd def_file=$(ECO_TOP)/final.def \
	    -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(call swap_lef,$(lsq_top_SWAP_VT)) $(MACRO_LEF) $(ECO_SLICE)/lsq_slice.lef" \
	    -rd gds_files="$(CELL_GDS) $(call swap_gds,$(lsq_top_SWAP_VT)) $(ECO_SLICE)/final.gds" \
	    -rd empty_cells="$(EMPTY_GDS_CELLS)" -rd out_file=$@ 2>&1 | tee $(ECO_TOP)/gds.log

# --------------------------------------------------------------
# Targets
# --------------------------------------------------------------

.PHONY: synth floorplan pdn place cts grt route eco swap finish gds views picture abstract check slice top versions

synth:     $(BUILD)/$(LEVEL)/synth.v
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
pdn:       $(BUILD)/$(LEVEL)/pdn.odb
place:     $(BUILD)/$(LEVEL)/place.odb $(BUILD)/$(LEVEL)/place.png
cts:       $(BUILD)/$(LEVEL)/cts.odb
grt:       $(BUILD)/$(LEVEL)/grt.odb
route:     $(BUILD)/$(LEVEL)/route.odb
eco:       $(BUILD)/$(LEVEL)/eco.odb
swap:      $(BUILD)/$(LEVEL)/swaps.tsv
finish:    $(BUILD)/$(LEVEL)/final.odb $(BUILD)/$(LEVEL)/final.png
gds:       $(BUILD)/$(LEVEL)/final.gds
picture:   $(BUILD)/$(LEVEL)/place.png
abstract:  $(ABSTRACT_DIR)/lsq_slice.lef

# Hand-off views of a level: GDS, netlist, DEF, parasitics and
# constraints, and its LEF and a Liberty view per corner
views: gds $(addprefix $(BUILD)/$(LEVEL)/final.,v def spef sdc) \
       $(if $(filter lsq_slice,$(LEVEL)),abstract,$(TOP_DIR)/lsq_top.lef)

# Floorplan and scan targets on the placed level
check: $(BUILD)/$(LEVEL)/place.odb
	LEVEL=$(LEVEL) CHECK_DESIGN=$(BUILD)/$(LEVEL)/place.odb CELL_LIBS="$(call cell_libs,SS)" \
	PNR_DONT_USE="$(DONT_USE)" $(RUN_PNR) scripts/check_floorplan.tcl

# The views come before the floorplan checks, so that a failed check
# still leaves the slice's views for the top.
slice:
	$(MAKE) LEVEL=lsq_slice views check

top:
	$(MAKE) LEVEL=lsq_top views check

versions:
	@$(TOOL_VERSIONS)

# --------------------------------------------------------------
# Bump map
# --------------------------------------------------------------

# The top's die is derived in flow/lsq_top/floorplan.tcl: two columns of
# slices beside a 63 um spine and its channels, twice as wide as tall.
# The sign-off takes each bump's feed points from the map, along its strap
# under the whole pad. The pads are taken as half the pitch across.
TOP_DIE    := 515.7 257.85
# The slice's die, as its floorplan makes it, for its drop maps
SLICE_DIE  := 214.218 55.35
BUMP_PITCH := 50
BUMP_PAD   := 25

.PHONY: bumps bump-picture
bumps:
	tclsh power/make_bumps.tcl $(TOP_DIE) $(BUMP_PITCH) > power/bumps.csv
	tclsh power/make_sources.tcl power/bumps.csv $(BUMP_PAD) > signoff/lsq_top.power.toml

# The map that power/make_bumps.tcl generates, drawn over the top's die,
# its slices and its M9 straps
BUMP_PICTURE := runs/img/lsq_top_bumps.png
PYTHON       ?= $(or $(PYTHON_EXE),python3)

bump-picture: $(BUMP_PICTURE)

$(BUMP_PICTURE): power/bumps.csv scripts/bump_picture.py $(BUILD)/lsq_top/pdn.odb $(BUILD)/lsq_slice/lsq_slice.lef
	@mkdir -p $(@D)
	$(PYTHON) scripts/bump_picture.py power/bumps.csv $(BUMP_PAD) $(BUILD)/lsq_top/floorplan.def \
	    $(BUILD)/lsq_top/pdn.def $(BUILD)/lsq_slice/lsq_slice.lef $@

# --------------------------------------------------------------
# Hand-off
# --------------------------------------------------------------

# Every view of a level is copied into one folder from the outputs of the
# stages, which make first brings up to date, so an up-to-date build is
# only copied and hashed. The kit has one set of extraction rules, so one
# SPEF serves all three corners. The mode constraints are those of
# constraints/, and the functional ones are also given as the finish stage
# wrote them, with the reference pins of the port delays filled in.
# make eco-handoff takes them from the ECO's outputs instead.
HANDOFF      ?= $(BUILD)/handoff
HANDOFF_FROM ?= $(BUILD)

handoff_files = $(1).gds $(1).lef $(foreach corner,$(CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef \
                $(1)_func.sdc $(1)_shift.sdc $(1)_func_final.sdc $(1).def $(1).odb $(1)_views.rpt

define level_handoff

$(HANDOFF)/$(1)/$(1).gds:            $(HANDOFF_FROM)/$(1)/final.gds
$(HANDOFF)/$(1)/$(1).lef:            $(HANDOFF_FROM)/$(1)/$(1).lef
$(HANDOFF)/$(1)/$(1).v:              $(HANDOFF_FROM)/$(1)/final.v
$(HANDOFF)/$(1)/$(1).spef:           $(HANDOFF_FROM)/$(1)/final.spef
$(HANDOFF)/$(1)/$(1).def:            $(HANDOFF_FROM)/$(1)/final.def
$(HANDOFF)/$(1)/$(1).odb:            $(HANDOFF_FROM)/$(1)/final.odb
$(HANDOFF)/$(1)/$(1)_func.sdc:       constraints/$(1)_func.sdc
$(HANDOFF)/$(1)/$(1)_shift.sdc:      constraints/$(1)_shift.sdc
$(HANDOFF)/$(1)/$(1)_func_final.sdc: $(HANDOFF_FROM)/$(1)/final.sdc
$(foreach corner,$(CORNERS),
$(HANDOFF)/$(1)/$(1)_$(corner).lib:  $(HANDOFF_FROM)/$(1)/$(1)_$(corner).lib)

$(addprefix $(HANDOFF)/$(1)/,$(filter-out %_views.rpt,$(call handoff_files,$(1)))):
	@mkdir -p $$(@D)
	cp $$< $$@

# Pins, clock insertion, budgets, grid and chains as the views give them.
# The top's chains run on through the slices' own.
$(HANDOFF)/$(1)/$(1)_views.rpt: $(addprefix $(HANDOFF)/$(1)/,$(filter-out %_views.rpt,$(call handoff_files,$(1)))) \
                                scripts/view_summary.py $(foreach block,$($(1)_BOXES),$(HANDOFF)/$(block)/$(block)_views.rpt)
	python3 scripts/view_summary.py $(1) $(HANDOFF)/$(1) \
	    $(foreach block,$($(1)_BOXES),$(HANDOFF)/$(block)/$(block)_views.rpt) > $$@.new
	mv $$@.new $$@

$(HANDOFF)/$(1)/manifest.tsv: $(addprefix $(HANDOFF)/$(1)/,$(call handoff_files,$(1))) scripts/manifest.py FORCE
	python3 scripts/manifest.py $(HANDOFF)/$(1) $(call handoff_files,$(1))

endef

$(foreach level,lsq_slice lsq_top,$(eval $(call level_handoff,$(level))))

.PHONY: handoff eco-handoff
handoff: $(HANDOFF)/lsq_slice/manifest.tsv $(HANDOFF)/lsq_top/manifest.tsv

eco-handoff:
	$(MAKE) handoff HANDOFF_FROM=$(ECO_DIR) HANDOFF=$(BUILD)/handoff-eco

include tools/equiv.mk
include tools/sim.mk

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------

# The bench, its coverage and mutants and the locked limits at both levels, the flow
# at full size as far as it goes, the equivalence of each level's last
# netlist, the early sign-off of each placed level, and the floorplan and
# pending-slack checks. Each sign-off run gets its own folder.
LEVELS       := lsq_slice lsq_top
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-all ci-function ci-flow ci-equiv ci-early ci-slack ci-route model

# The function checks run beside the flow, and the checks of the routed
# levels beside each other, two jobs at a time. Each job pins its own
# thread count, so results do not depend on what runs beside it.
CI_JOBS ?= 2

ci:
	$(MAKE) -j $(CI_JOBS) ci-all

ci-all: ci-function ci-flow ci-equiv ci-early ci-slack ci-route

ci-function:
	$(foreach level,$(LEVELS),\
	signoff run signoff/$(level).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/ci-$(level)-function;)

# The slice runs to its GDS and views, which fails on a router violation,
# an unrouted net, an unconstrained endpoint or an unconnected supply pin.
# The top runs through detailed routing, where its spine still overflows,
# so its router violations must stand in the pending list.
CI_TOP_GOAL ?= route

ci-flow:
	$(MAKE) slice
	$(MAKE) LEVEL=lsq_top $(CI_TOP_GOAL) check

ci-equiv: ci-flow
	$(foreach level,$(LEVELS),$(MAKE) equiv LEVEL=$(level);)

ci-early: ci-flow
	$(foreach level,$(LEVELS),\
	signoff run signoff/$(level).toml --early $(BUILD)/$(level)/place.def \
	    --out $(BUILD)/signoff/ci-$(level)-early;)

# Slack at the last stage that CI reached at each level
CI_LAST_lsq_slice := final
CI_LAST_lsq_top   := $(if $(filter finish gds views,$(CI_TOP_GOAL)),final,$(CI_TOP_GOAL))

ci-slack: ci-flow
	$(foreach level,$(LEVELS),\
	python3 scripts/check_pending.py $(level) $(BUILD)/$(level)/$(CI_LAST_$(level))_summary.rpt signoff/pending;)

# Router violations and unrouted nets of each level's detailed route
ci-route: ci-flow
	$(foreach level,$(LEVELS),\
	python3 scripts/check_route.py $(level) $(BUILD)/$(level)/route.log signoff/pending;)

# Scan shift and four-state reset simulations of both levels' last
# netlists, outside CI. Every simulation runs even after another has
# failed.
.PHONY: netlist-sims
netlist-sims:
	@status=0; \
	$(foreach level,$(LEVELS),$(MAKE) -k scan_shift reset_x LEVEL=$(level) || status=1;) \
	exit $$status

# Protocol models, outside CI
model:
	$(MAKE) -C model OUT=$(abspath $(BUILD))/model

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------

# Both levels are rebuilt from empty folders with their ECOs, and the
# layouts after the ECOs are judged by the sign-off command, the slice
# first, because the top's levels check reads the slice's run. The
# project's own checks then read what the command wrote. Every step runs
# even after another has failed, so that one run lists all the work that
# is left.
CHECK_OUT       := $(BUILD)/checks
SIGNOFF_RUN_lsq_slice ?= lsq_slice_eco
SIGNOFF_RUN_lsq_top   ?= lsq_top_eco
ROUTED_DIR      ?= $(ECO_DIR)
SIGNOFF_OUT      = $(BUILD)/signoff/$(SIGNOFF_RUN_$(1))
SIGNOFF_NETLIST  = $(call SIGNOFF_OUT,$(1))/layout/final.v
SIGNOFF_SPEF     = $(call SIGNOFF_OUT,$(1))/parasitics/$(2).spef
ROUTED_DB        = $(ROUTED_DIR)/$(1)/final.odb

.PHONY: signoff own-checks flat-timing slvt-share ir-margin check-routed check-ports clock-slew signoff-sims

signoff:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS)) $(ECO_DIR) $(foreach level,$(LEVELS),$(call SIGNOFF_OUT,$(level))) \
	    $(CHECK_OUT)
	$(MAKE) slice
	$(MAKE) top
	$(MAKE) eco-slice
	$(MAKE) eco-top
	@mkdir -p $(CHECK_OUT); failed=""; \
	$(foreach level,$(LEVELS),\
	signoff run signoff/$(SIGNOFF_RUN_$(level)).toml -j $(SIGNOFF_JOBS) --out $(call SIGNOFF_OUT,$(level)) \
	    2>&1 | tee $(CHECK_OUT)/signoff_$(level).log || failed="$$failed $(level)";) \
	$(MAKE) -k own-checks || failed="$$failed own-checks"; \
	grep -h '^SIGNOFF' $(CHECK_OUT)/signoff_*.log || true; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed or is listed as pending"

own-checks: flat-timing slvt-share ir-margin check-routed check-ports clock-slew signoff-sims

# Flat timing of the top with every slice netlist and its parasitics, one
# mode and corner in each session
FLAT_MODES   := func shift
FLAT_CORNERS := SS FF
FLAT_LEFS     = $(TECH_LEF) $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF)
all_vt_libs   = $(foreach vt,LVT RVT SLVT,\
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

flat-timing:
	@mkdir -p $(CHECK_OUT); status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_LEFS="$(FLAT_LEFS)" \
	FLAT_LIBS="$(call all_vt_libs,$(corner)) $(MACRO_LIB)" \
	FLAT_TOP_NETLIST=$(call SIGNOFF_NETLIST,lsq_top) FLAT_TOP_SPEF=$(call SIGNOFF_SPEF,lsq_top,$(corner)) \
	FLAT_BLOCK_NETLIST=$(call SIGNOFF_NETLIST,lsq_slice) FLAT_BLOCK_SPEF=$(call SIGNOFF_SPEF,lsq_slice,$(corner)) \
	PENDING=signoff/pending $(RUN_PNR) scripts/flat_timing.tcl 2>&1 | tee $(CHECK_OUT)/flat_$(mode)_$(corner).log \
	    || status=1;)) \
	exit $$status

# Scan shift and four-state reset simulations of the netlists that the
# sign-off command judged
signoff-sims:
	$(MAKE) netlist-sims SLICE_NETLIST=$(call SIGNOFF_NETLIST,lsq_slice) TOP_NETLIST=$(call SIGNOFF_NETLIST,lsq_top)

slvt-share:
	@status=0; \
	$(foreach level,$(LEVELS),python3 scripts/check_slvt.py $(level) $(call SIGNOFF_NETLIST,$(level)) signoff/pending \
	    || status=1;) \
	exit $$status

ir-margin:
	python3 scripts/check_ir.py $(call SIGNOFF_OUT,lsq_top) $(call SIGNOFF_OUT,lsq_slice) signoff/pending

# Floorplan checks on the routed databases
check-routed:
	@status=0; \
	$(foreach level,$(LEVELS),\
	LEVEL=$(level) CHECK_STAGE=routed CHECK_DESIGN=$(call ROUTED_DB,$(level)) CELL_LIBS="$(call cell_libs,SS)" \
	PNR_DONT_USE="$(DONT_USE)" $(RUN_PNR) scripts/check_floorplan.tcl || status=1;) \
	exit $$status

# Pictures of the top's static drop from its sign-off run

.PHONY: drop-maps
drop-maps:
	$(foreach net,VDD VSS,\
	python3 scripts/drop_map.py $(call SIGNOFF_OUT,lsq_top)/ir/$(net).voltage.csv $(net) 0.7 $(TOP_DIE) \
	    runs/img/lsq_top_drop_$(net).png;)
	$(foreach net,VDD VSS,\
	python3 scripts/drop_map.py $(call SIGNOFF_OUT,lsq_slice)/ir/$(net).voltage.csv $(net) 0.7 $(SLICE_DIE) \
	    runs/img/lsq_slice_drop_$(net).png 0.4;)

# Distance from each port of the top to its first register, on the
# routed database unless PORTS_DB names another
PORTS_DB ?= $(call ROUTED_DB,lsq_top)

check-ports:
	LEVEL=lsq_top CHECK_DESIGN=$(PORTS_DB) CELL_LIBS="$(call cell_libs,SS)" \
	PNR_DONT_USE="$(DONT_USE)" $(RUN_PNR) scripts/check_ports.tcl

# The sign-off command judges clock slew against Liberty and the SDC. A
# clock-path limit in the SDC would need a measurement of its own at every
# corner and mode, which no script makes yet, so this fails until one does.
clock-slew:
	@if grep -l -e 'set_max_transition.*-clock_path' constraints/*.sdc; then \
	  echo "clock-slew: these constraints limit clock-path slew, which no project check measures"; exit 1; fi
	@echo "clock-slew: no constraints file limits clock-path slew"
