# ==============================================================
# equiv.mk
# Equivalence of each level's last netlist to its RTL
# ==============================================================

# Levels
lsq_slice_EQUIV_CLOCKS := clk
lsq_slice_EQUIV_BUDGET := 900
lsq_top_EQUIV_CLOCKS   := core_clk fab_clk
lsq_top_EQUIV_BUDGET   := 1800

# Scan and layout cells
EQUIV_REMOVE_PORTS := scan_out
EQUIV_CONSTANTS    := scan_en=0
EQUIV_IGNORED      := TAPCELL_ASAP7_75t_L DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
                      DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

EQUIV_LIBS    = $(call cell_libs,SS) $(call swap_libs,SS,$($(LEVEL)_SWAP_VT)) $(MACRO_LIB)
EQUIV_DIR     = $(BUILD)/$(LEVEL)/equiv
EQUIV_NETLIST = $(firstword $(wildcard $(BUILD)/$(LEVEL)/final.v $(BUILD)/$(LEVEL)/cts.v $(BUILD)/$(LEVEL)/place.v) $(BUILD)/$(LEVEL)/synth.v)
EQUIV_STAGE   = $(EQUIV_NETLIST)

# The job carries the thread count, because eqcheck takes no other
# option beside --config. It runs in the real folder, since it refuses
# any path through the build link. The sources are checked against the
# synthesis stamp once the reference is written, so that an edit made
# during synthesis is reported as such and not as a difference.
.PHONY: equiv
equiv: $(EQUIV_STAGE)
	@test -f $(BUILD)/$(LEVEL)/synth_hints/hints.lec || \
	  { echo "equiv $(LEVEL): no synthesis hints, run make synth LEVEL=$(LEVEL)"; exit 1; }
	@echo "equiv $(LEVEL): $(EQUIV_NETLIST) against the RTL"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(BUILD)/$(LEVEL)/synth_hints $(EQUIV_DIR)/in/hints

	$(SYNTH) ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$($(LEVEL)_BOXES)) $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
	  --threads $(THREADS) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v \
	  $($(LEVEL)_RTL) 2>&1 | tee $(EQUIV_DIR)/ref.log

	@grep -E '^[0-9a-f]{64}  ' $(BUILD)/$(LEVEL)/synth.sum | sha256sum --check --quiet || \
	  { echo "equiv $(LEVEL): FAIL, the sources changed after synthesis, run make synth LEVEL=$(LEVEL)"; exit 1; }

	EQUIV_TOP=$(LEVEL) EQUIV_DIR=$(EQUIV_DIR) EQUIV_NETLIST=$(EQUIV_NETLIST) \
	EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
	EQUIV_CLOCKS="$($(LEVEL)_EQUIV_CLOCKS)" EQUIV_BUDGET_S=$($(LEVEL)_EQUIV_BUDGET) \
	EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_IGNORED_CELLS="$(EQUIV_IGNORED)" THREADS=$(THREADS) \
	tclsh tools/equiv_job.tcl

	@status=0; \
	cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV) --config job.yaml 2>&1 | tee run.log || status=$$?; \
	case $$status in \
	  0) echo "equiv $(LEVEL): PASS" ;; \
	  1) echo "equiv $(LEVEL): FAIL, not equivalent (exit 1)" ;; \
	  2) echo "equiv $(LEVEL): FAIL, no answer within the budget (exit 2)" ;; \
	  *) echo "equiv $(LEVEL): FAIL, the check did not run (exit $$status)" ;; \
	esac; \
	test $$status -eq 0
