# -----------------------------------------------------------------------------
# tools.mk : tool names, options and thread counts
# -----------------------------------------------------------------------------

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_TOOL     := gatesyn
SYNTH_THREADS  := 8
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_VERSION  := $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# synth_run OUT_DIR SDC FILES
synth_run = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(TOP) $(1) $(2) $(SYNTH_THREADS) $(3)

# =============================================================================
# Place and route
# =============================================================================

PNR_TOOL       := laypnr
PNR_THREADS    := 8
PNR_VERSION    := $(shell $(PNR_TOOL) -version 2>/dev/null)

# pnr_run SCRIPT LOG
pnr_run = $(PNR_TOOL) -no_init -threads $(PNR_THREADS) -exit -log $(2) $(1)

# Hooks that the layout scripts source when present
PNR_HOOKS      := tools/hooks

# =============================================================================
# Simulation
# =============================================================================

SIM_TOOL       := poppy
SIM_VERSION    := $(shell $(SIM_TOOL) --version 2>/dev/null)

# =============================================================================
# Equivalence
# =============================================================================

EQUIV_TOOL     := eqcheck
EQUIV_WALL_S   := 3600
EQUIV_THREADS  := 8
EQUIV_VERSION  := $(shell $(EQUIV_TOOL) --version 2>/dev/null)

# equiv_reference LIBERTY OUT FILES: the RTL as a reference, without scan outputs
equiv_reference = $(SYNTH_TOOL) ref --top $(TOP) $(foreach l,$(1),--lib $(l)) --remove-port scan_out --findings $(2).findings -o $(2) $(3)

# equiv_netlist ODB OUT LOG: the layout netlist without scan outputs
equiv_netlist = EQ_ODB=$(1) EQ_NETLIST=$(2) $(PNR_TOOL) -no_init -threads $(PNR_THREADS) -exit -log $(3) tools/eqcheck_netlist.tcl

# equiv_run DIR LIBERTY: job file and proof, in the real folder of DIR
equiv_run = tools/eqcheck_job.sh $(1) $(TOP) $(EQUIV_THREADS) $(EQUIV_WALL_S) $(2) && cd $(1) && $(EQUIV_TOOL) --config job.yaml

# =============================================================================
# Mutant proofs
# =============================================================================

MUTANT_THREADS := 4
MUTANT_WALL_S  := 1200

# mutant_proof DIR TOP PATCH LIBERTY FILES: one mutant against the frozen RTL,
# exit 0 equivalent, 1 a difference, 2 no answer
mutant_proof = tools/eqcheck_mutant.sh $(1) $(2) $(3) $(MUTANT_THREADS) $(MUTANT_WALL_S) $(4) -- $(5)
