# ==============================================================
# sim.mk
# Scan shift and four-state reset simulations
# ==============================================================

SIM_DIR      = $(BUILD)/sim
SIM_THREADS ?= 2
SIM_RUN      = $(RUN_SIM) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1

# --------------------------------------------------------------
# Cell models
# --------------------------------------------------------------

# The kit's models name the RVT cells, and the netlists use the LVT
# cells of the same function, so a renamed copy is made in the build
# folder, with a second copy of each cell's module for the SLVT twins
# that the top's routed ECO stage may swap in. The tap cell comes from
# the kit's empty models.
KIT_MODELS := $(addprefix $(PLATFORM)/verilog/stdcell/, \
                asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIM_CELLS  := $(SIM_DIR)/cells_lvt.v
SIM_RAM    := tb/models/fakeram7_64x256.sv

$(SIM_CELLS): $(KIT_MODELS) tools/sim.mk
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_MODELS) > $@
	sed -n '/^\s*module \w*_ASAP7_75t_R\b/,/^\s*endmodule/p' $(filter-out %/empty.v,$(KIT_MODELS)) | \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' >> $@

# --------------------------------------------------------------
# Netlists
# --------------------------------------------------------------

# The last netlist of each level, final.v once the flow writes it. The
# top's netlist keeps the slices as instances, so the slice's own
# netlist is read beside it.
last_netlist  = $(firstword $(wildcard $(BUILD)/$(1)/final.v) $(BUILD)/$(1)/place.v)
SLICE_NETLIST ?= $(call last_netlist,lsq_slice)
TOP_NETLIST   ?= $(call last_netlist,lsq_top)

lsq_slice_NETLISTS = $(SLICE_NETLIST)
lsq_top_NETLISTS   = $(TOP_NETLIST) $(SLICE_NETLIST)

# --------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------

# Chain lengths come from the stitching report of placement. Slice chain
# c of slice s is top chain 16 + 12 s + c. The flop count is every scan
# flop of the netlists, which the chains must hold between them.
chain_lengths = awk -v first=$(2) '/^scan: chain [0-9]+ holds/ {print "+chain" first + $$3 "=" $$5}' $(1)
scan_flops    = grep -c '^ *SDFH' $(1)

lsq_slice_SCAN_ARGS = $(call chain_lengths,$(BUILD)/lsq_slice/place.log,0); \
                      echo "+flops=$$($(call scan_flops,$(SLICE_NETLIST)))"
lsq_top_SCAN_ARGS   = $(call chain_lengths,$(BUILD)/lsq_top/place.log,0); \
                      for slice in 0 1 2 3 4 5 6 7; do \
                        $(call chain_lengths,$(BUILD)/lsq_slice/place.log,$$((16 + 12 * slice))); \
                      done; \
                      echo "+flops=$$(( $$($(call scan_flops,$(TOP_NETLIST))) + \
                                        8 * $$($(call scan_flops,$(SLICE_NETLIST))) ))"

.PHONY: scan_shift
scan_shift: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)
	@{ $($(LEVEL)_SCAN_ARGS); } > $(SIM_DIR)/$(LEVEL)_scan.args
	@echo "scan_shift $(LEVEL): $($(LEVEL)_NETLISTS)"
	$(SIM_RUN) -nospecify --top $(LEVEL)_scan_tb -f $(SIM_DIR)/$(LEVEL)_scan.args \
	  $(SIM_CELLS) $(SIM_RAM) $(PACKAGE) $($(LEVEL)_NETLISTS) tb/lsq_scan_check.sv tb/$(LEVEL)_scan_tb.sv \
	  2>&1 | tee $(SIM_DIR)/$(LEVEL)_scan.log
	@grep -qx 'SCAN PASS' $(SIM_DIR)/$(LEVEL)_scan.log

# --------------------------------------------------------------
# Four-state reset
# --------------------------------------------------------------

# The design starts from all X, on the last netlist or, with
# RESET_FROM=rtl, on the RTL. The reset is held for the shortest length
# the interface allows. Assertions are left out, because their reset
# condition is itself unknown in the first cycles; the bench checks them.
RESET_FROM   ?= netlist
RESET_CYCLES ?= 4

lsq_slice_RESET_TB := tb/lsq_slice_reset_tb.sv
lsq_top_RESET_TB   := tb/lsq_reset_tb.sv
reset_sources       = $(if $(filter rtl,$(RESET_FROM)),$($(LEVEL)_RTL),$(PACKAGE) $($(LEVEL)_NETLISTS))

.PHONY: reset_x
reset_x: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)
	@echo "reset_x $(LEVEL) from the $(RESET_FROM): $(filter %.v,$(reset_sources))"
	$(SIM_RUN) -nospecify --no-assert --top $(basename $(notdir $($(LEVEL)_RESET_TB))) +reset_cycles=$(RESET_CYCLES) \
	  $(SIM_CELLS) $(SIM_RAM) $(reset_sources) $($(LEVEL)_RESET_TB) \
	  2>&1 | tee $(SIM_DIR)/$(LEVEL)_reset_$(RESET_FROM).log
	@grep -qx 'RESET PASS' $(SIM_DIR)/$(LEVEL)_reset_$(RESET_FROM).log

# --------------------------------------------------------------
# Fill hold copies
# --------------------------------------------------------------

# The top's copy of each slice's fill hold is compared with the slice's
# own in every cycle by a checker bound into the RTL. The sign-off's bench
# may not look inside the design, so these runs stand outside it: the
# bench's runs in which fills meet grant reads and full holds.
HOLD_RUNS  := "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3" \
              "+test=barrier_order,barrier_grant,fill_hold +seed=1"
BENCH_SRCS  = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: hold-check
hold-check: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR); status=0; run=0; \
	for args in $(HOLD_RUNS); do \
	  run=$$((run + 1)); \
	  $(SIM_RUN) -v $(SIM_CELLS) $(BENCH_SRCS) tb/lsq_hold_check.sv --top lsq_tb $$args \
	    > $(SIM_DIR)/hold_check_$$run.log 2>&1 || status=1; \
	  grep -h 'fill hold\|BENCH' $(SIM_DIR)/hold_check_$$run.log; \
	done; \
	exit $$status
