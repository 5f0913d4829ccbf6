# ============================================================================
# flow.mk : tool commands and options of the build
# ============================================================================

# ---------------------------------------------------------------- synthesis
SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null | head -n 1)
SYNTH_RUN       = TMPDIR=/tmp gatesyn tools/synth.tcl
SYNTH_INPUTS    = tools/synth.tcl

# ---------------------------------------------------------------- layout
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1)
LAYOUT_RUN      = laypnr -exit -no_init -no_splash -threads $(THREADS)

# ---------------------------------------------------------------- equivalence
EQUIV_DIR     = $(BUILD_DIR)/equiv
EQUIV_THREADS = 4
EQUIV_FAULTS  = tests/cases/equiv_faults.tsv
EQUIV_ENV     = DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES="$(RTL_FILES)" THREADS=$(EQUIV_THREADS)

.PHONY: equiv-fault

# The flat synthesis netlist is read as it stands, and is no prerequisite,
# so that it stays the one that the placed netlist was built from.
equiv: $(BUILD_DIR)/placed.v
	$(EQUIV_ENV) tools/equiv.sh $< $(SYNTH_NETLIST) $(EQUIV_DIR)

# The final netlist of a layout against its RTL. Like equiv, it builds
# nothing, so a missing netlist stops it.
.PHONY: equiv-final

equiv-final:
	$(EQUIV_ENV) tools/equiv.sh $(BUILD_DIR)/final.v $(SYNTH_NETLIST) $(EQUIV_DIR)_final

# The first row of EQUIV_FAULTS that matches goes into a copy of the
# netlist, and the step passes only if the check tells the copy apart. A
# gate whose clock reaches a buffer must stop the rewrite into enables.
EQUIV_GATE_CASE = tests/cases/equiv_enables_gate_to_buffer.v

equiv-fault: $(BUILD_DIR)/placed.v
	$(EQUIV_ENV) tools/equiv.sh $< $(SYNTH_NETLIST) $(EQUIV_DIR)_fault $(EQUIV_FAULTS)
	@if python3 tools/equiv_enables.py $(EQUIV_GATE_CASE) $(EQUIV_DIR)_fault/gate_case.v \
	    > $(EQUIV_DIR)_fault/gate_case.log 2>&1; then \
	  echo "equivalence: the rewrite took a gate that reaches a buffer"; exit 1; fi
	@grep -q 'takes gated clock' $(EQUIV_DIR)_fault/gate_case.log
	@echo "equivalence: the rewrite refuses a gate that reaches a buffer, as it must"

# ---------------------------------------------------------------- simulation
# Four states throughout. The gate-level command takes no timing from the
# cell models, and SIM_TOP is the option that names the top module.
SIM_RUN         = poppy sim --timescale 1ns/1ps --seed 1
SIM_GATE_RUN    = poppy sim --timescale 1ns/1ps --seed 1 -nospecify --threads 4
SIM_TOP         = --top
