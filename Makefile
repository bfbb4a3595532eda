# -----------------------------------------------------------------------------
# Makefile : kasane_rpu build from RTL to placement
# -----------------------------------------------------------------------------

TOP         := kasane_rpu
BUILD       ?= build/$(TOP)
SYNC        := $(TOP)_sync
SYNC_BUILD  := build/$(SYNC)
SYNC_SRC    := $(SYNC_BUILD)/src
DESIGN_JSON ?= design.json
NETLIST_DIR ?= $(BUILD)/synth
OUTLINE     ?= flow/settings/outline.tcl
PYTHON      ?= python3

include tools/tools.mk
include tools/sim.mk

.DELETE_ON_ERROR:
.PHONY: all synth outline floorplan grid scan place check-floorplan check-floorplan-fault early equiv grade picture clean-layout FORCE

all: place

# =============================================================================
# Inputs
# =============================================================================

RTL_FILES   = $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
GRADE_DIR   := build/$(TOP)/grade
MAIN_SDC    := constraints/modes/func_aged.sdc
SDC_FILES   := $(sort $(wildcard constraints/*.sdc constraints/modes/*.sdc))
SDC_EXTRA   ?=
MODE_SDC_DIR  ?= constraints/modes
VIEWS_SDC_DIR ?= constraints/views
KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_VIEWS   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
               $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist, \
                 $(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lef/$(m).lef)
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_VIEWS   += $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/setRC.tcl
FLOW_COMMON := flow/common.tcl flow/settings/floorplan.tcl flow/settings/place.tcl

# A stage reruns only when the digest of its inputs changes: the stamp is
# rewritten, and so gets a new date, only when its content differs.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) || echo missing; echo '$(2)'; } > $@.new
	@if grep -qx missing $@.new; then rm -f $@.new; echo "stamp: an input of $@ is missing"; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FLOW_ENV = FLOW_TOP=$(TOP) FLOW_SDC=$(MAIN_SDC) FLOW_OUTLINE=$(OUTLINE) FLOW_HOOKS=$(PNR_HOOKS) FLOW_PIN_PLACES=$(PIN_PLACES) FLOW_CTS_SETTINGS=$(CTS_SETTINGS) \
           FLOW_ECO_SETTINGS=$(ECO_SETTINGS) FLOW_RELEASE_SETTINGS=$(RELEASE_SETTINGS)

# =============================================================================
# Grade
# =============================================================================

$(GRADE_DIR)/inputs.sha: FORCE
	$(call stamp,flow/grade.tcl flow/settings/grade.tcl $(KIT_VIEWS))

$(GRADE_DIR)/derate_aged.sdc: $(GRADE_DIR)/inputs.sha
	tclsh flow/grade.tcl $(GRADE_DIR)

GRADE     = $(GRADE_DIR)/derate_aged.sdc
grade: $(GRADE)

GRADE_OUT = $(addprefix $(GRADE_DIR)/,derate_aged.sdc derate_fresh.sdc transition.sdc clock_trunk_rule.tcl)

# =============================================================================
# Synthesis
# =============================================================================

$(BUILD)/synth/inputs.sha: $(GRADE) FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(GRADE_OUT),$(SYNTH_VERSION))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(call synth_run,$(BUILD)/synth,$(MAIN_SDC),$(RTL_FILES)) > $(BUILD)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E '^(cells|area|clock)' $(BUILD)/synth/synth.log || true

synth: $(BUILD)/synth/$(TOP).v

# =============================================================================
# Outline
# =============================================================================

$(BUILD)/outline.txt: $(NETLIST_DIR)/$(TOP).v flow/outline.tcl flow/settings/floorplan.tcl $(OUTLINE)
	@mkdir -p $(dir $@)
	tclsh flow/outline.tcl $(NETLIST_DIR)/counts.txt $(OUTLINE) $@.new
	@mv -f $@.new $@

outline: $(BUILD)/outline.txt

# =============================================================================
# Layout stages
# =============================================================================

# layout_stage NAME SCRIPT: run one stage in its own session. A release
# with stages of its own between the usual ones sets FROM_NAME to the stage
# that NAME starts from.
define layout_stage
	@mkdir -p $(BUILD)/$(1)
	$(FLOW_ENV) FLOW_STAGE_DIR=$(BUILD)/$(1) FLOW_NETLIST=$(NETLIST_DIR)/$(TOP).v FLOW_LOAD=$(if $(FROM_$(1)),$(BUILD)/$(FROM_$(1)).odb) \
	  $(call pnr_run,$(2),$(BUILD)/$(1)/$(1).log) > /dev/null 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/$(1).log; exit 1; }
	@grep -E '^(flow|floorplan|pins|grid|scan|spare|spare_grid|place|timing):' $(BUILD)/$(1)/$(1).log || true
endef

# Every stage reads the constraints, the grade, the kit's views and its
# hooks, so each stamp holds them with the stage's own script and input.
HOOK_FILES   = $(sort $(wildcard $(PNR_HOOKS)/*.tcl))
STAGE_COMMON = $(FLOW_COMMON) $(SDC_FILES) $(SDC_EXTRA) $(GRADE_OUT) $(KIT_VIEWS) $(HOOK_FILES) $(RELEASE_SETTINGS)

# A release with a floorplan of its own names its floorplan script and
# the settings that override flow/settings for every stage.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
RELEASE_SETTINGS ?=
PIN_ORDER        ?=

$(BUILD)/1_floorplan.sha: $(BUILD)/outline.txt FORCE
	$(call stamp,$(NETLIST_DIR)/$(TOP).v $(BUILD)/outline.txt $(OUTLINE) $(FLOORPLAN_SCRIPT) $(PIN_ORDER) $(STAGE_COMMON),$(PNR_VERSION))

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.sha
	$(call layout_stage,1_floorplan,$(FLOORPLAN_SCRIPT))

FROM_2_grid   ?=
FROM_4_global ?=
FROM_5_stitch ?=

$(BUILD)/2_grid.sha: $(BUILD)/$(or $(FROM_2_grid),1_floorplan).odb FORCE
	$(call stamp,$(BUILD)/$(or $(FROM_2_grid),1_floorplan).def flow/grid.tcl flow/settings/grid.tcl $(STAGE_COMMON),$(PNR_VERSION))

$(BUILD)/2_grid.odb: $(BUILD)/2_grid.sha
	$(call layout_stage,2_grid,flow/grid.tcl)

$(BUILD)/3_scan.sha: $(BUILD)/2_grid.odb FORCE
	$(call stamp,$(BUILD)/2_grid.def flow/scan_swap.tcl $(STAGE_COMMON),$(PNR_VERSION))

$(BUILD)/3_scan.odb: $(BUILD)/3_scan.sha
	$(call layout_stage,3_scan,flow/scan_swap.tcl)

$(BUILD)/4_global.sha: $(BUILD)/$(or $(FROM_4_global),3_scan).odb FORCE
	$(call stamp,$(BUILD)/$(or $(FROM_4_global),3_scan).def flow/place_global.tcl flow/enable_tree.tcl $(STAGE_COMMON),$(PNR_VERSION))

$(BUILD)/4_global.odb: $(BUILD)/4_global.sha
	$(call layout_stage,4_global,flow/place_global.tcl)

$(BUILD)/5_stitch.sha: $(BUILD)/$(or $(FROM_5_stitch),4_global).odb FORCE
	$(call stamp,$(BUILD)/$(or $(FROM_5_stitch),4_global).def flow/scan_stitch.tcl $(STAGE_COMMON),$(PNR_VERSION))

$(BUILD)/5_stitch.odb: $(BUILD)/5_stitch.sha
	$(call layout_stage,5_stitch,flow/scan_stitch.tcl)

$(BUILD)/6_placed.sha: $(BUILD)/5_stitch.odb FORCE
	$(call stamp,$(BUILD)/5_stitch.def flow/place_detail.tcl $(STAGE_COMMON),$(PNR_VERSION))

$(BUILD)/6_placed.odb: $(BUILD)/6_placed.sha
	$(call layout_stage,6_placed,flow/place_detail.tcl)

$(BUILD)/reports.sha: $(BUILD)/6_placed.odb FORCE
	$(call stamp,$(BUILD)/6_placed.def flow/report.tcl $(STAGE_COMMON),$(PNR_VERSION))

$(BUILD)/reports/timing.rpt: $(BUILD)/reports.sha
	$(call layout_stage,reports,flow/report.tcl)

# Stages of release 1.2 only: the pins at the places of release 1.1, the
# spare-cell groups ahead of global placement and their clocks after it
PIN_PLACES ?=

$(BUILD)/1a_pins.sha: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/1_floorplan.def $(PIN_PLACES) flow/pins_frozen.tcl $(STAGE_COMMON),$(PNR_VERSION))

$(BUILD)/1a_pins.odb: $(BUILD)/1a_pins.sha
	$(call layout_stage,1a_pins,flow/pins_frozen.tcl)

$(BUILD)/3a_spare.sha: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$(BUILD)/3_scan.def flow/spare_cells.tcl flow/settings/spare.tcl scripts/spare_grid.py $(STAGE_COMMON),$(PNR_VERSION))

$(BUILD)/3a_spare.odb: $(BUILD)/3a_spare.sha
	$(call layout_stage,3a_spare,flow/spare_cells.tcl)

$(BUILD)/4a_spare_clock.sha: $(BUILD)/4_global.odb FORCE
	$(call stamp,$(BUILD)/4_global.def flow/spare_clock.tcl flow/settings/spare.tcl $(STAGE_COMMON),$(PNR_VERSION))

$(BUILD)/4a_spare_clock.odb: $(BUILD)/4a_spare_clock.sha
	$(call layout_stage,4a_spare_clock,flow/spare_clock.tcl)

floorplan: $(BUILD)/1_floorplan.odb
grid: $(BUILD)/2_grid.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/reports/timing.rpt

# =============================================================================
# Checks
# =============================================================================

CHECK_FLOORPLAN = openroad -no_init -exit -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/6_placed.odb
	FLOW_TOP=$(TOP) FLOW_DEF=$(BUILD)/6_placed.def FLOW_OUTLINE=$(OUTLINE) FLOW_SETTINGS=flow/settings FLOW_RELEASE_SETTINGS=$(RELEASE_SETTINGS) \
	  $(CHECK_FLOORPLAN) > /dev/null 2>&1 || { grep -E '^check' $(BUILD)/check_floorplan.log; exit 1; }
	@grep -E '^check' $(BUILD)/check_floorplan.log

# The check must fail on a placed design with one pin moved into the keep-out.
check-floorplan-fault: $(BUILD)/6_placed.odb
	@mkdir -p $(BUILD)/fault
	FLOW_DEF=$(BUILD)/6_placed.def FAULT_DEF=$(BUILD)/fault/pin_in_keepout.def \
	  openroad -no_init -exit -log $(BUILD)/fault/make_fault.log tests/cases/pin_in_keepout.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/fault/make_fault.log; exit 1; }
	@if FLOW_TOP=$(TOP) FLOW_DEF=$(BUILD)/fault/pin_in_keepout.def FLOW_OUTLINE=$(OUTLINE) FLOW_SETTINGS=flow/settings FLOW_RELEASE_SETTINGS=$(RELEASE_SETTINGS) \
	  openroad -no_init -exit -log $(BUILD)/fault/check_floorplan.log scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	  echo "check-floorplan-fault: the check passed a pin in the keep-out"; exit 1; fi
	@grep -E '^check.*FAIL' $(BUILD)/fault/check_floorplan.log
	@echo "check-floorplan-fault: the check failed as it must"

# Equivalence of the placed netlist, scan stitched, with the RTL. The
# prover refuses paths through links and inputs in its own folder.
EQ_DIR  = $(realpath $(BUILD))/equiv
EQ_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
          $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
          $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

equiv: $(BUILD)/6_placed.odb
	@test -n "$(realpath $(BUILD))" || { echo "equiv: $(BUILD) is missing"; exit 1; }
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call equiv_reference,$(EQ_LIBS),$(EQ_DIR)/in/ref.v,$(RTL_FILES)) > $(EQ_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	$(call equiv_netlist,$(BUILD)/6_placed.odb,$(EQ_DIR)/in/net.v,$(EQ_DIR)/netlist.log) > /dev/null 2>&1 \
	  || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	$(call equiv_run,$(EQ_DIR),$(EQ_LIBS))

early: $(BUILD)/6_placed.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/6_placed.def

picture: $(BUILD)/6_placed.odb
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/6_placed.def FLOW_PICTURE=$(BUILD)/6_placed.png \
	  openroad -no_init -exit -log $(BUILD)/picture.log flow/picture.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }
	@echo "picture: $(BUILD)/6_placed.png"

clean-layout:
	rm -rf $(BUILD)/[0-9]_* $(BUILD)/reports $(BUILD)/reports.sha $(BUILD)/outline.txt

# =============================================================================
# Mutant proofs
# =============================================================================

# Survivors of the sign-off mutation check. Each patch in tests/mutants/
# states one mutant. MUTANT_PROOFS are proved equivalent to the frozen RTL by
# the equivalence checker at the ports of the top named here. MUTANT_MITERS
# are proved by a miter of the frozen and mutant RTL (tests/mutants/formal/)
# with k-induction in SymbiYosys, where the equivalence checker ended without
# an answer. MUTANT_OPEN is not proved (runs/mutants_yosys.rst, section 3),
# so mutant-proofs-open fails.
MUTANT_PROOFS := line_setup_pitch_step
MUTANT_MITERS := mesh_frac_x
MUTANT_OPEN   := video_timing_next_line

line_setup_pitch_step_TOP    := rpu_line_setup
line_setup_pitch_step_FILES  := rtl/rpu_clock_gate.sv rtl/rpu_line_setup.sv

# The miter drops a mesh_start that follows the last by fewer than 1400
# cycles. MUTANT_ENVIRONMENT proves that the configuration registers and the
# video timing never give one (tests/mutants/formal/mesh_start_pacing.sv).
MUTANT_ENVIRONMENTS := mesh_start_pacing
mesh_start_pacing_MITER      := tests/mutants/formal/mesh_start_pacing.sv
mesh_start_pacing_MITER_TOP  := mesh_start_pacing
mesh_start_pacing_FILES      := rtl/rpu_clock_gate.sv rtl/rpu_config.sv rtl/rpu_video_timing.sv

mesh_frac_x_MITER            := tests/mutants/formal/mesh_frac_x_miter.sv
mesh_frac_x_MITER_TOP        := mesh_frac_x_miter
mesh_frac_x_FILES            := rtl/rpu_clock_gate.sv rtl/rpu_sram_512x32.sv rtl/rpu_mesh.sv

video_timing_next_line_TOP   := $(TOP)
video_timing_next_line_FILES  = $(RTL_FILES)
video_timing_next_line_ENV   := MUTANT_CLOCKS="pix_clk sns_clk" MUTANT_RESETS="pix_rst_n sns_rst_n"

# mutant_proof_of NAME DIR: the proof of one listed mutant
mutant_proof_of = $($(1)_ENV) $(call mutant_proof,$(2)/$(1),$($(1)_TOP),tests/mutants/$(1).patch,$(EQ_LIBS),$($(1)_FILES))

# mutant_miter_of NAME DIR PATCH MODE DEPTH: a miter proof or bounded check
mutant_miter_of = scripts/mutant_miter.sh $(2)/$(if $(filter -,$(3)),$(1),$(notdir $(basename $(3)))) $(3) $($(1)_MITER) $($(1)_MITER_TOP) $(4) $(5) -- $($(1)_FILES)

# mutant_proof_list NAMES MITERS ENVIRONMENTS: every proof of the lists, failing unless all pass
define mutant_proof_list
	@mkdir -p $(BUILD)/mutants
	@dir=$$(realpath $(BUILD)/mutants); status=0; \
	$(foreach name,$(1),$(call mutant_proof_of,$(name),$$dir) || status=1;) \
	$(foreach name,$(2),$(call mutant_miter_of,$(name),$$dir,tests/mutants/$(name).patch,prove,2) || status=1;) \
	$(foreach name,$(3),$(call mutant_miter_of,$(name),$$dir,-,prove,2) || status=1;) \
	if [ $$status -ne 0 ]; then echo "$@: a mutant was not proved equivalent"; fi; \
	exit $$status
endef

mutant-proofs:
	$(call mutant_proof_list,$(MUTANT_PROOFS),$(MUTANT_MITERS),$(MUTANT_ENVIRONMENTS))

mutant-proofs-open:
	$(call mutant_proof_list,$(MUTANT_OPEN),)

# Each proof must find the difference of a planted mutant: the equivalence
# checker one that changes the vertical centre constant of the line setup,
# the mesh miter one that adds to the fraction-bit mutant a wrong idle value
# of the offsets (a bounded check of 12 cycles, which must fail), and the
# pacing proof must not hold for a gap one cycle longer than the shortest
# legal line.
mutant-proofs-fault:
	@mkdir -p $(BUILD)/mutants
	@dir=$$(realpath $(BUILD)/mutants); code=0; \
	$(call mutant_proof,$$dir/line_setup_centre_fault,rpu_line_setup,tests/mutants/line_setup_centre_fault.patch,$(EQ_LIBS),$(line_setup_pitch_step_FILES)) \
	  || code=$$?; \
	if [ $$code -ne 1 ]; then echo "mutant-proofs-fault: the proof of the planted mutant ended with exit $$code, not with a difference"; exit 1; fi; \
	code=0; $(call mutant_miter_of,mesh_frac_x,$$dir,tests/mutants/mesh_frac_x_fault.patch,bmc,12) || code=$$?; \
	if [ $$code -ne 1 ]; then echo "mutant-proofs-fault: the mesh miter of the planted mutant ended with exit $$code, not with a difference"; exit 1; fi; \
	code=0; MITER_SLANG_ARGS="-G GAP=1601" $(call mutant_miter_of,mesh_start_pacing,$$dir,-,prove,2) || code=$$?; \
	if [ $$code -ne 2 ]; then echo "mutant-proofs-fault: the pacing proof with a gap of 1601 cycles ended with exit $$code, not unproved"; exit 1; fi
	@echo "mutant-proofs-fault: every proof found its planted fault, as it must"

.PHONY: mutant-proofs mutant-proofs-open mutant-proofs-fault

# The sensor-link FIFO's pointers cross as Gray codes and change at most one
# bit at an edge of their own clock outside reset and clear, proved by
# k-induction (tests/formal/fifo_gray.sv). The fault sends the write pointer
# in binary, which a bounded check must find.
FIFO_GRAY_FILES := rtl/rpu_clock_gate.sv rtl/rpu_sync.sv rtl/rpu_async_fifo.sv

check-fifo-gray:
	@mkdir -p $(BUILD)/formal
	@scripts/mutant_miter.sh $$(realpath $(BUILD)/formal)/fifo_gray - tests/formal/fifo_gray.sv fifo_gray prove 2 -- $(FIFO_GRAY_FILES)

check-fifo-gray-fault:
	@mkdir -p $(BUILD)/formal
	@code=0; MITER_SLANG_ARGS="-D FIFO_MODULE=rpu_async_fifo_mutant" scripts/mutant_miter.sh \
	  $$(realpath $(BUILD)/formal)/fifo_gray_fault tests/formal/fifo_gray_fault.patch tests/formal/fifo_gray.sv fifo_gray bmc 8 \
	  -- $(FIFO_GRAY_FILES) || code=$$?; \
	if [ $$code -ne 1 ]; then echo "check-fifo-gray-fault: the check of a binary pointer ended with exit $$code, not with a failure"; exit 1; fi; \
	echo "check-fifo-gray-fault: the check found the binary pointer, as it must"

.PHONY: check-fifo-gray check-fifo-gray-fault


# =============================================================================
# Landing checks
# =============================================================================

CI_CHECKS ?= lock,design,bench,coverage,mutants

# Releases 1.3 and 1.4 in the landing checks: their testbenches and
# coverage; their mutants run in make signoff, for time.
METAL_CI_CHECKS := lock,design,bench,coverage

function:
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS)

ci: function
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan check-floorplan-fault
	$(MAKE) mutant-proofs mutant-proofs-fault check-fifo-gray check-fifo-gray-fault
	$(MAKE) eco-function eco-synth
	$(MAKE) spare-place SPARE_PIN_PLACES=$(KEPT_PINS)
	$(MAKE) check-spare check-spare-fault SPARE_STAGE=6_placed
	$(MAKE) metal-function metal-synth CI_CHECKS=$(METAL_CI_CHECKS)
	$(MAKE) metal-change-placed
	$(MAKE) power-function power-synth CI_CHECKS=$(METAL_CI_CHECKS)
	$(MAKE) check-bank check-bank-fault read-rate read-rate-fault check-tb-patch check-tb-patch-fault
	$(MAKE) compact-place
	$(COMPACT_MAKE) check-floorplan check-floorplan-fault
	$(MAKE) check-regions check-regions-fault
	$(MAKE) fix-function CI_CHECKS=$(METAL_CI_CHECKS)
	$(MAKE) check-tb-patch TB_PATCH=$(FIX_TB_PATCH)

.PHONY: function ci

# =============================================================================
# Clock tree, routing and GDS
# =============================================================================

FAST_VIEWS  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist, \
                 $(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
CTS_SETTINGS ?=
ROUTE_COMMON  = $(STAGE_COMMON) flow/settings/cts.tcl flow/settings/route.tcl flow/settings/grade.tcl $(FAST_VIEWS) $(CTS_SETTINGS)
STAGE_LINES  = @grep -E '^(cts|route|finish):' $(BUILD)/$(1)/$(1).log || true

$(BUILD)/7_cts.sha: $(BUILD)/6_placed.odb FORCE
	$(call stamp,$(BUILD)/6_placed.def flow/cts.tcl flow/clock_trunk.tcl $(ROUTE_COMMON),$(PNR_VERSION))

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.sha
	$(call layout_stage,7_cts,flow/cts.tcl)
	$(call STAGE_LINES,7_cts)

$(BUILD)/8_groute.sha: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$(BUILD)/7_cts.def flow/route_global.tcl $(ROUTE_COMMON),$(PNR_VERSION))

$(BUILD)/8_groute.odb: $(BUILD)/8_groute.sha
	$(call layout_stage,8_groute,flow/route_global.tcl)
	$(call STAGE_LINES,8_groute)

$(BUILD)/9_routed.sha: $(BUILD)/8_groute.odb FORCE
	$(call stamp,$(BUILD)/8_groute.def flow/route_detail.tcl flow/trunk_wire.tcl $(ROUTE_COMMON),$(PNR_VERSION))

$(BUILD)/9_routed.odb: $(BUILD)/9_routed.sha
	$(call layout_stage,9_routed,flow/route_detail.tcl)
	$(call STAGE_LINES,9_routed)

$(BUILD)/10_filled.sha: $(BUILD)/9_routed.odb FORCE
	$(call stamp,$(BUILD)/9_routed.def flow/finish.tcl $(ROUTE_COMMON),$(PNR_VERSION))

$(BUILD)/10_filled.odb: $(BUILD)/10_filled.sha
	$(call layout_stage,10_filled,flow/finish.tcl)
	$(call STAGE_LINES,10_filled)

# Slew ECO in rounds. Each round extracts the layout in a session of its
# own and repairs the nets over the aim; the first round that finds none
# gives the final database. The router may move nets that a round did not
# touch, which the next round's extraction catches.
ECO_DIR    = $(BUILD)/eco
ECO_ROUNDS = 1 2 3 4 5 6

ECO_SETTINGS ?=

$(BUILD)/final.sha: $(BUILD)/10_filled.odb FORCE
	$(call stamp,$(BUILD)/10_filled.def flow/extract.tcl flow/eco.tcl flow/settings/eco.tcl flow/trunk_wire.tcl $(ROUTE_COMMON) $(ECO_SETTINGS),$(PNR_VERSION))

$(BUILD)/final.odb: $(BUILD)/final.sha
	@rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	@from=$(BUILD)/10_filled.odb; clean=0; \
	for round in $(ECO_ROUNDS); do \
	  $(FLOW_ENV) FLOW_STAGE_DIR=$(ECO_DIR) FLOW_ECO_FROM=$$from FLOW_SPEF=$(ECO_DIR)/round$$round.spef \
	    $(call pnr_run,flow/extract.tcl,$(ECO_DIR)/extract$$round.log) > /dev/null 2>&1 \
	    || { tail -20 $(ECO_DIR)/extract$$round.log; exit 1; }; \
	  $(FLOW_ENV) FLOW_STAGE_DIR=$(ECO_DIR) FLOW_ECO_FROM=$$from FLOW_SPEF=$(ECO_DIR)/round$$round.spef \
	    FLOW_ECO_ROUND=$$round FLOW_ECO_TO=$(ECO_DIR)/round$$round \
	    $(call pnr_run,flow/eco.tcl,$(ECO_DIR)/eco$$round.log) > /dev/null 2>&1 \
	    || { tail -30 $(ECO_DIR)/eco$$round.log; exit 1; }; \
	  grep -E '^eco:' $(ECO_DIR)/eco$$round.log; \
	  rm -f $(ECO_DIR)/round$$round.spef; \
	  from=$(ECO_DIR)/round$$round.odb; \
	  if grep -q '^eco: clean' $(ECO_DIR)/eco$$round.log; then clean=1; break; fi; \
	done; \
	if [ $$clean = 0 ]; then echo "eco: nets over the aim after the last round, left to the sign-off"; fi; \
	cp $(ECO_DIR)/round$$round.def $(BUILD)/final.def; \
	cp $(ECO_DIR)/round$$round.v $(BUILD)/final.v; \
	cp $(ECO_DIR)/round$$round.odb $(BUILD)/final.odb

# The merge reads the final DEF with the views that the layout was made
# with, and takes every cell's layout from the kit.
GDS_LEFS    = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
              $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
              $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
GDS_LAYOUTS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
              $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(BUILD)/final.def -rd output=$@.new -rd top=$(TOP) \
	  -rd platform=$(PLATFORM) -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
	  > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@mv -f $@.new $@
	@grep -E '^gds:' $(BUILD)/gds.log

$(BUILD)/final.png: $(BUILD)/final.odb flow/picture_clock.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/final.def FLOW_PICTURE=$@ \
	  openroad -no_init -exit -log $(BUILD)/picture_final.log flow/picture_clock.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/picture_final.log; exit 1; }
	@echo "picture: $@"

cts: $(BUILD)/7_cts.odb
route: $(BUILD)/9_routed.odb
final: $(BUILD)/final.gds $(BUILD)/final.png
eco: $(BUILD)/final.odb

# =============================================================================
# Clock checks
# =============================================================================

# The layout that the checks, views and hand-off read: release 1.0 by
# default, the ECO's for release 1.1
FINAL        ?= $(BUILD)

CLOCK_CHECK   = FLOW_TOP=$(TOP) FLOW_SETTINGS=flow/settings FLOW_GRADE=$(GRADE_DIR) FLOW_CTS_SETTINGS=$(CTS_SETTINGS)
CLOCK_CORNERS = slow typical fast

# clock_check_run DEF LOG_DIR: trunk and clock checks on one DEF, every corner
define clock_check_run
	@mkdir -p $(2)
	@status=0; \
	$(CLOCK_CHECK) FLOW_DEF=$(1) openroad -no_init -exit -log $(2)/check_trunk.log scripts/check_trunk.tcl \
	  > /dev/null 2>&1 || status=1; \
	grep -E '^check' $(2)/check_trunk.log; \
	for corner in $(CLOCK_CORNERS); do \
	  $(CLOCK_CHECK) FLOW_DEF=$(1) FLOW_CORNER=$$corner openroad -no_init -exit -log $(2)/check_clock_$$corner.log \
	    scripts/check_clock.tcl > /dev/null 2>&1 || status=1; \
	  grep -E '^check' $(2)/check_clock_$$corner.log; \
	done; \
	exit $$status
endef

check-clock: $(FINAL)/final.odb
	$(call clock_check_run,$(FINAL)/final.def,$(FINAL)/checks)

# Each bad input must fail the item named after it: a trunk net without its
# rule, and a clock buffer too weak for its net. The weak buffer's session
# has at times exited non-zero after writing its DEF, its last command,
# with nothing in its log. Such a DEF is used only if it is whole, and the
# exit code is printed.
CLOCK_FAULTS = trunk_without_rule:rule weak_clock_root:slew

check-clock-fault: $(FINAL)/final.odb
	@mkdir -p $(BUILD)/fault
	@for fault in $(CLOCK_FAULTS); do \
	  case=$${fault%%:*}; item=$${fault##*:}; \
	  rm -f $(BUILD)/fault/$$case.def; \
	  FLOW_DEF=$(FINAL)/final.def FAULT_DEF=$(BUILD)/fault/$$case.def \
	    openroad -no_init -threads 4 -exit -log $(BUILD)/fault/make_$$case.log tests/cases/$$case.tcl \
	    > $(BUILD)/fault/make_$$case.out 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ]; then \
	    if tail -1 $(BUILD)/fault/$$case.def 2>/dev/null | grep -qx 'END DESIGN'; then \
	      echo "check-clock-fault: $$case exited with $$code after writing its whole DEF"; \
	    else \
	      tail -20 $(BUILD)/fault/make_$$case.out; exit 1; \
	    fi; \
	  fi; \
	  $(MAKE) --no-print-directory clock-check-on CHECK_DEF=$(BUILD)/fault/$$case.def CHECK_LOGS=$(BUILD)/fault/$$case \
	    > $(BUILD)/fault/$$case.log 2>&1; \
	  grep -qE "^check $$item +FAIL" $(BUILD)/fault/$$case.log \
	    || { echo "check-clock-fault: $$case did not fail $$item"; exit 1; }; \
	  grep -E "^check $$item +FAIL" $(BUILD)/fault/$$case.log | head -2; \
	done
	@echo "check-clock-fault: the checks failed as they must"

clock-check-on:
	$(call clock_check_run,$(CHECK_DEF),$(CHECK_LOGS))

# =============================================================================
# Sign-off
# =============================================================================

# The floorplan check again, on the routed layout
check-floorplan-final: $(FINAL)/final.odb
	FLOW_TOP=$(TOP) FLOW_DEF=$(FINAL)/final.def FLOW_OUTLINE=$(OUTLINE) FLOW_SETTINGS=flow/settings FLOW_RELEASE_SETTINGS=$(RELEASE_SETTINGS) \
	  openroad -no_init -exit -log $(FINAL)/check_floorplan_final.log scripts/check_floorplan.tcl > /dev/null 2>&1 \
	  || { grep -E '^check' $(FINAL)/check_floorplan_final.log; exit 1; }
	@grep -E '^check' $(FINAL)/check_floorplan_final.log

# The project's own checks run after the command, and any failing fails
# the target.

# Releases 1.0 to 1.3 rebuilt and held to the layouts of their release
# runs, then the new layout of release 1.4 with its sign-off and own
# checks. signoff-all signs off every release in full, each followed by
# the own checks of its layout.
SIGNOFF_FLAGS       ?=
SYNC_SIGNOFF_FLAGS  ?=
SPARE_SIGNOFF_FLAGS ?=
METAL_SIGNOFF_FLAGS ?=
POWER_SIGNOFF_FLAGS ?=
COMPACT_SIGNOFF_FLAGS ?=
FIX_SIGNOFF_FLAGS ?=

signoff: $(BUILD)/final.gds $(SYNC_BUILD)/final.gds spare-final
	@status=0; \
	$(MAKE) --no-print-directory check-release-def || status=1; \
	$(MAKE) --no-print-directory check-sync-def || status=1; \
	$(MAKE) --no-print-directory check-spare-def || status=1; \
	$(MAKE) --no-print-directory metal-final || exit 1; \
	$(MAKE) --no-print-directory check-metal-def || status=1; \
	$(MAKE) --no-print-directory power-final || exit 1; \
	$(MAKE) --no-print-directory check-power-def || status=1; \
	$(MAKE) --no-print-directory compact-final || exit 1; \
	$(MAKE) --no-print-directory check-compact-def || status=1; \
	$(MAKE) --no-print-directory fix-final || exit 1; \
	signoff run signoff/$(FIX).toml $(FIX_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory fix-checks || status=1; \
	$(MAKE) --no-print-directory fix-function-checks || status=1; \
	$(MAKE) --no-print-directory power-function-checks || status=1; \
	exit $$status

# Every release signed off in full, with the own checks of each layout
signoff-all: $(BUILD)/final.gds $(BUILD)/final.png $(SYNC_BUILD)/final.gds $(SYNC_BUILD)/final.png spare-final
	@status=0; \
	$(MAKE) --no-print-directory check-release-def || status=1; \
	$(MAKE) --no-print-directory check-sync-def || status=1; \
	$(MAKE) --no-print-directory check-spare-def || status=1; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	for check in check-clock check-floorplan-final check-scan check-reset-x; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	signoff run signoff/$(SYNC).toml $(SYNC_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	signoff run signoff/$(TOP)_spare.toml $(SPARE_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory spare-checks || status=1; \
	$(MAKE) --no-print-directory metal-final || exit 1; \
	signoff run signoff/$(METAL).toml $(METAL_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	$(MAKE) --no-print-directory check-metal-def || status=1; \
	$(MAKE) --no-print-directory power-final || exit 1; \
	signoff run signoff/$(POWER).toml $(POWER_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory power-checks || status=1; \
	$(MAKE) --no-print-directory power-function-checks || status=1; \
	$(MAKE) --no-print-directory check-power-def || status=1; \
	$(MAKE) --no-print-directory compact-final || exit 1; \
	signoff run signoff/$(COMPACT).toml $(COMPACT_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	$(MAKE) --no-print-directory check-compact-def || status=1; \
	$(MAKE) --no-print-directory fix-final || exit 1; \
	signoff run signoff/$(FIX).toml $(FIX_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory fix-checks || status=1; \
	$(MAKE) --no-print-directory fix-function-checks || status=1; \
	exit $$status

.PHONY: cts route final eco check-clock check-clock-fault clock-check-on check-floorplan-final signoff signoff-all

# =============================================================================
# Hand-off views
# =============================================================================

# Every view is written from the final layout. Extraction runs in OpenROAD
# with the kit's rules, as sign-off extracts, and each timing model or mode
# SDC in a session of its own with one corner loaded. The modes and corners
# are those of flow/settings/views.tcl.
VIEWS_DIR     := $(FINAL)/views
VIEWS_RUN     := $(FINAL)/views_run
VIEWS_THREADS := 4
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func_aged func_fresh shift_aged shift_fresh
VIEWS_COMMON  := flow/common.tcl flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/views.tcl
VIEWS_ENV      = $(FLOW_ENV) FLOW_STAGE_DIR=$(VIEWS_RUN) FLOW_VIEWS_DIR=$(VIEWS_DIR)

VIEWS_SPEF    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDC     := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEWS_LIBS    := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEWS_REPORTS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner)_timing.rpt))
VIEWS_FILES   := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v \
                 $(VIEWS_DIR)/$(TOP)_pins.csv $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBS) $(VIEWS_REPORTS)

$(VIEWS_FILES): PNR_THREADS := $(VIEWS_THREADS)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v $(VIEWS_DIR)/$(TOP)_pins.csv &: $(FINAL)/final.odb flow/views.tcl $(VIEWS_COMMON)
	@mkdir -p $(VIEWS_RUN)
	$(VIEWS_ENV) $(call pnr_run,flow/views.tcl,$(VIEWS_RUN)/views.log) > /dev/null 2>&1 \
	  || { tail -20 $(VIEWS_RUN)/views.log; exit 1; }
	@grep -E '^views:' $(VIEWS_RUN)/views.log

# One extraction a corner, each in a session of its own
$(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL)/final.odb flow/views_extract.tcl $(VIEWS_COMMON)
	@mkdir -p $(VIEWS_RUN)
	$(VIEWS_ENV) FLOW_VIEWS_CORNER=$* openroad -no_init -threads $(VIEWS_THREADS) -exit -log $(VIEWS_RUN)/extract_$*.log \
	  flow/views_extract.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS_RUN)/extract_$*.log; exit 1; }
	@grep -E '^views:' $(VIEWS_RUN)/extract_$*.log

# views_timing SDC CORNER LOG: one model or mode SDC, named by the target
define views_timing
	@mkdir -p $(VIEWS_RUN)
	$(VIEWS_ENV) FLOW_SDC=$(1) FLOW_VIEWS_CORNER=$(2) FLOW_VIEWS_OUTPUT=$@ \
	  $(call pnr_run,flow/views_timing.tcl,$(3)) > /dev/null 2>&1 || { tail -20 $(3); exit 1; }
	@grep -E '^views:' $(3)
endef

VIEWS_TIMING_INPUTS = flow/views_timing.tcl flow/settings/grade.tcl $(VIEWS_COMMON) $(SDC_FILES) $(SDC_EXTRA) $(GRADE_OUT)

# Mode SDC as the chip reads it, written after the mode's own files, one
# for each corner: the port budgets count from the mean clock arrival at
# the port registers, whose reference pin the corner's session picks, as
# the sign-off does at each corner.
define views_sdc_rule
$(VIEWS_DIR)/$(TOP)_%_$(1).sdc: $(VIEWS_DIR)/$(TOP)_$(1).spef $(MODE_SDC_DIR)/%.sdc $(VIEWS_TIMING_INPUTS)
	$$(call views_timing,$(MODE_SDC_DIR)/$$*.sdc,$(1),$(VIEWS_RUN)/sdc_$$*_$(1).log)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,$(corner))))

# Timing models from the constraints without port drivers
define views_model_rule
$(VIEWS_DIR)/$(TOP)_%_$(1).lib: $(VIEWS_DIR)/$(TOP)_$(1).spef $(VIEWS_SDC_DIR)/%.sdc \
                                constraints/views/kasane_rpu_views.sdc $(VIEWS_TIMING_INPUTS)
	$$(call views_timing,$(VIEWS_SDC_DIR)/$$*.sdc,$(1),$(VIEWS_RUN)/lib_$$*_$(1).log)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_rule,$(corner))))

# Timing reports of each mode and corner, from the mode's own constraints
define views_report_rule
$(VIEWS_DIR)/$(TOP)_%_$(1)_timing.rpt: $(VIEWS_DIR)/$(TOP)_$(1).spef $(MODE_SDC_DIR)/%.sdc $(VIEWS_TIMING_INPUTS)
	$$(call views_timing,$(MODE_SDC_DIR)/$$*.sdc,$(1),$(VIEWS_RUN)/rpt_$$*_$(1).log)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_report_rule,$(corner))))

# =============================================================================
# Model check
# =============================================================================

# Every port arc of each model against flat timing of the hand-off netlist
# with the corner's parasitics, under the model's own constraints
ARCS_DIR    := $(VIEWS_RUN)/arcs
ARCS_ENV     = FLOW_SETTINGS=flow/settings ARCS_NETLIST=$(VIEWS_DIR)/$(TOP).v
ARCS_INPUTS  = scripts/model_arcs.tcl scripts/corner_views.tcl flow/settings/views.tcl $(VIEWS_DIR)/$(TOP).v
ARCS_RUNS   := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))

# model_arcs SIDE SETTINGS: one side of the comparison, written to the target
define model_arcs
	@mkdir -p $(ARCS_DIR)
	$(ARCS_ENV) ARCS_SIDE=$(1) ARCS_OUT=$@ $(2) openroad -no_init -threads $(VIEWS_THREADS) -exit -log $@.log \
	  scripts/model_arcs.tcl > /dev/null 2>&1 || { tail -20 $@.log; exit 1; }
	@grep -E '^arcs:' $@.log
endef

define arcs_rules
$(ARCS_DIR)/flat_%_$(1).tsv: $(VIEWS_DIR)/$(TOP)_$(1).spef $(VIEWS_SDC_DIR)/%.sdc constraints/views/kasane_rpu_views.sdc \
                             $(SDC_FILES) $(GRADE_OUT) $(ARCS_INPUTS)
	$$(call model_arcs,flat,ARCS_MODE=$$* ARCS_CORNER=$(1) ARCS_SPEF=$(VIEWS_DIR)/$(TOP)_$(1).spef ARCS_SDC=$(VIEWS_SDC_DIR)/$$*.sdc)

$(ARCS_DIR)/model_%_$(1).tsv: $(VIEWS_DIR)/$(TOP)_%_$(1).lib $(VIEWS_DIR)/$(TOP).lef $(SDC_FILES) $(ARCS_INPUTS)
	$$(call model_arcs,model,ARCS_MODE=$$* ARCS_MODEL=$$< ARCS_ABSTRACT=$(VIEWS_DIR)/$(TOP).lef)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call arcs_rules,$(corner))))

MODEL_CHECK := $(VIEWS_RUN)/model_check.txt

$(MODEL_CHECK): $(foreach run,$(ARCS_RUNS),$(ARCS_DIR)/flat_$(run).tsv $(ARCS_DIR)/model_$(run).tsv) \
                scripts/check_models.tcl flow/settings/views.tcl
	@FLOW_SETTINGS=flow/settings tclsh scripts/check_models.tcl \
	  $(foreach run,$(ARCS_RUNS),$(run) $(ARCS_DIR)/flat_$(run).tsv $(ARCS_DIR)/model_$(run).tsv) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

check-models: $(MODEL_CHECK)

# The check must fail on the fresh model of func at the slow corner against
# aged flat timing, because it lacks the aging derates.
views-model-fault: $(ARCS_DIR)/flat_func_aged_slow.tsv $(ARCS_DIR)/model_func_fresh_slow.tsv
	@mkdir -p $(BUILD)/fault
	@if FLOW_SETTINGS=flow/settings tclsh scripts/check_models.tcl fresh_model_aged_flat \
	  $(ARCS_DIR)/flat_func_aged_slow.tsv $(ARCS_DIR)/model_func_fresh_slow.tsv > $(BUILD)/fault/check_models.log 2>&1; then \
	  cat $(BUILD)/fault/check_models.log; echo "views-model-fault: the check passed a fresh model against aged timing"; exit 1; fi
	@grep -qE '^check models +FAIL' $(BUILD)/fault/check_models.log \
	  || { cat $(BUILD)/fault/check_models.log; echo "views-model-fault: the check stopped without its verdict"; exit 1; }
	@head -4 $(BUILD)/fault/check_models.log; grep -E '^check models' $(BUILD)/fault/check_models.log
	@echo "views-model-fault: the check failed as it must"

# =============================================================================
# Hand-off SDC check
# =============================================================================

# Each mode SDC times the hand-off netlist and SPEF in a fresh session with
# the kit's Liberty alone, at every corner, and must give the sign-off's
# worst setup and hold slack. The sign-off's figures are read from its
# report of the same layout.
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
SLACK_DIR      := $(VIEWS_RUN)/slack
SDC_CHECK      := $(VIEWS_RUN)/sdc_check.txt

define slack_rule
$(SLACK_DIR)/%_$(1).tsv: $(VIEWS_DIR)/$(TOP)_%_$(1).sdc $(VIEWS_DIR)/$(TOP)_$(1).spef $(VIEWS_DIR)/$(TOP).v \
                         scripts/sdc_slack.tcl scripts/corner_views.tcl flow/settings/views.tcl
	@mkdir -p $(SLACK_DIR)
	FLOW_SETTINGS=flow/settings SLACK_CORNER=$(1) SLACK_NETLIST=$(VIEWS_DIR)/$(TOP).v SLACK_SPEF=$(VIEWS_DIR)/$(TOP)_$(1).spef \
	  SLACK_SDC=$$< SLACK_OUT=$$@ openroad -no_init -threads $(VIEWS_THREADS) -exit -log $$@.log scripts/sdc_slack.tcl \
	  > /dev/null 2>&1 || { tail -20 $$@.log; exit 1; }
	@grep -E '^slack:' $$@.log
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call slack_rule,$(corner))))

$(SDC_CHECK): $(foreach run,$(ARCS_RUNS),$(SLACK_DIR)/$(run).tsv) $(SIGNOFF_REPORT) $(FINAL)/final.odb scripts/check_sdc.tcl
	@FLOW_SETTINGS=flow/settings FLOW_DEF=$(FINAL)/final.def tclsh scripts/check_sdc.tcl $(SIGNOFF_REPORT) \
	  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode) $(corner) $(SLACK_DIR)/$(mode)_$(corner).tsv)) \
	  > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(SIGNOFF_REPORT):
	@echo "check-sdc: no sign-off report at $@: run 'signoff run signoff/$(TOP).toml --only slack' or set SIGNOFF_REPORT"
	@exit 1

check-sdc: $(SDC_CHECK)

# The checks must fail on two bad inputs: the func_aged SDC with its
# derates taken out, and the fresh slack of func at the slow corner given
# as the aged one.
views-sdc-fault: $(VIEWS_DIR)/$(TOP)_func_aged_slow.sdc $(SLACK_DIR)/func_fresh_slow.tsv $(SIGNOFF_REPORT)
	@mkdir -p $(BUILD)/fault
	@grep -v '^set_timing_derate' $(VIEWS_DIR)/$(TOP)_func_aged_slow.sdc > $(BUILD)/fault/func_aged_no_derates.sdc
	@if FLOW_SETTINGS=flow/settings SLACK_CORNER=slow SLACK_NETLIST=$(VIEWS_DIR)/$(TOP).v SLACK_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef \
	  SLACK_SDC=$(BUILD)/fault/func_aged_no_derates.sdc SLACK_OUT=$(BUILD)/fault/no_derates.tsv \
	  openroad -no_init -threads $(VIEWS_THREADS) -exit scripts/sdc_slack.tcl > $(BUILD)/fault/no_derates.log 2>&1; then \
	  echo "views-sdc-fault: the check timed an SDC without derates"; exit 1; fi
	@grep -E 'has 0 lines matching .*set_timing_derate' $(BUILD)/fault/no_derates.log \
	  || { tail -5 $(BUILD)/fault/no_derates.log; echo "views-sdc-fault: the SDC check failed, but not on the derates"; exit 1; }
	@if FLOW_SETTINGS=flow/settings FLOW_DEF=$(FINAL)/final.def tclsh scripts/check_sdc.tcl $(SIGNOFF_REPORT) \
	  func_aged slow $(SLACK_DIR)/func_fresh_slow.tsv > $(BUILD)/fault/check_sdc.log 2>&1; then \
	  cat $(BUILD)/fault/check_sdc.log; echo "views-sdc-fault: the check passed fresh slack as aged"; exit 1; fi
	@grep -E '^(func_aged|check sdc)' $(BUILD)/fault/check_sdc.log
	@echo "views-sdc-fault: the checks failed as they must"

# =============================================================================
# Views targets
# =============================================================================

CHECK_VIEWS = FLOW_TOP=$(TOP) FLOW_SETTINGS=flow/settings FLOW_OUTLINE=$(OUTLINE) VIEWS_DIR=$(VIEWS_DIR)

views: $(VIEWS_FILES) $(MODEL_CHECK) $(SDC_CHECK)
	@ls -l $(VIEWS_FILES) | awk '{ printf "views: %12d  %s\n", $$5, $$NF }'
	@tail -1 $(MODEL_CHECK)
	@tail -1 $(SDC_CHECK)
	@for spef in $(VIEWS_SPEF); do \
	  awk -v file=$$spef '/^\*C_UNIT/ { unit = $$2 " " $$3 } /^\*D_NET/ { total += $$3; nets++ } \
	    END { printf "views: %s  %d nets, %.3f pF in all (C_UNIT %s)\n", file, nets, total, unit }' $$spef; \
	done
	@$(CHECK_VIEWS) VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef tclsh scripts/check_views.tcl

check-views: $(VIEWS_FILES)
	@$(CHECK_VIEWS) VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef tclsh scripts/check_views.tcl

# The check must fail on the block's LEF with one obstruction added in the
# keep-out.
views-fault: $(VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(BUILD)/fault
	VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef FAULT_LEF=$(BUILD)/fault/obs_in_keepout.lef tclsh tests/cases/obs_in_keepout.tcl
	@if $(CHECK_VIEWS) VIEWS_LEF=$(BUILD)/fault/obs_in_keepout.lef tclsh scripts/check_views.tcl \
	  > $(BUILD)/fault/check_views.log 2>&1; then \
	  echo "views-fault: the check passed an obstruction in the keep-out"; exit 1; fi
	@grep -E '^check keepout +FAIL' $(BUILD)/fault/check_views.log \
	  || { echo "views-fault: the check failed, but not on the keep-out"; cat $(BUILD)/fault/check_views.log; exit 1; }
	@echo "views-fault: the check failed as it must"

# The check must also fail where one model lets pix_clk take the data slew
# limit.
VIEWS_LIMIT_FAULT := $(BUILD)/fault/views_limit

views-limit-fault: $(VIEWS_FILES)
	@rm -rf $(VIEWS_LIMIT_FAULT) && mkdir -p $(VIEWS_LIMIT_FAULT)
	@for lib in $(VIEWS_LIBS); do ln -s $(abspath $$lib) $(VIEWS_LIMIT_FAULT)/; done
	@rm $(VIEWS_LIMIT_FAULT)/$(TOP)_func_aged_slow.lib
	MODEL=$(VIEWS_DIR)/$(TOP)_func_aged_slow.lib FAULT_MODEL=$(VIEWS_LIMIT_FAULT)/$(TOP)_func_aged_slow.lib \
	  tclsh tests/cases/clock_limit_raised.tcl
	@if FLOW_TOP=$(TOP) FLOW_SETTINGS=flow/settings FLOW_OUTLINE=$(OUTLINE) VIEWS_DIR=$(VIEWS_LIMIT_FAULT) \
	  VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef tclsh scripts/check_views.tcl > $(BUILD)/fault/check_views_limit.log 2>&1; then \
	  echo "views-limit-fault: the check passed a data slew limit on pix_clk"; exit 1; fi
	@grep -E '^check liberty +FAIL.*pix_clk slew limit' $(BUILD)/fault/check_views_limit.log \
	  || { cat $(BUILD)/fault/check_views_limit.log; echo "views-limit-fault: the check failed, but not on the limit"; exit 1; }
	@echo "views-limit-fault: the check failed as it must"

# The listed pessimism must stay within its bound: the release 1.2 model of
# func_aged at the slow corner with the setup of sns_tvalid raised by 0.1 ns
# more must fail.
PESSIMISM_FAULT := $(BUILD)/fault/model_pessimism

views-pessimism-fault:
	@test -f $(SPARE_BUILD)/views_run/arcs/model_func_aged_slow.tsv || { echo "views-pessimism-fault: no release 1.2 model arcs"; exit 1; }
	@mkdir -p $(PESSIMISM_FAULT)
	@awk -F'\t' -v OFS='\t' '$$1 == "setup" && $$2 == "sns_tvalid" { $$6 = sprintf("%.4f", $$6 + 0.1); raised++ } { print } \
	  END { if (!raised) exit 1 }' $(SPARE_BUILD)/views_run/arcs/model_func_aged_slow.tsv > $(PESSIMISM_FAULT)/model.tsv \
	  || { echo "views-pessimism-fault: no setup arc of sns_tvalid in the model"; exit 1; }
	@if FLOW_SETTINGS=flow/settings tclsh scripts/check_models.tcl raised_pessimism \
	  $(SPARE_BUILD)/views_run/arcs/flat_func_aged_slow.tsv $(PESSIMISM_FAULT)/model.tsv > $(PESSIMISM_FAULT)/check_models.log 2>&1; then \
	  cat $(PESSIMISM_FAULT)/check_models.log; echo "views-pessimism-fault: the check passed pessimism over its bound"; exit 1; fi
	@grep -E 'raised_pessimism  setup sns_tvalid' $(PESSIMISM_FAULT)/check_models.log | head -2
	@grep -E '^check models +FAIL' $(PESSIMISM_FAULT)/check_models.log
	@echo "views-pessimism-fault: the check failed as it must"

.PHONY: views check-views views-fault check-models views-model-fault views-pessimism-fault check-sdc views-sdc-fault views-limit-fault

# =============================================================================
# Hand-off set
# =============================================================================

# The views, the scan chain order and the clock check results, copied into
# one folder with a manifest. The clock checks run again on the final DEF,
# and a failing check stops the hand-off.
HANDOFF_DIR := $(FINAL)/handoff
CHAIN_ORDER        ?= $(BUILD)/5_stitch_scan.def
CHAIN_ORDER_SOURCE ?= flow/scan_stitch.tcl
CHAIN_ORDER_LOG    ?= $(BUILD)/5_stitch/5_stitch.log
CLOCK_LOGS  := $(FINAL)/checks

HANDOFF_LEF        ?= $(VIEWS_DIR)/$(TOP).lef
HANDOFF_LEF_MAKER  ?= flow/views.tcl
HANDOFF_LEF_LOG    ?= $(VIEWS_RUN)/views.log
HANDOFF_EXTRA      ?=

HANDOFF = $(VIEWS_DIR)/$(TOP).gds|$(TOP).gds|flow/gds.py|$(FINAL)/gds.log \
          $(HANDOFF_LEF)|$(TOP).lef|$(HANDOFF_LEF_MAKER)|$(HANDOFF_LEF_LOG) \
          $(foreach file,$(TOP).v $(TOP).pg.v $(TOP)_pins.csv, \
            $(VIEWS_DIR)/$(file)|$(file)|flow/views.tcl|$(VIEWS_RUN)/views.log) \
          $(CHAIN_ORDER)|$(TOP)_scan_chains.def|$(CHAIN_ORDER_SOURCE)|$(CHAIN_ORDER_LOG) \
          $(foreach corner,$(VIEWS_CORNERS), \
            $(VIEWS_DIR)/$(TOP)_$(corner).spef|$(TOP)_$(corner).spef|flow/views_extract.tcl|$(VIEWS_RUN)/extract_$(corner).log) \
          $(foreach run,$(ARCS_RUNS), \
            $(VIEWS_DIR)/$(TOP)_$(run).sdc|$(TOP)_$(run).sdc|flow/views_timing.tcl|$(VIEWS_RUN)/sdc_$(run).log) \
          $(foreach run,$(ARCS_RUNS), \
            $(VIEWS_DIR)/$(TOP)_$(run).lib|$(TOP)_$(run).lib|flow/views_timing.tcl|$(VIEWS_RUN)/lib_$(run).log \
            $(VIEWS_DIR)/$(TOP)_$(run)_timing.rpt|$(TOP)_$(run)_timing.rpt|flow/views_timing.tcl|$(VIEWS_RUN)/rpt_$(run).log) \
          $(CLOCK_LOGS)/check_trunk.log|$(TOP)_trunk_check.log|scripts/check_trunk.tcl|$(CLOCK_LOGS)/check_trunk.log \
          $(foreach corner,$(CLOCK_CORNERS), \
            $(CLOCK_LOGS)/check_clock_$(corner).log|$(TOP)_clock_check_$(corner).log|scripts/check_clock.tcl|$(CLOCK_LOGS)/check_clock_$(corner).log) \
          $(MODEL_CHECK)|$(TOP)_model_check.txt|scripts/check_models.tcl|$(MODEL_CHECK) \
          $(SDC_CHECK)|$(TOP)_sdc_check.txt|scripts/check_sdc.tcl|$(SDC_CHECK) \
          $(HANDOFF_EXTRA)

# One hand-off set, that of the layout in FINAL
handoff-set: views
	$(MAKE) --no-print-directory check-clock
	@$(PYTHON) scripts/handoff.py $(HANDOFF_DIR) $(foreach entry,$(HANDOFF),'$(entry)')

# The hand-off sets of releases 1.0, 1.1 (eco-handoff), 1.2
# (spare-handoff), 1.3 (metal-handoff), 1.4 (power-handoff), 2.0
# (compact-handoff) and 2.1 (fix-handoff)
handoff:
	$(MAKE) --no-print-directory handoff-set
	$(MAKE) --no-print-directory eco-handoff
	$(MAKE) --no-print-directory spare-handoff
	$(MAKE) --no-print-directory metal-handoff
	$(MAKE) --no-print-directory power-handoff
	$(MAKE) --no-print-directory compact-handoff
	$(MAKE) --no-print-directory fix-handoff

.PHONY: handoff handoff-set

# =============================================================================
# Supply current density
# =============================================================================

# Peak current density of the supply nets from the IR output of the last
# whole sign-off run, against the kit's limits. An analysis for the
# integration notes, not a sign-off item.
EM_IR     ?= build/signoff/$(TOP)/ir
EM_DEF    ?= $(BUILD)/final.def
EM_TECH   := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_MACROS := $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,--lef $(KIT)/sg13g2_sram/lef/$(m).lef)
EM_TABLE   = $(PYTHON) scripts/em_density.py --tech $(EM_TECH) $(EM_MACROS)

em-density:
	@mkdir -p $(BUILD)
	@$(EM_TABLE) --def $(EM_DEF) --out $(BUILD)/em_density.txt \
	  VDD=$(EM_IR)/VDD.current.csv VSS=$(EM_IR)/VSS.current.csv

# Each unreadable input must fail the table with its own message and print
# no figure: a current file without its Current column, one with a current
# that is not a number, a missing current file, and a DEF without its
# SPECIALNETS section.
EM_FAULT   = $(BUILD)/fault/em
EM_FAULTS  = no_column:$(EM_DEF):$(EM_FAULT)/no_current_column.csv:missing.column..Current \
             unread:$(EM_DEF):$(EM_FAULT)/unread_current.csv:unread.line \
             no_file:$(EM_DEF):$(EM_FAULT)/absent.csv:No.such.file \
             no_section:$(EM_FAULT)/no_specialnets.def:$(EM_IR)/VDD.current.csv:no.SPECIALNETS.section

em-density-fault:
	@mkdir -p $(EM_FAULT)
	$(PYTHON) tests/cases/em_density_faults.py $(EM_DEF) $(EM_IR)/VDD.current.csv $(EM_FAULT)
	@for fault in $(EM_FAULTS); do \
	  name=$$(echo $$fault | cut -d: -f1); design=$$(echo $$fault | cut -d: -f2); \
	  currents=$$(echo $$fault | cut -d: -f3); message=$$(echo $$fault | cut -d: -f4); \
	  if $(EM_TABLE) --def $$design VDD=$$currents > $(EM_FAULT)/$$name.log 2>&1; then \
	    echo "em-density-fault: $$name passed"; exit 1; fi; \
	  if grep -qE '^VDD ' $(EM_FAULT)/$$name.log; then \
	    echo "em-density-fault: $$name printed a figure"; exit 1; fi; \
	  grep -E "^em_density: FAIL error: .*$$message" $(EM_FAULT)/$$name.log \
	    || { echo "em-density-fault: $$name failed for another reason"; cat $(EM_FAULT)/$$name.log; exit 1; }; \
	done
	@echo "em-density-fault: the table failed as it must"

.PHONY: em-density em-density-fault

# =============================================================================
# Release 1.1: sync polarity ECO
# =============================================================================

# The frozen RTL, model and testbench stay as they are. The patches of
# eco/ apply to a copy under the ECO's build folder, whose file list is
# eco/design.json.
SYNC_DESIGN   := eco/design.json
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
SYNC_RTL      = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SYNC_DESIGN))

$(SYNC_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv))

$(SYNC_SRC)/applied: $(SYNC_SRC)/inputs.sha
	@rm -rf $(SYNC_SRC)/rtl $(SYNC_SRC)/model $(SYNC_SRC)/tb $@
	cp -r rtl model tb $(SYNC_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(SYNC_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: applied $$patch"; \
	done
	@touch $@

eco-src: $(SYNC_SRC)/applied

# Synthesis of the patched copy with the frozen settings
$(SYNC_BUILD)/synth/inputs.sha: $(GRADE) $(SYNC_SRC)/applied FORCE
	$(call stamp,$(SYNC_DESIGN) $(SYNC_RTL) $(SYNTH_SCRIPT) $(SDC_FILES) $(GRADE_OUT),$(SYNTH_VERSION))

$(SYNC_BUILD)/synth/$(TOP).v: $(SYNC_BUILD)/synth/inputs.sha
	$(call synth_run,$(SYNC_BUILD)/synth,$(MAIN_SDC),$(SYNC_RTL)) > $(SYNC_BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(SYNC_BUILD)/synth/synth.log; exit 1; }
	@grep -E '^(cells|area|clock)' $(SYNC_BUILD)/synth/synth.log || true

eco-synth: $(SYNC_BUILD)/synth/$(TOP).v

# The patched testbench, coverage and mutants on the patched RTL
eco-function: $(SYNC_SRC)/applied
	signoff run signoff/$(SYNC).toml --only $(CI_CHECKS) --out build/signoff/$(SYNC)_function

# Patch: the cells to add and the pins to reconnect, found by comparing
# the syntheses of the frozen and patched RTL with the release 1.0 layout,
# and the chain order with the new flops in it
SYNC_ECO      := $(SYNC_BUILD)/eco
SYNC_LIBS     := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist, \
                   $(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SCAN_SWAP      = $(shell echo 'source flow/settings/floorplan.tcl; source flow/settings/place.tcl; puts $$scan(swap)' | tclsh)
LEAF_REACH     = $(shell echo 'source flow/settings/eco_sync.tcl; puts $$eco_sync(leaf_reach)' | tclsh)

$(SYNC_ECO)/patch.sha: $(BUILD)/final.odb $(SYNC_BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/synth/$(TOP).v $(SYNC_BUILD)/synth/$(TOP).v \
	  $(BUILD)/5_stitch_scan.def scripts/eco_patch.py flow/settings/place.tcl flow/settings/eco_sync.tcl)

$(SYNC_ECO)/patch.txt: $(SYNC_ECO)/patch.sha
	$(PYTHON) scripts/eco_patch.py --liberty $(SYNC_LIBS) --layout $(BUILD)/final.v --def $(BUILD)/final.def \
	  --synth $(SYNC_BUILD)/synth/$(TOP).v --frozen-synth $(BUILD)/synth/$(TOP).v \
	  --chains $(BUILD)/5_stitch_scan.def --scan-swap "$(SCAN_SWAP)" --scan-clock pix_clk --leaf-reach $(LEAF_REACH) \
	  --patch $@.new --order $(SYNC_ECO)/scan_chains.def --report $(SYNC_ECO)/patch.rpt \
	  --endpoints $(SYNC_ECO)/endpoints.txt
	@mv -f $@.new $@

# The abstract of release 1.0, which check-abstract holds the release 1.1
# layout to. The klayout module comes with PYTHON_EXE.
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
RELEASE_LEF    := $(BUILD)/views/$(TOP).lef

# Free areas of the release 1.0 abstract: blockages for the ECO's routes,
# and the places its new cells keep off (flow/settings/eco_sync.tcl)
ECO_SETTING = $(shell echo 'source flow/settings/eco_sync.tcl; puts [join $$eco_sync($(1)) ,]' | tclsh)

$(SYNC_ECO)/gaps.tsv: $(RELEASE_LEF) scripts/abstract_fit.py flow/settings/eco_sync.tcl
	@mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) scripts/abstract_fit.py gaps $(RELEASE_LEF) $@.new \
	  $(call ECO_SETTING,gap_layers) $(call ECO_SETTING,gap_margin)
	@mv -f $@.new $@

$(SYNC_ECO)/keep_off.tsv: $(RELEASE_LEF) scripts/abstract_fit.py flow/settings/eco_sync.tcl
	@mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) scripts/abstract_fit.py keepoff $(RELEASE_LEF) $@.new \
	  $(call ECO_SETTING,keep_off_layers) $(call ECO_SETTING,keep_off_reach)
	@mv -f $@.new $@

# The patch on the routed layout of release 1.0, in four steps: new cells
# placed and connected (flow/eco_sync.tcl); the touched nets, and those in
# the way of new cells, routed in a scratch session with every other wire
# held and the free areas of the release 1.0 abstract blocked
# (flow/eco_route.tcl); their routes put into the placed DEF
# (scripts/def_splice.py); fill and checks of the whole layout
# (flow/eco_finish.tcl).
$(SYNC_BUILD)/11_eco.sha: $(SYNC_ECO)/patch.txt $(SYNC_ECO)/gaps.tsv $(SYNC_ECO)/keep_off.tsv FORCE
	$(call stamp,$(SYNC_ECO)/patch.txt $(SYNC_ECO)/gaps.tsv $(SYNC_ECO)/keep_off.tsv $(BUILD)/final.def \
	  flow/eco_sync.tcl flow/eco_route.tcl flow/eco_finish.tcl scripts/def_splice.py flow/settings/eco_sync.tcl \
	  flow/settings/grid.tcl flow/trunk_wire.tcl $(ROUTE_COMMON),$(PNR_VERSION))

$(SYNC_BUILD)/11_eco.odb: $(SYNC_BUILD)/11_eco.sha
	$(FLOW_ENV) FLOW_STAGE_DIR=$(SYNC_ECO) FLOW_ECO_FROM=$(BUILD)/final.odb FLOW_ECO_PATCH=$(SYNC_ECO)/patch.txt \
	  FLOW_ECO_KEEP_OFF=$(SYNC_ECO)/keep_off.tsv FLOW_ECO_TO=$(SYNC_ECO)/11_placed \
	  $(call pnr_run,flow/eco_sync.tcl,$(SYNC_ECO)/eco_sync.log) > /dev/null 2>&1 \
	  || { tail -30 $(SYNC_ECO)/eco_sync.log; exit 1; }
	@grep -E '^eco_sync:' $(SYNC_ECO)/eco_sync.log
	$(FLOW_ENV) FLOW_STAGE_DIR=$(SYNC_ECO) FLOW_ECO_FROM=$(SYNC_ECO)/11_placed.def FLOW_ECO_NETS=$(SYNC_ECO)/11_placed.nets \
	  FLOW_ECO_CELLS=$(SYNC_ECO)/11_placed.cells FLOW_ECO_GAPS=$(SYNC_ECO)/gaps.tsv FLOW_ECO_TO=$(SYNC_ECO)/11_routed.def \
	  $(call pnr_run,flow/eco_route.tcl,$(SYNC_ECO)/eco_route.log) > /dev/null 2>&1 \
	  || { tail -30 $(SYNC_ECO)/eco_route.log; exit 1; }
	@grep -E '^eco_route:' $(SYNC_ECO)/eco_route.log | grep -v 'is routed again'
	$(PYTHON) scripts/def_splice.py $(SYNC_ECO)/11_placed.def $(SYNC_ECO)/11_routed.def $(SYNC_ECO)/11_routed.def.nets \
	  $(SYNC_ECO)/11_spliced.def
	$(FLOW_ENV) FLOW_STAGE_DIR=$(SYNC_ECO) FLOW_ECO_FROM=$(SYNC_ECO)/11_spliced.def FLOW_ECO_TO=$(SYNC_BUILD)/11_eco \
	  $(call pnr_run,flow/eco_finish.tcl,$(SYNC_ECO)/eco_finish.log) > /dev/null 2>&1 \
	  || { tail -30 $(SYNC_ECO)/eco_finish.log; exit 1; }
	@grep -E '^eco_finish:' $(SYNC_ECO)/eco_finish.log

# Extraction and slew repair rounds after the ECO, as after the fill of
# release 1.0
SYNC_ROUNDS := $(SYNC_BUILD)/rounds

$(SYNC_BUILD)/final.sha: $(SYNC_BUILD)/11_eco.odb FORCE
	$(call stamp,$(SYNC_BUILD)/11_eco.def flow/extract.tcl flow/eco.tcl flow/settings/eco.tcl flow/trunk_wire.tcl $(ROUTE_COMMON),$(PNR_VERSION))

$(SYNC_BUILD)/final.odb: $(SYNC_BUILD)/final.sha
	@rm -rf $(SYNC_ROUNDS) && mkdir -p $(SYNC_ROUNDS)
	@from=$(SYNC_BUILD)/11_eco.odb; clean=0; \
	for round in $(ECO_ROUNDS); do \
	  $(FLOW_ENV) FLOW_STAGE_DIR=$(SYNC_ROUNDS) FLOW_ECO_FROM=$$from FLOW_SPEF=$(SYNC_ROUNDS)/round$$round.spef \
	    $(call pnr_run,flow/extract.tcl,$(SYNC_ROUNDS)/extract$$round.log) > /dev/null 2>&1 \
	    || { tail -20 $(SYNC_ROUNDS)/extract$$round.log; exit 1; }; \
	  $(FLOW_ENV) FLOW_STAGE_DIR=$(SYNC_ROUNDS) FLOW_ECO_FROM=$$from FLOW_SPEF=$(SYNC_ROUNDS)/round$$round.spef \
	    FLOW_ECO_ROUND=$$round FLOW_ECO_TO=$(SYNC_ROUNDS)/round$$round \
	    $(call pnr_run,flow/eco.tcl,$(SYNC_ROUNDS)/eco$$round.log) > /dev/null 2>&1 \
	    || { tail -30 $(SYNC_ROUNDS)/eco$$round.log; exit 1; }; \
	  grep -E '^eco:' $(SYNC_ROUNDS)/eco$$round.log; \
	  rm -f $(SYNC_ROUNDS)/round$$round.spef; \
	  from=$(SYNC_ROUNDS)/round$$round.odb; \
	  if grep -q '^eco: clean' $(SYNC_ROUNDS)/eco$$round.log; then clean=1; break; fi; \
	done; \
	if [ $$clean = 0 ]; then echo "eco: nets over the aim after the last round, left to the sign-off"; fi; \
	cp $(SYNC_ROUNDS)/round$$round.def $(SYNC_BUILD)/final.def; \
	cp $(SYNC_ROUNDS)/round$$round.v $(SYNC_BUILD)/final.v; \
	cp $(SYNC_ROUNDS)/round$$round.odb $(SYNC_BUILD)/final.odb

$(SYNC_BUILD)/final.gds: $(SYNC_BUILD)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(SYNC_BUILD)/final.def -rd output=$@.new -rd top=$(TOP) \
	  -rd platform=$(PLATFORM) -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
	  > $(SYNC_BUILD)/gds.log 2>&1 || { tail -20 $(SYNC_BUILD)/gds.log; exit 1; }
	@mv -f $@.new $@
	@grep -E '^gds:' $(SYNC_BUILD)/gds.log

$(SYNC_BUILD)/final.png: $(SYNC_BUILD)/final.odb flow/picture_clock.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(SYNC_BUILD)/final.def FLOW_PICTURE=$@ \
	  openroad -no_init -exit -log $(SYNC_BUILD)/picture_final.log flow/picture_clock.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SYNC_BUILD)/picture_final.log; exit 1; }
	@echo "picture: $@"

# Close view of the new cells with the routes of their nets alone
$(SYNC_BUILD)/eco.png: $(SYNC_BUILD)/final.odb flow/picture_eco.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(SYNC_BUILD)/final.def FLOW_ECO_PATCH=$(SYNC_ECO)/patch.txt FLOW_PICTURE=$@ \
	  openroad -no_init -exit -log $(SYNC_BUILD)/picture_eco.log flow/picture_eco.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SYNC_BUILD)/picture_eco.log; exit 1; }
	@echo "picture: $@"

eco-patch: $(SYNC_ECO)/patch.txt
eco-layout: $(SYNC_BUILD)/11_eco.odb
eco-final: $(SYNC_BUILD)/final.gds $(SYNC_BUILD)/final.png $(SYNC_BUILD)/eco.png

# The own checks on the layout of release 1.1: clock and trunk, floorplan,
# scan shift with the chain order that the ECO wrote, and the four-state
# reset check on the patched RTL and the ECO netlist, and the fit of the
# layout in the abstract of release 1.0
SYNC_SIM_DIR := build/simchecks_sync

eco-checks: $(SYNC_BUILD)/final.odb $(SYNC_SRC)/applied
	@status=0; \
	$(MAKE) --no-print-directory check-clock FINAL=$(SYNC_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final FINAL=$(SYNC_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-scan SIM_NETLIST=$(SYNC_BUILD)/final.v STITCH_LOG=$(SYNC_ECO)/patch.rpt \
	  SCAN_ORDER=$(SYNC_ECO)/scan_chains.def SIM_DIR=$(SYNC_SIM_DIR) || status=1; \
	$(MAKE) --no-print-directory check-reset-x DESIGN_JSON=$(SYNC_DESIGN) SIM_NETLIST=$(SYNC_BUILD)/final.v \
	  SIM_DIR=$(SYNC_SIM_DIR) || status=1; \
	$(MAKE) --no-print-directory check-abstract || status=1; \
	exit $$status

# Hand mutants of the new logic, each of which a testbench run of the
# patched bench must catch (tests/mutants/eco/)
eco-mutants: $(SYNC_SRC)/applied
	scripts/eco_mutants.sh $(SYNC_BUILD)/eco_mutants

# Slack at the endpoints that the ECO touched, on the hand-off netlist,
# SPEF and mode SDC of each release: setup at the slow corner and hold at
# the fast one, in func_aged and shift_aged
ECO_PATHS     := $(SYNC_BUILD)/paths
ECO_PATH_RUNS := func_aged:slow func_aged:fast shift_aged:slow shift_aged:fast

eco-paths: $(SYNC_ECO)/patch.txt $(SYNC_BUILD)/final.odb
	@mkdir -p $(ECO_PATHS)
	@for release in 1.0:$(BUILD) 1.1:$(SYNC_BUILD); do \
	  name=$${release%%:*}; dir=$${release#*:}; \
	  $(MAKE) --no-print-directory FINAL=$$dir $$dir/views/$(TOP).v $$dir/views/$(TOP)_slow.spef $$dir/views/$(TOP)_fast.spef \
	    $(foreach run,$(ECO_PATH_RUNS),$$dir/views/$(TOP)_$(subst :,_,$(run)).sdc) || exit 1; \
	  for run in $(ECO_PATH_RUNS); do \
	    mode=$${run%%:*}; corner=$${run#*:}; out=$(ECO_PATHS)/$${name}_$${mode}_$$corner; \
	    FLOW_SETTINGS=flow/settings PATHS_CORNER=$$corner PATHS_NETLIST=$$dir/views/$(TOP).v \
	      PATHS_SPEF=$$dir/views/$(TOP)_$$corner.spef PATHS_SDC=$$dir/views/$(TOP)_$${mode}_$$corner.sdc \
	      PATHS_PINS=$(SYNC_ECO)/endpoints.txt PATHS_OUT=$$out.tsv \
	      openroad -no_init -threads $(VIEWS_THREADS) -exit -log $$out.log scripts/eco_paths.tcl > /dev/null 2>&1 \
	      || { tail -20 $$out.log; exit 1; }; \
	  done; \
	done
	@$(PYTHON) scripts/eco_paths_table.py $(ECO_PATHS) $(ECO_PATH_RUNS) > $(ECO_PATHS)/paths.txt
	@cat $(ECO_PATHS)/paths.txt

# Hand-off set of release 1.1, from its layout and sign-off report, with
# the chain order that the ECO wrote. The LEF and pin order must be those
# of release 1.0, which the manifests show by checksum.
SYNC_HANDOFF_SAME   := $(TOP).lef $(TOP)_pins.csv
SYNC_SIGNOFF_REPORT ?= build/signoff/$(SYNC)/report.json

# The abstract of release 1.0 is the hand-off LEF of release 1.1 too:
# check-abstract shows that every shape of the new layout lies inside its
# obstructions and pins, and that its size and pins are those of the new
# layout. The last report gives what the abstract written from the new
# layout alone would obstruct more or less.
eco-handoff: $(SYNC_BUILD)/final.odb
	$(MAKE) --no-print-directory check-abstract
	$(MAKE) --no-print-directory handoff-set FINAL=$(SYNC_BUILD) CHAIN_ORDER=$(SYNC_ECO)/scan_chains.def \
	  CHAIN_ORDER_SOURCE=scripts/eco_patch.py CHAIN_ORDER_LOG=$(SYNC_ECO)/patch.rpt \
	  HANDOFF_LEF=$(RELEASE_LEF) HANDOFF_LEF_MAKER=scripts/abstract_fit.py HANDOFF_LEF_LOG=$(SYNC_ECO)/abstract_check.log \
	  SIGNOFF_REPORT=$(SYNC_SIGNOFF_REPORT)
	@$(PYTHON) scripts/handoff_compare.py $(BUILD)/handoff/MANIFEST.tsv $(SYNC_BUILD)/handoff/MANIFEST.tsv \
	  $(SYNC_HANDOFF_SAME) > $(SYNC_BUILD)/handoff_compare.txt || { cat $(SYNC_BUILD)/handoff_compare.txt; exit 1; }
	@cat $(SYNC_BUILD)/handoff_compare.txt
	@$(KLAYOUT_PYTHON) scripts/abstract_fit.py compare $(RELEASE_LEF) $(SYNC_BUILD)/views/$(TOP).lef \
	  > $(SYNC_BUILD)/abstract_compare.txt || { cat $(SYNC_BUILD)/abstract_compare.txt; exit 1; }
	@cat $(SYNC_BUILD)/abstract_compare.txt

# Every shape of the release 1.1 layout, unbloated, with the metal of its
# signal vias, against the abstract of release 1.0
$(SYNC_ECO)/abstract_raw.lef: $(SYNC_BUILD)/final.odb flow/abstract_raw.tcl
	$(FLOW_ENV) FLOW_STAGE_DIR=$(SYNC_ECO) FLOW_ECO_FROM=$(SYNC_BUILD)/final.odb FLOW_ABSTRACT_RAW=$@.new \
	  FLOW_ABSTRACT_VIAS=$(SYNC_ECO)/abstract_vias.tsv \
	  $(call pnr_run,flow/abstract_raw.tcl,$(SYNC_ECO)/abstract_raw.log) > /dev/null 2>&1 \
	  || { tail -20 $(SYNC_ECO)/abstract_raw.log; exit 1; }
	@mv -f $@.new $@

ABSTRACT_RAW := $(SYNC_ECO)/abstract_raw.lef $(SYNC_ECO)/abstract_vias.tsv

check-abstract: $(SYNC_ECO)/abstract_raw.lef $(RELEASE_LEF)
	@$(KLAYOUT_PYTHON) scripts/abstract_fit.py check $(RELEASE_LEF) $(ABSTRACT_RAW) \
	  > $(SYNC_ECO)/abstract_check.log 2>&1 || { cat $(SYNC_ECO)/abstract_check.log; exit 1; }
	@cat $(SYNC_ECO)/abstract_check.log

# The check must fail against the release 1.0 abstract without its
# obstructions, against one with a changed antenna value of a pin, and
# with a via box in a free area of Metal3.
ABSTRACT_FAULT := $(BUILD)/fault/abstract

check-abstract-fault: $(SYNC_ECO)/abstract_raw.lef $(RELEASE_LEF) $(SYNC_ECO)/gaps.tsv
	@mkdir -p $(ABSTRACT_FAULT)
	@sed '/^ *OBS/,/^ *END *$$/d' $(RELEASE_LEF) > $(ABSTRACT_FAULT)/no_obstructions.lef
	@awk '/ANTENNAGATEAREA/ && !done { sub(/ANTENNAGATEAREA [0-9.]+/, "ANTENNAGATEAREA 9.999999"); done = 1 } { print }' \
	  $(RELEASE_LEF) > $(ABSTRACT_FAULT)/antenna.lef
	@cmp -s $(RELEASE_LEF) $(ABSTRACT_FAULT)/antenna.lef && { echo "check-abstract-fault: no antenna value changed"; exit 1; } || true
	@cp $(SYNC_ECO)/abstract_vias.tsv $(ABSTRACT_FAULT)/vias.tsv
	@awk -F'\t' '$$1 == "Metal3" { x = ($$2 + $$4) / 2; y = ($$3 + $$5) / 2; \
	  printf "Metal3\t%.3f\t%.3f\t%.3f\t%.3f\n", x - 0.1, y - 0.1, x + 0.1, y + 0.1; exit }' $(SYNC_ECO)/gaps.tsv >> $(ABSTRACT_FAULT)/vias.tsv
	@for case in no_obstructions.lef:$(SYNC_ECO)/abstract_vias.tsv antenna.lef:$(SYNC_ECO)/abstract_vias.tsv \
	    via:$(ABSTRACT_FAULT)/vias.tsv; do \
	  lef=$${case%%:*}; vias=$${case#*:}; \
	  if [ $$lef = via ]; then lef=$(RELEASE_LEF); else lef=$(ABSTRACT_FAULT)/$$lef; fi; \
	  if $(KLAYOUT_PYTHON) scripts/abstract_fit.py check $$lef $(SYNC_ECO)/abstract_raw.lef $$vias \
	    > $(ABSTRACT_FAULT)/check.log 2>&1; then \
	    echo "check-abstract-fault: the check passed the case $$case"; exit 1; fi; \
	  grep -E '^check abstract FAIL' $(ABSTRACT_FAULT)/check.log; \
	done
	@echo "check-abstract-fault: the check failed in all three cases, as it must"

# The splice must fail on a net that the routed DEF lacks, and on routes
# taken from the placed DEF itself, whose new nets have none.
check-splice-fault: $(SYNC_BUILD)/11_eco.odb
	@mkdir -p $(BUILD)/fault
	@{ cat $(SYNC_ECO)/11_routed.def.nets; echo no_such_net; } > $(BUILD)/fault/splice_nets.txt
	@for case in "$(SYNC_ECO)/11_routed.def $(BUILD)/fault/splice_nets.txt" \
	    "$(SYNC_ECO)/11_placed.def $(SYNC_ECO)/11_routed.def.nets"; do \
	  if $(PYTHON) scripts/def_splice.py $(SYNC_ECO)/11_placed.def $$case $(BUILD)/fault/spliced.def \
	    > $(BUILD)/fault/splice.log 2>&1; then echo "check-splice-fault: the splice passed $$case"; exit 1; fi; \
	  grep -E '^def_splice: FAIL' $(BUILD)/fault/splice.log; \
	done
	@echo "check-splice-fault: the splice failed in both cases, as it must"

# The comparison must fail when the GDS, which the ECO changed, is
# required to be the same.
check-handoff-same-fault:
	@mkdir -p $(BUILD)/fault
	@if $(PYTHON) scripts/handoff_compare.py $(BUILD)/handoff/MANIFEST.tsv $(SYNC_BUILD)/handoff/MANIFEST.tsv \
	  $(TOP).gds > $(BUILD)/fault/handoff_compare.log 2>&1; then \
	  echo "check-handoff-same-fault: the comparison passed a changed GDS"; exit 1; fi
	@grep -E '^$(TOP).gds .*FAIL' $(BUILD)/fault/handoff_compare.log
	@echo "check-handoff-same-fault: the comparison failed as it must"

# The layout of release 1.0 must be that of its release run R3.
RELEASE_DEF        ?= $(BUILD)/final.def
RELEASE_DEF_SHA256 := c887b5c70a380fcb3f5d59f26f5fc4ecfc32aa5d79c87e2ba4602dc05fa66e48

check-release-def: $(BUILD)/final.odb
	@sum=$$(sha256sum $(RELEASE_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_DEF_SHA256)" ]; then \
	  echo "check release_def PASS  $(RELEASE_DEF) is the layout of release 1.0 (sha256 $$sum)"; \
	else \
	  echo "check release_def FAIL  $(RELEASE_DEF) has sha256 $$sum, release 1.0 has $(RELEASE_DEF_SHA256)"; exit 1; \
	fi

# The layout of release 1.1 must be that of its release run R5.
SYNC_DEF        ?= $(SYNC_BUILD)/final.def
SYNC_DEF_SHA256 := 430a758a1007f12aaaa9346375c970db8d541a15289d1db2d88e9b0ebb33ee8a

check-sync-def: $(SYNC_BUILD)/final.odb
	@sum=$$(sha256sum $(SYNC_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = "$(SYNC_DEF_SHA256)" ]; then \
	  echo "check sync_def PASS  $(SYNC_DEF) is the layout of release 1.1 (sha256 $$sum)"; \
	else \
	  echo "check sync_def FAIL  $(SYNC_DEF) has sha256 $$sum, release 1.1 has $(SYNC_DEF_SHA256)"; exit 1; \
	fi

# The layout of release 1.2 must be that of its release run R6.
SPARE_DEF        ?= $(SPARE_BUILD)/final.def
SPARE_DEF_SHA256 := a5db3197e32b5d2495eb8793f9a038352aa5bf53dda8a498a552d635219846e6

check-spare-def: spare-final
	@sum=$$(sha256sum $(SPARE_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = "$(SPARE_DEF_SHA256)" ]; then \
	  echo "check spare_def PASS  $(SPARE_DEF) is the layout of release 1.2 (sha256 $$sum)"; \
	else \
	  echo "check spare_def FAIL  $(SPARE_DEF) has sha256 $$sum, release 1.2 has $(SPARE_DEF_SHA256)"; exit 1; \
	fi

# The layout of release 1.3 must be that of its release run R7.
METAL_DEF        ?= $(METAL_BUILD)/final.def
METAL_DEF_SHA256 := 9b58be5cf7b1edbd0f1abde06dbbae054c513140af783cf61aeb0c15e047b2f1

check-metal-def:
	@test -f $(METAL_DEF) || { echo "check metal_def FAIL  no layout $(METAL_DEF), run make metal-final"; exit 1; }
	@sum=$$(sha256sum $(METAL_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = "$(METAL_DEF_SHA256)" ]; then \
	  echo "check metal_def PASS  $(METAL_DEF) is the layout of release 1.3 (sha256 $$sum)"; \
	else \
	  echo "check metal_def FAIL  $(METAL_DEF) has sha256 $$sum, release 1.3 has $(METAL_DEF_SHA256)"; exit 1; \
	fi

# The check must fail on the layout of release 1.2.
check-metal-def-fault:
	@if $(MAKE) --no-print-directory check-metal-def METAL_DEF=$(SPARE_BUILD)/final.def; then \
	  echo "check-metal-def-fault: the check passed another layout"; exit 1; fi
	@echo "check-metal-def-fault: the check failed as it must"

.PHONY: check-metal-def check-metal-def-fault

# Release 1.4 must rebuild to the final DEF of its release run R8.
POWER_DEF        ?= $(POWER_BUILD)/final.def
POWER_DEF_SHA256 := 874bce8618706d0f8903659ecc5ecb8a422864e8fc0c4d21008b887b6758d68d

check-power-def:
	@test -f $(POWER_DEF) || { echo "check power_def FAIL  no layout $(POWER_DEF), run make power-final"; exit 1; }
	@sum=$$(sha256sum $(POWER_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = "$(POWER_DEF_SHA256)" ]; then \
	  echo "check power_def PASS  $(POWER_DEF) is the layout of release 1.4 (sha256 $$sum)"; \
	else \
	  echo "check power_def FAIL  $(POWER_DEF) has sha256 $$sum, release 1.4 has $(POWER_DEF_SHA256)"; exit 1; \
	fi

# The check must fail on the layout of release 1.3.
check-power-def-fault:
	@if $(MAKE) --no-print-directory check-power-def POWER_DEF=$(METAL_BUILD)/final.def; then \
	  echo "check-power-def-fault: the check passed another layout"; exit 1; fi
	@echo "check-power-def-fault: the check failed as it must"

.PHONY: check-power-def check-power-def-fault

# The check must fail on the layout of release 1.1.
check-spare-def-fault: $(SYNC_BUILD)/final.odb
	@if $(MAKE) --no-print-directory check-spare-def SPARE_DEF=$(SYNC_BUILD)/final.def; then \
	  echo "check-spare-def-fault: the check passed another layout"; exit 1; fi
	@echo "check-spare-def-fault: the check failed as it must"

# The check must fail on the layout of release 1.0.
check-sync-def-fault: $(BUILD)/final.odb
	@if $(MAKE) --no-print-directory check-sync-def SYNC_DEF=$(BUILD)/final.def; then \
	  echo "check-sync-def-fault: the check passed another layout"; exit 1; fi
	@echo "check-sync-def-fault: the check failed as it must"

# The check must fail on the layout of release 1.1.
check-release-def-fault: $(SYNC_BUILD)/final.odb
	@if $(MAKE) --no-print-directory check-release-def RELEASE_DEF=$(SYNC_BUILD)/final.def; then \
	  echo "check-release-def-fault: the check passed another layout"; exit 1; fi
	@echo "check-release-def-fault: the check failed as it must"

.PHONY: check-sync-def check-sync-def-fault eco-src eco-synth eco-function eco-patch eco-layout eco-final eco-checks eco-mutants eco-paths eco-handoff check-abstract check-abstract-fault check-splice-fault check-handoff-same-fault check-release-def check-release-def-fault check-spare-def check-spare-def-fault

# =============================================================================
# Release 1.2: spare cells
# =============================================================================

# The function of release 1.1 from its synthesis, laid out again with the
# stages of release 1.0 and three of its own, in a build folder of its own.
# The signal pins take their places from the release 1.1 layout.
SPARE       := $(TOP)_spare
SPARE_BUILD := build/$(SPARE)
SPARE_PINS  := $(SPARE_BUILD)/pin_places.tsv
SPARE_MAP   := $(SPARE_BUILD)/$(TOP)_spare_map.tsv
KEPT_PINS   := flow/settings/pin_places_1_1.tsv

SPARE_MAKE   = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) NETLIST_DIR=$(SYNC_BUILD)/synth \
               FROM_2_grid=1a_pins FROM_4_global=3a_spare FROM_5_stitch=4a_spare_clock PIN_PLACES=$(SPARE_PIN_PLACES) \
               CTS_SETTINGS=flow/settings/cts_release_1_2.tcl
SPARE_PIN_PLACES ?= $(SPARE_PINS)

$(SPARE_PINS): $(SYNC_BUILD)/final.odb scripts/pin_places.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/pin_places.py $(SYNC_BUILD)/final.def $@.new
	@mv -f $@.new $@

# The kept copy of the pin places, which CI reads, must be that of the
# release 1.1 layout.
check-pin-places: $(SPARE_PINS)
	@$(PYTHON) scripts/pin_places.py --compare $(SPARE_PINS) $(KEPT_PINS)

spare-place: $(SPARE_PIN_PLACES) eco-synth
	$(SPARE_MAKE) place

spare-final: $(SPARE_PIN_PLACES) eco-synth
	$(SPARE_MAKE) final

# Layout picture of the groups among the macros, from the placed layout
$(SPARE_BUILD)/spare.png: $(SPARE_BUILD)/6_placed.odb flow/picture_spare.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(SPARE_BUILD)/6_placed.def FLOW_PICTURE=$@ \
	  openroad -no_init -exit -log $(SPARE_BUILD)/picture_spare.log flow/picture_spare.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SPARE_BUILD)/picture_spare.log; exit 1; }
	@echo "picture: $@"

spare-picture: $(SPARE_BUILD)/spare.png

# =============================================================================
# Spare-cell check
# =============================================================================

# The check reads a layout of release 1.2, the final one by default and the
# placed one in CI, with the dont_touch marks of its database.
SPARE_STAGE      ?= final
SPARE_DEF         = $(SPARE_BUILD)/$(SPARE_STAGE).def
SPARE_SCAN_DEF   := $(SPARE_BUILD)/5_stitch_scan.def
SPARE_CLOCKS     := $(SPARE_BUILD)/spare_clocks.tsv
SPARE_DONT_TOUCH  = $(SPARE_BUILD)/$(SPARE_STAGE)_dont_touch.tsv
SPARE_CHECK_DIR  := $(SPARE_BUILD)/checks
SPARE_FAULT_DIR  := $(SPARE_BUILD)/fault/spare
SPARE_LEFS        = $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
SPARE_CHECK       = $(PYTHON) scripts/check_spare.py check --scan-def $(SPARE_SCAN_DEF) --clocks $(SPARE_CLOCKS) \
                    --dont-touch $(SPARE_DONT_TOUCH) --settings flow/settings/spare.tcl $(addprefix --lef ,$(SPARE_LEFS))

# dont_touch marks of the spare cells in a database of the layout
$(SPARE_BUILD)/%_dont_touch.tsv: $(SPARE_BUILD)/%.odb flow/spare_report.tcl
	FLOW_ODB=$< FLOW_SPARE_REPORT=$@.new \
	  $(call pnr_run,flow/spare_report.tcl,$(SPARE_BUILD)/spare_report_$*.log) > /dev/null 2>&1 \
	  || { tail -20 $(SPARE_BUILD)/spare_report_$*.log; exit 1; }
	@mv -f $@.new $@
	@grep -E '^spare:' $(SPARE_BUILD)/spare_report_$*.log

check-spare: $(SPARE_DONT_TOUCH)
	@mkdir -p $(SPARE_CHECK_DIR)
	@status=0; $(SPARE_CHECK) --def $(SPARE_DEF) > $(SPARE_CHECK_DIR)/check_spare_$(SPARE_STAGE).log 2>&1 || status=$$?; \
	cat $(SPARE_CHECK_DIR)/check_spare_$(SPARE_STAGE).log; exit $$status

# Each planted fault must fail its item: a group without its XOR, a spare
# gate input on a functional net, a spare flop with SCE open (design
# review S1), and a group moved onto another's area. The good layout must
# pass those items first, and any other item that a fault fails is listed.
SPARE_FAULTS := missing_cell:groups functional_input:ties sce_open:scan_enable out_of_reach:reach

check-spare-fault: $(SPARE_DONT_TOUCH)
	@mkdir -p $(SPARE_FAULT_DIR)
	@$(SPARE_CHECK) --def $(SPARE_DEF) > $(SPARE_FAULT_DIR)/good.log 2>&1 || true
	@for fault in $(SPARE_FAULTS); do \
	  item=$${fault##*:}; \
	  grep -qE "^check $$item +PASS" $(SPARE_FAULT_DIR)/good.log \
	    || { cat $(SPARE_FAULT_DIR)/good.log; echo "check-spare-fault: the good layout does not pass $$item"; exit 1; }; \
	done
	$(PYTHON) tests/cases/spare_faults.py $(SPARE_DEF) $(SPARE_FAULT_DIR) --settings flow/settings/spare.tcl \
	  $(addprefix --lef ,$(SPARE_LEFS))
	@for fault in $(SPARE_FAULTS); do \
	  case=$${fault%%:*}; item=$${fault##*:}; \
	  if $(SPARE_CHECK) --def $(SPARE_FAULT_DIR)/$$case.def > $(SPARE_FAULT_DIR)/$$case.log 2>&1; then \
	    cat $(SPARE_FAULT_DIR)/$$case.log; echo "check-spare-fault: the check passed $$case"; exit 1; fi; \
	  grep -E "^check $$item +FAIL" $(SPARE_FAULT_DIR)/$$case.log \
	    || { cat $(SPARE_FAULT_DIR)/$$case.log; echo "check-spare-fault: $$case did not fail $$item"; exit 1; }; \
	  for other in $$(sed -n 's/^check \([a-z_]*\) *PASS.*/\1/p' $(SPARE_FAULT_DIR)/good.log); do \
	    if [ $$other != $$item ] && grep -qE "^check $$other +FAIL" $(SPARE_FAULT_DIR)/$$case.log; then \
	      echo "check-spare-fault: $$case also fails $$other"; fi; \
	  done; \
	done
	@echo "check-spare-fault: the check failed each planted fault on its item, as it must"

# Spare-cell map of the hand-off: instance, master, group, place, clock
# and tie net
$(SPARE_MAP): $(SPARE_BUILD)/final.def scripts/check_spare.py flow/settings/spare.tcl
	$(PYTHON) scripts/check_spare.py map --def $(SPARE_BUILD)/final.def --settings flow/settings/spare.tcl \
	  $(addprefix --lef ,$(SPARE_LEFS)) --out $@.new > $(SPARE_BUILD)/spare_map.log 2>&1 \
	  || { cat $(SPARE_BUILD)/spare_map.log; exit 1; }
	@mv -f $@.new $@
	@cat $(SPARE_BUILD)/spare_map.log

spare-map: $(SPARE_MAP)

# The macros of release 1.2 stand where those of release 1.0 stand.
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

MACRO_LAYOUT ?= $(SPARE_BUILD)/final.def

check-macros: $(BUILD)/final.odb
	@$(PYTHON) scripts/macro_places.py $(BUILD)/final.def $(MACRO_LAYOUT) $(SRAM_MASTERS)

# The check must fail on a layout with one macro moved by a site.
check-macros-fault: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/fault
	@awk '!done && / RM_IHPSG13_1P_512x64_c2_bm_bist .*\+ FIXED \( / { $$(NF-3) += 480; done = 1 } { print }' \
	  $(SPARE_BUILD)/final.def > $(BUILD)/fault/macro_moved.def
	@if $(PYTHON) scripts/macro_places.py $(BUILD)/final.def $(BUILD)/fault/macro_moved.def $(SRAM_MASTERS) \
	  > $(BUILD)/fault/macro_places.log 2>&1; then cat $(BUILD)/fault/macro_places.log; \
	  echo "check-macros-fault: the check passed a moved macro"; exit 1; fi
	@grep -E '^check macros FAIL' $(BUILD)/fault/macro_places.log
	@echo "check-macros-fault: the check failed as it must"

# The own checks on the layout of release 1.2: clock and trunk, floorplan
# with the macro places of release 1.0, scan shift with the chain order
# of its stitch, the four-state reset check on the patched RTL and the
# release 1.2 netlist, the spare cells, and the kept pin places
SPARE_SIM_DIR := build/simchecks_spare

spare-checks: $(SYNC_SRC)/applied
	@test -f $(SPARE_BUILD)/final.odb || { echo "spare-checks: no release 1.2 layout, run make spare-final"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory check-clock FINAL=$(SPARE_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final FINAL=$(SPARE_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-macros || status=1; \
	$(MAKE) --no-print-directory check-scan SIM_NETLIST=$(SPARE_BUILD)/final.v STITCH_LOG=$(SPARE_BUILD)/5_stitch/5_stitch.log \
	  SCAN_ORDER=$(SPARE_BUILD)/5_stitch_scan.def SIM_DIR=$(SPARE_SIM_DIR) || status=1; \
	$(MAKE) --no-print-directory check-reset-x DESIGN_JSON=$(SYNC_DESIGN) SIM_NETLIST=$(SPARE_BUILD)/final.v \
	  SIM_DIR=$(SPARE_SIM_DIR) || status=1; \
	$(MAKE) --no-print-directory check-spare || status=1; \
	$(MAKE) --no-print-directory check-spare-fault || status=1; \
	$(MAKE) --no-print-directory check-macros-fault || status=1; \
	$(MAKE) --no-print-directory check-pin-places || status=1; \
	exit $$status

# Hand-off set of release 1.2 with the spare-cell map. Its pins and pin
# order must be those of release 1.1, whose hand-off LEF is that of
# release 1.0; the obstructions change, and the comparison of the two
# abstracts says how.
SPARE_SIGNOFF_REPORT ?= build/signoff/$(SPARE)/report.json

spare-handoff: $(SPARE_MAP)
	$(MAKE) --no-print-directory handoff-set FINAL=$(SPARE_BUILD) CHAIN_ORDER=$(SPARE_BUILD)/5_stitch_scan.def \
	  CHAIN_ORDER_LOG=$(SPARE_BUILD)/5_stitch/5_stitch.log SIGNOFF_REPORT=$(SPARE_SIGNOFF_REPORT) \
	  HANDOFF_EXTRA='$(SPARE_MAP)|$(TOP)_spare_map.tsv|scripts/check_spare.py|$(SPARE_BUILD)/spare_map.log'
	@$(PYTHON) scripts/handoff_compare.py $(SYNC_BUILD)/handoff/MANIFEST.tsv $(SPARE_BUILD)/handoff/MANIFEST.tsv \
	  $(TOP)_pins.csv > $(SPARE_BUILD)/handoff_compare.txt || { cat $(SPARE_BUILD)/handoff_compare.txt; exit 1; }
	@$(PYTHON) scripts/lef_pins.py $(RELEASE_LEF) $(SPARE_BUILD)/handoff/$(TOP).lef >> $(SPARE_BUILD)/handoff_compare.txt \
	  || { cat $(SPARE_BUILD)/handoff_compare.txt; exit 1; }
	@$(KLAYOUT_PYTHON) scripts/abstract_fit.py compare $(RELEASE_LEF) $(SPARE_BUILD)/handoff/$(TOP).lef \
	  >> $(SPARE_BUILD)/handoff_compare.txt || { cat $(SPARE_BUILD)/handoff_compare.txt; exit 1; }
	@cat $(SPARE_BUILD)/handoff_compare.txt
	$(MAKE) --no-print-directory views-pessimism-fault check-lef-pins-fault

# The pin comparison must fail on the release 1.2 abstract with the first
# pin shape moved by 0.01 um.
check-lef-pins-fault:
	@mkdir -p $(BUILD)/fault
	@awk '/^ *PIN / { pin = 1 } pin && /^ *RECT / && !done { $$2 = sprintf("%.3f", $$2 + 0.01); done = 1 } { print }' \
	  $(SPARE_BUILD)/handoff/$(TOP).lef > $(BUILD)/fault/pin_moved.lef
	@cmp -s $(SPARE_BUILD)/handoff/$(TOP).lef $(BUILD)/fault/pin_moved.lef && { echo "check-lef-pins-fault: no pin moved"; exit 1; } || true
	@if $(PYTHON) scripts/lef_pins.py $(RELEASE_LEF) $(BUILD)/fault/pin_moved.lef > $(BUILD)/fault/lef_pins.log 2>&1; then \
	  cat $(BUILD)/fault/lef_pins.log; echo "check-lef-pins-fault: the check passed a moved pin"; exit 1; fi
	@grep -E '^check lef_pins FAIL' $(BUILD)/fault/lef_pins.log
	@echo "check-lef-pins-fault: the check failed as it must"

.PHONY: check-pin-places spare-place spare-final spare-picture check-spare check-spare-fault spare-map check-macros check-macros-fault spare-checks spare-handoff check-lef-pins-fault

# =============================================================================
# Release 1.3: conformal-layer blanking as a metal-only change
# =============================================================================

# The patches of eco_metal/ apply after those of eco/ to a copy of the
# frozen sources under the change's build folder.
METAL         := $(TOP)_metal
METAL_BUILD   := build/$(METAL)
METAL_SRC     := $(METAL_BUILD)/src
METAL_DESIGN  := eco_metal/design.json
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco_metal/*.patch))
METAL_RTL      = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN))

$(METAL_SRC)/inputs.sha: FORCE
	$(call stamp,$(METAL_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv))

$(METAL_SRC)/applied: $(METAL_SRC)/inputs.sha
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb $@
	cp -r rtl model tb $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	  patch -p1 -s -d $(METAL_SRC) < $$patch || { echo "metal: $$patch does not apply"; exit 1; }; \
	  echo "metal: applied $$patch"; \
	done
	@touch $@

metal-src: $(METAL_SRC)/applied

# Synthesis of the patched copy with the frozen settings
$(METAL_BUILD)/synth/inputs.sha: $(GRADE) $(METAL_SRC)/applied FORCE
	$(call stamp,$(METAL_DESIGN) $(METAL_RTL) $(SYNTH_SCRIPT) $(SDC_FILES) $(GRADE_OUT),$(SYNTH_VERSION))

$(METAL_BUILD)/synth/$(TOP).v: $(METAL_BUILD)/synth/inputs.sha
	$(call synth_run,$(METAL_BUILD)/synth,$(MAIN_SDC),$(METAL_RTL)) > $(METAL_BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(METAL_BUILD)/synth/synth.log; exit 1; }
	@grep -E '^(cells|area|clock)' $(METAL_BUILD)/synth/synth.log || true

metal-synth: $(METAL_BUILD)/synth/$(TOP).v

# The patched testbench, coverage and mutants on the patched RTL
metal-function: $(METAL_SRC)/applied
	signoff run signoff/$(METAL).toml --only $(CI_CHECKS) --out build/signoff/$(METAL)_function

.PHONY: metal-src metal-synth metal-function


# Hand mutants of the blanking logic, each of which the blanking runs of the
# patched testbench must catch (tests/mutants/metal/)
METAL_MUTANTS     := $(sort $(wildcard tests/mutants/metal/*.patch))
METAL_MUTANT_WORK ?= $(METAL_BUILD)/mutants
METAL_MUTANT_RUN  := +test=conformal_frames,conformal_illegal,conformal_resets,conformal_sustained
METAL_BENCH        = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(METAL_DESIGN))
METAL_PERIOD       = $(shell $(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(METAL_DESIGN))

# The patched sources run first and must pass. A mutant is caught when the
# run ends without BENCH PASS, or hangs.
metal-mutants: $(METAL_SRC)/applied
	@test -n "$(METAL_MUTANTS)" || { echo "metal-mutants: no patch in tests/mutants/metal"; exit 1; }
	@status=0; caught=0; \
	for patch in none $(METAL_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  copy=$(METAL_MUTANT_WORK)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp -r $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb $$copy/; \
	  if [ $$name != none ] && ! patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $$copy < $$patch; then \
	    echo "metal mutant $$name: does not apply to the patched sources"; status=1; continue; \
	  fi; \
	  if ! $(call bench_binary,$$copy/obj,kasane_rpu_tb,$(SIM_MACROS) $$copy/tb/models/sg13g2_slgcp_1.sv \
	       $(patsubst $(METAL_SRC)/%,$$copy/%,$(METAL_RTL) $(METAL_BENCH))) > $$copy/build.log 2>&1; then \
	    echo "metal mutant $$name: does not build, see $$copy/build.log"; status=1; continue; \
	  fi; \
	  timeout 600 $$copy/obj/bench $(METAL_MUTANT_RUN) +period_ns=$(METAL_PERIOD) > $$copy/run.log 2>&1; \
	  if grep -q '^BENCH PASS$$' $$copy/run.log && ! grep -qE '^BENCH FAIL|%Error' $$copy/run.log; then \
	    result=pass; \
	  else \
	    result=fail; \
	  fi; \
	  rm -rf $$copy/obj; \
	  if [ $$name = none ]; then \
	    test $$result = pass || { echo "metal mutants: the patched sources fail, see $$copy/run.log"; exit 1; }; \
	    echo "metal mutants: the patched sources pass"; \
	  elif [ $$result = fail ]; then \
	    caught=$$((caught + 1)); \
	    echo "metal mutant $$name: caught, $$(grep -m 1 -E '^BENCH (ERROR|MISMATCH)' $$copy/run.log | cut -c 1-160)"; \
	  else \
	    echo "metal mutant $$name: survived"; status=1; \
	  fi; \
	done; \
	echo "metal mutants: $$caught of $(words $(METAL_MUTANTS)) caught"; \
	exit $$status

# The active bit reset to 1: the ports cannot show it, because after
# pix_rst_n the timing starts again only through a CTRL write and a
# COMMIT, which write the bit first. No run can catch it, so this target
# fails while it survives, as a listed miss.
metal-mutants-open:
	$(MAKE) --no-print-directory metal-mutants METAL_MUTANTS="$(sort $(wildcard tests/mutants/metal_open/*.patch))" \
	  METAL_MUTANT_WORK=$(METAL_BUILD)/mutants_open

.PHONY: metal-mutants metal-mutants-open

# Change file: each new function mapped to spare cells of the release 1.2
# layout, each pin cut and joined, found by comparing the syntheses of
# release 1.1 and release 1.3 with that layout
METAL_ECO     := $(METAL_BUILD)/eco
METAL_CHANGE  := $(METAL_ECO)/change.txt
METAL_LEFS    := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
METAL_MACRO_LEFS := $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                 $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
METAL_TRIES   := 1 2 3 4 5 6
SPARE_LEF     := $(SPARE_BUILD)/views/$(TOP).lef

# The abstract of release 1.2, against which the release 1.3 layout is
# held for its hand-off
spare-lef: $(SPARE_BUILD)/final.odb
	@$(MAKE) --no-print-directory $(SPARE_LEF) FINAL=$(SPARE_BUILD)

$(METAL_ECO)/change.sha: $(SPARE_BUILD)/final.odb $(SPARE_MAP) $(METAL_BUILD)/synth/$(TOP).v $(SYNC_BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$(SPARE_BUILD)/final.def $(SPARE_BUILD)/final.v $(SPARE_MAP) $(METAL_BUILD)/synth/$(TOP).v \
	  $(SYNC_BUILD)/synth/$(TOP).v scripts/eco_spare.py scripts/eco_patch.py scripts/eco_metal_def.py)

$(METAL_CHANGE): $(METAL_ECO)/change.sha $(SPARE_MAP)
	$(PYTHON) scripts/eco_spare.py --liberty $(SYNC_LIBS) --layout $(SPARE_BUILD)/final.v \
	  --def $(SPARE_BUILD)/final.def --map $(SPARE_MAP) --synth $(METAL_BUILD)/synth/$(TOP).v \
	  --base-synth $(SYNC_BUILD)/synth/$(TOP).v $(addprefix --lef ,$(METAL_LEFS) $(METAL_MACRO_LEFS)) \
	  --change $@.new --report $(METAL_ECO)/change.rpt
	@mv -f $@.new $@

metal-change: $(METAL_CHANGE)

# Layout: the change applied to the routed release 1.2 layout with only
# stubs removed (scripts/eco_metal_def.py), the new branches routed with
# every other wire held (flow/eco_metal_route.tcl) and put in
# (scripts/eco_metal_splice.py), and the whole layout checked
# (flow/eco_metal_finish.tcl). A branch end that the router cannot reach,
# or that leaves a marker, is moved to the next node of its net's wire in
# the next try.
METAL_TRY_DIR := $(METAL_ECO)/tries

$(METAL_BUILD)/final.sha: $(METAL_CHANGE) FORCE
	$(call stamp,$(METAL_CHANGE) $(SPARE_BUILD)/final.def scripts/eco_metal_def.py scripts/eco_metal_splice.py \
	  scripts/eco_metal_avoid.py flow/eco_metal_route.tcl flow/eco_metal_finish.tcl flow/settings/eco_metal.tcl \
	  flow/trunk_wire.tcl $(ROUTE_COMMON),$(PNR_VERSION))

$(METAL_BUILD)/final.odb: $(METAL_BUILD)/final.sha
	@rm -rf $(METAL_TRY_DIR) && mkdir -p $(METAL_TRY_DIR) && : > $(METAL_TRY_DIR)/avoid.tsv
	@grep -i '^via ' $(PLATFORM)/lef/sg13g2_tech.lef | awk '{print $$2}' > $(METAL_TRY_DIR)/tech_vias.txt
	@done=0; for try in $(METAL_TRIES); do \
	  dir=$(METAL_TRY_DIR)/try$$try; mkdir -p $$dir; \
	  $(PYTHON) scripts/eco_metal_def.py --def $(SPARE_BUILD)/final.def --change $(METAL_CHANGE) \
	    $(addprefix --lef ,$(METAL_LEFS)) --avoid $(METAL_TRY_DIR)/avoid.tsv --out $$dir/connected.def \
	    --taps $$dir/taps.tsv --nets $$dir/nets.txt > $$dir/connect.log || { cat $$dir/connect.log; exit 1; }; \
	  if ! $(FLOW_ENV) FLOW_STAGE_DIR=$$dir FLOW_ECO_FROM=$$dir/connected.def FLOW_ECO_NETS=$$dir/nets.txt \
	    FLOW_ECO_TAPS=$$dir/taps.tsv FLOW_ECO_TO=$$dir/routed.def \
	    $(call pnr_run,flow/eco_metal_route.tcl,$$dir/route.log) > /dev/null 2>&1; then \
	    $(PYTHON) scripts/eco_metal_avoid.py $$dir/route.log $$dir/taps.tsv $(METAL_TRY_DIR)/avoid.tsv \
	      || { tail -20 $$dir/route.log; exit 1; }; \
	    echo "metal: try $$try, a branch end out of the router's reach"; continue; fi; \
	  grep -E '^eco_metal_route: [0-9]' $$dir/route.log; \
	  $(PYTHON) scripts/eco_metal_splice.py $$dir/connected.def $$dir/routed.def $$dir/routed.def.nets \
	    $(METAL_TRY_DIR)/tech_vias.txt $$dir/spliced.def || exit 1; \
	  if ! $(FLOW_ENV) FLOW_STAGE_DIR=$$dir FLOW_ECO_FROM=$$dir/spliced.def FLOW_ECO_TO=$$dir/final \
	    $(call pnr_run,flow/eco_metal_finish.tcl,$$dir/finish.log) > /dev/null 2>&1; then \
	    grep -E '^eco_metal_finish:' $$dir/finish.log; \
	    $(PYTHON) scripts/eco_metal_avoid.py $$dir/drc_check_metal.rpt $$dir/taps.tsv $(METAL_TRY_DIR)/avoid.tsv \
	      || { tail -20 $$dir/finish.log; exit 1; }; \
	    echo "metal: try $$try left router markers at branch ends"; continue; fi; \
	  grep -E '^eco_metal_finish:' $$dir/finish.log; \
	  grep -E '^eco_metal_def: [0-9]' $$dir/connect.log; \
	  cp $$dir/connected.def.stubs $(METAL_ECO)/stubs.tsv; \
	  cp $$dir/taps.tsv $(METAL_ECO)/taps.tsv; cp $$dir/nets.txt $(METAL_ECO)/nets.txt; \
	  cp $$dir/final.def $(METAL_BUILD)/final.def; cp $$dir/final.v $(METAL_BUILD)/final.v; \
	  cp $$dir/final.odb $(METAL_BUILD)/final.odb; \
	  echo "metal: layout from try $$try"; done=1; break; \
	done; test $$done = 1 || { echo "metal: no clean layout after $(words $(METAL_TRIES)) tries"; exit 1; }

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(METAL_BUILD)/final.def -rd output=$@.new -rd top=$(TOP) \
	  -rd platform=$(PLATFORM) -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
	  > $(METAL_BUILD)/gds.log 2>&1 || { tail -20 $(METAL_BUILD)/gds.log; exit 1; }
	@mv -f $@.new $@
	@grep -E '^gds:' $(METAL_BUILD)/gds.log

# The changed area: the used spare cells and the wires of every net of
# the change, with the top straps hidden
$(METAL_BUILD)/metal.png: $(METAL_BUILD)/final.odb flow/picture_metal.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(METAL_BUILD)/final.def FLOW_ECO_CHANGE=$(METAL_CHANGE) FLOW_PICTURE=$@ \
	  FLOW_RESOLUTION=1.2 openroad -no_init -exit -log $(METAL_BUILD)/picture_metal.log flow/picture_metal.tcl > /dev/null 2>&1 \
	  || { tail -20 $(METAL_BUILD)/picture_metal.log; exit 1; }
	@grep -E '^picture:' $(METAL_BUILD)/picture_metal.log

metal-final: $(METAL_BUILD)/final.gds $(METAL_BUILD)/metal.png

.PHONY: metal-change metal-final
# =============================================================================
# Release 1.3: spare-cell check
# =============================================================================

# The release 1.2 check on the metal-only layout, with its change file.
# Every used spare is held to the file, every unused one to the release
# 1.2 rules, and the reach is measured over the unused spares alone. The
# chain order and the spare clock table are those of release 1.2, because
# the change keeps both.

METAL_DEF           = $(METAL_BUILD)/final.def
METAL_DONT_TOUCH    = $(METAL_BUILD)/final_dont_touch.tsv
METAL_MAP          := $(METAL_BUILD)/$(TOP)_metal_map.tsv
METAL_CHECK_DIR    := $(METAL_BUILD)/checks
METAL_FAULT_DIR    := $(METAL_BUILD)/fault/spare
METAL_SPARE_CHECK   = $(PYTHON) scripts/check_spare.py check --scan-def $(SPARE_SCAN_DEF) --clocks $(SPARE_CLOCKS) \
                      --dont-touch $(METAL_DONT_TOUCH) --settings flow/settings/spare.tcl $(addprefix --lef ,$(SPARE_LEFS))

# dont_touch marks of the spare cells in the metal-only database
$(METAL_DONT_TOUCH): $(METAL_BUILD)/final.odb flow/spare_report.tcl
	FLOW_ODB=$< FLOW_SPARE_REPORT=$@.new \
	  $(call pnr_run,flow/spare_report.tcl,$(METAL_BUILD)/spare_report_final.log) > /dev/null 2>&1 \
	  || { tail -20 $(METAL_BUILD)/spare_report_final.log; exit 1; }
	@mv -f $@.new $@
	@grep -E '^spare:' $(METAL_BUILD)/spare_report_final.log

check-metal-spare: $(METAL_DONT_TOUCH)
	@mkdir -p $(METAL_CHECK_DIR)
	@status=0; $(METAL_SPARE_CHECK) --def $(METAL_DEF) --change $(METAL_CHANGE) > $(METAL_CHECK_DIR)/check_spare.log 2>&1 \
	  || status=$$?; \
	cat $(METAL_CHECK_DIR)/check_spare.log; exit $$status

# Each planted fault must fail its item: both flops of one group used
# (design review M2), a used pin left on its tie net, and an unused gate
# joined to a net of the change. The faults are built from the good
# layout and change file, each case with a change file of its own. Other
# items that a fault fails are listed.
METAL_SPARE_FAULTS := both_flops:used_flops still_tied:used unused_joined:ties

check-metal-spare-fault: $(METAL_DONT_TOUCH)
	@mkdir -p $(METAL_FAULT_DIR)
	@$(METAL_SPARE_CHECK) --def $(METAL_DEF) --change $(METAL_CHANGE) > $(METAL_FAULT_DIR)/good.log 2>&1 || true
	@for fault in $(METAL_SPARE_FAULTS); do \
	  item=$${fault##*:}; \
	  grep -qE "^check $$item +PASS" $(METAL_FAULT_DIR)/good.log \
	    || { cat $(METAL_FAULT_DIR)/good.log; echo "check-metal-spare-fault: the good layout does not pass $$item"; exit 1; }; \
	done
	$(PYTHON) tests/cases/spare_faults.py $(METAL_DEF) $(METAL_FAULT_DIR) --change $(METAL_CHANGE) \
	  --settings flow/settings/spare.tcl $(addprefix --lef ,$(SPARE_LEFS))
	@for fault in $(METAL_SPARE_FAULTS); do \
	  case=$${fault%%:*}; item=$${fault##*:}; \
	  if $(METAL_SPARE_CHECK) --def $(METAL_FAULT_DIR)/$$case.def --change $(METAL_FAULT_DIR)/$$case.txt \
	    > $(METAL_FAULT_DIR)/$$case.log 2>&1; then \
	    cat $(METAL_FAULT_DIR)/$$case.log; echo "check-metal-spare-fault: the check passed $$case"; exit 1; fi; \
	  grep -E "^check $$item +FAIL" $(METAL_FAULT_DIR)/$$case.log \
	    || { cat $(METAL_FAULT_DIR)/$$case.log; echo "check-metal-spare-fault: $$case did not fail $$item"; exit 1; }; \
	  for other in $$(sed -n 's/^check \([a-z_]*\) *PASS.*/\1/p' $(METAL_FAULT_DIR)/good.log); do \
	    if [ $$other != $$item ] && grep -qE "^check $$other +FAIL" $(METAL_FAULT_DIR)/$$case.log; then \
	      echo "check-metal-spare-fault: $$case also fails $$other"; fi; \
	  done; \
	done
	@echo "check-metal-spare-fault: the check failed each planted fault on its item, as it must"

# Spare-cell map of the release 1.3 hand-off: the release 1.2 columns, the
# function of each used cell, and the reach left for the next change
$(METAL_MAP): $(METAL_DEF) $(METAL_CHANGE) scripts/check_spare.py flow/settings/spare.tcl
	$(PYTHON) scripts/check_spare.py map --def $(METAL_DEF) --change $(METAL_CHANGE) --settings flow/settings/spare.tcl \
	  $(addprefix --lef ,$(SPARE_LEFS)) --out $@.new > $(METAL_BUILD)/spare_map.log 2>&1 \
	  || { cat $(METAL_BUILD)/spare_map.log; exit 1; }
	@mv -f $@.new $@
	@cat $(METAL_BUILD)/spare_map.log

metal-map: $(METAL_MAP)

.PHONY: check-metal-spare check-metal-spare-fault metal-map

# Wires kept by the change (design review M3): every shape of a touched
# net but the stubs of its cut pins, and new shapes on Metal1 to Metal4
# and Via1 to Via3 alone
METAL_KEEP = $(PYTHON) scripts/check_metal_keep.py --start $(SPARE_BUILD)/final.def --stubs $(METAL_ECO)/stubs.tsv \
             $(addprefix --lef ,$(METAL_LEFS))

check-metal-keep: $(METAL_BUILD)/final.odb
	@$(METAL_KEEP) --final $(METAL_BUILD)/final.def

# A touched net with a Metal5 branch, and one without a Metal5 wire, must
# each fail its item.
check-metal-keep-fault: $(METAL_BUILD)/final.odb
	@$(PYTHON) tests/cases/metal_keep_faults.py $(METAL_BUILD)/final.def u_pose_fusion.seeded $(METAL_BUILD)/fault/keep
	@for fault in metal5_branch:layers metal5_lost:kept; do \
	  case=$${fault%%:*}; item=$${fault##*:}; \
	  if $(METAL_KEEP) --final $(METAL_BUILD)/fault/keep/$$case.def > $(METAL_BUILD)/fault/keep/$$case.log 2>&1; then \
	    cat $(METAL_BUILD)/fault/keep/$$case.log; echo "check-metal-keep-fault: the check passed $$case"; exit 1; fi; \
	  grep -E "^check $$item +FAIL" $(METAL_BUILD)/fault/keep/$$case.log \
	    || { cat $(METAL_BUILD)/fault/keep/$$case.log; echo "check-metal-keep-fault: $$case did not fail $$item"; exit 1; }; \
	done
	@echo "check-metal-keep-fault: the check failed each planted fault on its item, as it must"

.PHONY: check-metal-keep check-metal-keep-fault

# Every shape of the release 1.3 layout, unbloated, with the metal of its
# signal vias, against the abstract of release 1.2, which the release 1.3
# set hands off unchanged
METAL_ABSTRACT_RAW := $(METAL_ECO)/abstract_raw.lef $(METAL_ECO)/abstract_vias.tsv

$(METAL_ECO)/abstract_raw.lef: $(METAL_BUILD)/final.odb flow/abstract_raw.tcl
	$(FLOW_ENV) FLOW_STAGE_DIR=$(METAL_ECO) FLOW_ECO_FROM=$(METAL_BUILD)/final.odb FLOW_ABSTRACT_RAW=$@.new \
	  FLOW_ABSTRACT_VIAS=$(METAL_ECO)/abstract_vias.tsv \
	  $(call pnr_run,flow/abstract_raw.tcl,$(METAL_ECO)/abstract_raw.log) > /dev/null 2>&1 \
	  || { tail -20 $(METAL_ECO)/abstract_raw.log; exit 1; }
	@mv -f $@.new $@

check-metal-abstract: $(METAL_ECO)/abstract_raw.lef spare-lef
	@$(KLAYOUT_PYTHON) scripts/abstract_fit.py check $(SPARE_LEF) $(METAL_ABSTRACT_RAW) \
	  > $(METAL_ECO)/abstract_check.log 2>&1 || { cat $(METAL_ECO)/abstract_check.log; exit 1; }
	@cat $(METAL_ECO)/abstract_check.log

.PHONY: check-metal-abstract

# The own checks on the layout of release 1.3: clock and trunk, floorplan
# with the macro places of release 1.0, scan shift with the chain order of
# release 1.2, the four-state reset check on the release 1.3 RTL and
# netlist, the spare cells with the change file, the kept wires and the
# mask list, each with its faults
METAL_SIM_DIR := build/simchecks_metal

metal-checks: $(METAL_SRC)/applied
	@test -f $(METAL_BUILD)/final.odb || { echo "metal-checks: no release 1.3 layout, run make metal-final"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory check-clock FINAL=$(METAL_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final FINAL=$(METAL_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-macros MACRO_LAYOUT=$(METAL_BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory check-scan SIM_NETLIST=$(METAL_BUILD)/final.v STITCH_LOG=$(SPARE_BUILD)/5_stitch/5_stitch.log \
	  SCAN_ORDER=$(SPARE_BUILD)/5_stitch_scan.def SIM_DIR=$(METAL_SIM_DIR) || status=1; \
	$(MAKE) --no-print-directory check-reset-x DESIGN_JSON=$(METAL_DESIGN) SIM_NETLIST=$(METAL_BUILD)/final.v \
	  SIM_DIR=$(METAL_SIM_DIR) || status=1; \
	$(MAKE) --no-print-directory check-metal-spare check-metal-spare-fault || status=1; \
	$(MAKE) --no-print-directory check-metal-keep check-metal-keep-fault || status=1; \
	$(MAKE) --no-print-directory check-masks check-masks-fault || status=1; \
	exit $$status

.PHONY: metal-checks

# Layer-by-layer comparison of the release 1.2 and 1.3 GDS. Only Metal1 to
# Metal4 and Via1 to Via3 may differ, and every cell instance, the top cell
# and the die box must be those of release 1.2.
MASK_LIST       := $(METAL_BUILD)/mask_list.tsv
MASK_FAULT_DIR  ?= $(METAL_BUILD)/fault/mask
MASK_FAULT_CELL := spare_g01_nand0
MASK_CHECK       = $(KLAYOUT_PYTHON) scripts/mask_list.py

check-masks:
	@test -f $(SPARE_BUILD)/final.gds || { echo "check-masks: no release 1.2 GDS, run make spare-final"; exit 1; }
	@test -f $(METAL_BUILD)/final.gds || { echo "check-masks: no release 1.3 GDS, run make metal-final"; exit 1; }
	@status=0; $(MASK_CHECK) $(SPARE_BUILD)/final.gds $(METAL_BUILD)/final.gds --out $(MASK_LIST) \
	  > $(METAL_BUILD)/mask_list.log 2>&1 || status=$$?; \
	cat $(METAL_BUILD)/mask_list.log; exit $$status

# The release 1.2 GDS with one spare cell moved by a site and one Metal5
# path widened must fail, naming the cell, Metal5 and the base layers of
# the cell. The release 1.2 GDS against itself must pass with no layer
# changed, and with one Metal3 path widened it must pass with Metal3
# alone listed.
check-masks-fault:
	@test -f $(SPARE_BUILD)/final.gds || { echo "check-masks-fault: no release 1.2 GDS, run make spare-final"; exit 1; }
	@mkdir -p $(MASK_FAULT_DIR)
	$(KLAYOUT_PYTHON) tests/cases/mask_faults.py $(SPARE_BUILD)/final.gds $(MASK_FAULT_DIR) --cell $(MASK_FAULT_CELL)

	@if $(MASK_CHECK) $(SPARE_BUILD)/final.gds $(MASK_FAULT_DIR)/moved_cell_metal5.gds --out $(MASK_FAULT_DIR)/moved_cell_metal5.tsv \
	  > $(MASK_FAULT_DIR)/moved_cell_metal5.log 2>&1; then \
	  cat $(MASK_FAULT_DIR)/moved_cell_metal5.log; echo "check-masks-fault: the check passed a moved cell and a wider Metal5 path"; exit 1; fi
	@cat $(MASK_FAULT_DIR)/moved_cell_metal5.log
	@grep -q '^check mask_list FAIL' $(MASK_FAULT_DIR)/moved_cell_metal5.log \
	  || { echo "check-masks-fault: no FAIL verdict for the moved cell"; exit 1; }
	@grep -qE '^problem +instance $(MASK_FAULT_CELL) .* moved' $(MASK_FAULT_DIR)/moved_cell_metal5.log \
	  || { echo "check-masks-fault: the moved cell $(MASK_FAULT_CELL) is not named"; exit 1; }
	@for layer in Metal5 Activ GatPoly Cont; do \
	  grep -qE "^differs +$$layer\.drawing .* FROZEN" $(MASK_FAULT_DIR)/moved_cell_metal5.log \
	    || { echo "check-masks-fault: $$layer is not named as changed"; exit 1; }; \
	done

	@$(MASK_CHECK) $(SPARE_BUILD)/final.gds $(SPARE_BUILD)/final.gds --out $(MASK_FAULT_DIR)/same.tsv \
	  > $(MASK_FAULT_DIR)/same.log 2>&1 \
	  || { cat $(MASK_FAULT_DIR)/same.log; echo "check-masks-fault: the release 1.2 GDS fails against itself"; exit 1; }
	@cat $(MASK_FAULT_DIR)/same.log
	@! grep -q '^differs' $(MASK_FAULT_DIR)/same.log \
	  || { echo "check-masks-fault: the release 1.2 GDS differs from itself"; exit 1; }

	@$(MASK_CHECK) $(SPARE_BUILD)/final.gds $(MASK_FAULT_DIR)/metal3.gds --out $(MASK_FAULT_DIR)/metal3.tsv \
	  > $(MASK_FAULT_DIR)/metal3.log 2>&1 \
	  || { cat $(MASK_FAULT_DIR)/metal3.log; echo "check-masks-fault: the check failed a Metal3 change"; exit 1; }
	@cat $(MASK_FAULT_DIR)/metal3.log
	@test "$$(grep -c '^differs' $(MASK_FAULT_DIR)/metal3.log)" = 1 \
	  && grep -qE '^differs +Metal3\.drawing .* allowed' $(MASK_FAULT_DIR)/metal3.log \
	  || { echo "check-masks-fault: the Metal3 change is not listed as the one changed mask"; exit 1; }
	@echo "check-masks-fault: the check failed the moved cell and Metal5, and passed the same GDS and Metal3, as it must"

.PHONY: check-masks check-masks-fault

# Slack through every net that the change touched, release 1.2 against
# release 1.3, from the views of each layout
METAL_PATHS     := $(METAL_BUILD)/paths
METAL_PATH_RUNS := func_aged:slow func_aged:fast func_fresh:fast shift_aged:slow shift_aged:fast

metal-paths: $(METAL_BUILD)/final.odb
	@mkdir -p $(METAL_PATHS)
	@cut -f1 $(METAL_ECO)/nets.txt > $(METAL_PATHS)/nets.txt
	@for release in 1.2:$(SPARE_BUILD) 1.3:$(METAL_BUILD); do \
	  name=$${release%%:*}; dir=$${release#*:}; \
	  $(MAKE) --no-print-directory FINAL=$$dir $$dir/views/$(TOP).v $$dir/views/$(TOP)_slow.spef $$dir/views/$(TOP)_fast.spef \
	    $(foreach run,$(METAL_PATH_RUNS),$$dir/views/$(TOP)_$(subst :,_,$(run)).sdc) || exit 1; \
	  for run in $(METAL_PATH_RUNS); do \
	    mode=$${run%%:*}; corner=$${run#*:}; out=$(METAL_PATHS)/$${name}_$${mode}_$$corner; \
	    FLOW_SETTINGS=flow/settings PATHS_CORNER=$$corner PATHS_NETLIST=$$dir/views/$(TOP).v \
	      PATHS_SPEF=$$dir/views/$(TOP)_$$corner.spef PATHS_SDC=$$dir/views/$(TOP)_$${mode}_$$corner.sdc \
	      PATHS_NETS=$(METAL_PATHS)/nets.txt PATHS_OUT=$$out.tsv \
	      openroad -no_init -threads $(VIEWS_THREADS) -exit -log $$out.log scripts/metal_paths.tcl > /dev/null 2>&1 \
	      || { tail -20 $$out.log; exit 1; }; \
	  done; \
	done
	@$(PYTHON) scripts/metal_paths_table.py $(METAL_PATHS) $(METAL_PATH_RUNS) > $(METAL_PATHS)/paths.txt; \
	  status=$$?; cat $(METAL_PATHS)/paths.txt; exit $$status

.PHONY: metal-paths

# Hand-off set of release 1.3. Its pin order and chain order are those of
# release 1.2, which the manifests show by checksum. Its constraints of
# each mode and corner differ from those of release 1.2 at most in the
# reference pin of the port budgets, the register at the mean clock
# arrival of each layout (scripts/sdc_reference.py), and the manifest
# names each that does. Its LEF is that of release 1.2 where every
# shape of the release 1.3 layout lies inside that abstract
# (check-metal-abstract). Otherwise the set takes the release 1.2 LEF with
# the obstructions of the abstract written from the new layout, which the
# new layout must fit, the manifest names it as changed with the reason,
# and the change of its obstructions is reported layer by layer. The change
# file, the spare-cell map with the used cells and the reach left, and the
# mask list go with it.
METAL_SIGNOFF_REPORT ?= build/signoff/$(METAL)/report.json
METAL_HANDOFF_SAME   := $(TOP)_pins.csv $(TOP)_scan_chains.def
METAL_NOTES          := $(METAL_BUILD)/handoff_notes.tsv
METAL_LEF            := $(METAL_BUILD)/handoff_lef/$(TOP).lef
METAL_HANDOFF_EXTRA   = $(METAL_CHANGE)|$(TOP)_metal_change.txt|scripts/eco_spare.py|$(METAL_ECO)/change.rpt \
                        $(METAL_MAP)|$(TOP)_metal_map.tsv|scripts/check_spare.py|$(METAL_BUILD)/spare_map.log \
                        $(METAL_BUILD)/mask_list.tsv|$(TOP)_mask_list.tsv|scripts/mask_list.py|$(METAL_BUILD)/mask_list.log

metal-handoff: $(METAL_MAP)
	$(MAKE) --no-print-directory check-masks
	$(MAKE) --no-print-directory views FINAL=$(METAL_BUILD) SIGNOFF_REPORT=$(METAL_SIGNOFF_REPORT)
	@test -f $(SPARE_BUILD)/handoff/MANIFEST.tsv || { echo "metal-handoff: no release 1.2 set, run make spare-handoff"; exit 1; }
	$(PYTHON) scripts/sdc_reference.py $(SPARE_BUILD)/handoff $(METAL_BUILD)/views \
	  $(foreach run,$(ARCS_RUNS),$(TOP)_$(run).sdc) > $(METAL_NOTES).sdc
	@if $(MAKE) --no-print-directory check-metal-abstract; then \
	  cp $(METAL_NOTES).sdc $(METAL_NOTES); \
	  HANDOFF_NOTES=$(METAL_NOTES) $(MAKE) --no-print-directory handoff-set FINAL=$(METAL_BUILD) \
	    CHAIN_ORDER=$(SPARE_BUILD)/5_stitch_scan.def CHAIN_ORDER_LOG=$(SPARE_BUILD)/5_stitch/5_stitch.log \
	    HANDOFF_LEF=$(SPARE_LEF) HANDOFF_LEF_MAKER=scripts/abstract_fit.py HANDOFF_LEF_LOG=$(METAL_ECO)/abstract_check.log \
	    SIGNOFF_REPORT=$(METAL_SIGNOFF_REPORT) HANDOFF_EXTRA='$(METAL_HANDOFF_EXTRA)' || exit 1; \
	  same="$(TOP).lef"; \
	else \
	  printf '%s\t%s\n' $(TOP).lef "new obstructions: branches of the change lie outside those of the release 1.2 LEF on $$(sed -n 's/^\(Metal[0-9]\) *\([1-9][0-9]*\) shapes outside.*/\1/p' $(METAL_ECO)/abstract_check.log | paste -sd, -) (see $(TOP)_lef_change.txt); the release 1.2 LEF with the obstructions of the new layout, so its size, pins, pin order and pin shapes are those of release 1.2" \
	    | cat - $(METAL_NOTES).sdc > $(METAL_NOTES); mkdir -p $(dir $(METAL_LEF)); \
	  { cat $(METAL_ECO)/abstract_check.log; \
	    $(PYTHON) scripts/lef_obs_splice.py $(SPARE_LEF) $(METAL_BUILD)/views/$(TOP).lef $(METAL_LEF) || exit 1; \
	    $(PYTHON) scripts/lef_pins.py $(SPARE_LEF) $(METAL_LEF) || exit 1; \
	    $(KLAYOUT_PYTHON) scripts/abstract_fit.py check $(METAL_LEF) $(METAL_ABSTRACT_RAW) || exit 1; \
	    $(KLAYOUT_PYTHON) scripts/abstract_fit.py compare $(SPARE_LEF) $(METAL_LEF) || exit 1; \
	  } > $(METAL_BUILD)/lef_change.txt || { cat $(METAL_BUILD)/lef_change.txt; exit 1; }; \
	  HANDOFF_NOTES=$(METAL_NOTES) $(MAKE) --no-print-directory handoff-set FINAL=$(METAL_BUILD) \
	    CHAIN_ORDER=$(SPARE_BUILD)/5_stitch_scan.def CHAIN_ORDER_LOG=$(SPARE_BUILD)/5_stitch/5_stitch.log \
	    HANDOFF_LEF=$(METAL_LEF) HANDOFF_LEF_MAKER=scripts/lef_obs_splice.py HANDOFF_LEF_LOG=$(METAL_BUILD)/lef_change.txt \
	    SIGNOFF_REPORT=$(METAL_SIGNOFF_REPORT) \
	    HANDOFF_EXTRA='$(METAL_HANDOFF_EXTRA) $(METAL_BUILD)/lef_change.txt|$(TOP)_lef_change.txt|scripts/abstract_fit.py|$(METAL_ECO)/abstract_check.log' \
	    || exit 1; \
	  same=""; \
	fi; \
	$(PYTHON) scripts/handoff_compare.py $(SPARE_BUILD)/handoff/MANIFEST.tsv $(METAL_BUILD)/handoff/MANIFEST.tsv \
	  $(METAL_HANDOFF_SAME) $$same > $(METAL_BUILD)/handoff_compare.txt || { cat $(METAL_BUILD)/handoff_compare.txt; exit 1; }; \
	cat $(METAL_BUILD)/handoff_compare.txt; grep '^# changed' $(METAL_BUILD)/handoff/MANIFEST.tsv || true
	$(MAKE) --no-print-directory check-sdc-reference-fault

# The comparison must fail on a release 1.3 constraint file with one
# input delay changed.
check-sdc-reference-fault:
	@mkdir -p $(METAL_BUILD)/fault/sdc
	@sed '0,/-max -add_delay/s/3\.900000 -clock/3.950000 -clock/' $(METAL_BUILD)/views/$(TOP)_func_aged_slow.sdc \
	  > $(METAL_BUILD)/fault/sdc/$(TOP)_func_aged_slow.sdc
	@cmp -s $(METAL_BUILD)/views/$(TOP)_func_aged_slow.sdc $(METAL_BUILD)/fault/sdc/$(TOP)_func_aged_slow.sdc \
	  && { echo "check-sdc-reference-fault: no delay changed"; exit 1; } || true
	@if $(PYTHON) scripts/sdc_reference.py $(SPARE_BUILD)/handoff $(METAL_BUILD)/fault/sdc $(TOP)_func_aged_slow.sdc \
	  > $(METAL_BUILD)/fault/sdc/check.log 2>&1; then \
	  cat $(METAL_BUILD)/fault/sdc/check.log; echo "check-sdc-reference-fault: the check passed a changed delay"; exit 1; fi
	@cat $(METAL_BUILD)/fault/sdc/check.log
	@echo "check-sdc-reference-fault: the check failed as it must"

.PHONY: metal-handoff check-sdc-reference-fault

# The derivation on the placed release 1.2 layout, for the landing checks,
# which build release 1.2 to placement only. It holds no routes, so the
# check that a cut pin's tie wires leave it reachable passes every cell,
# and the change can differ from that of the routed layout in which cell
# of a group it takes.
METAL_PLACED := $(METAL_BUILD)/eco_placed

metal-change-placed: $(METAL_BUILD)/synth/$(TOP).v $(SYNC_BUILD)/synth/$(TOP).v
	@test -f $(SPARE_BUILD)/6_placed.def || { echo "metal-change-placed: no placed release 1.2 layout"; exit 1; }
	@mkdir -p $(METAL_PLACED)
	$(PYTHON) scripts/check_spare.py map --def $(SPARE_BUILD)/6_placed.def --settings flow/settings/spare.tcl \
	  $(addprefix --lef ,$(SPARE_LEFS)) --out $(METAL_PLACED)/map.tsv > $(METAL_PLACED)/map.log 2>&1 \
	  || { cat $(METAL_PLACED)/map.log; exit 1; }
	$(PYTHON) scripts/eco_spare.py --liberty $(SYNC_LIBS) --layout $(SPARE_BUILD)/6_placed.v \
	  --def $(SPARE_BUILD)/6_placed.def --map $(METAL_PLACED)/map.tsv --synth $(METAL_BUILD)/synth/$(TOP).v \
	  --base-synth $(SYNC_BUILD)/synth/$(TOP).v $(addprefix --lef ,$(METAL_LEFS) $(METAL_MACRO_LEFS)) \
	  --change $(METAL_PLACED)/change.txt --report $(METAL_PLACED)/change.rpt

.PHONY: metal-change-placed

# =============================================================================
# Release 1.4: band-read gating, a new layout of the release 1.3 function
# =============================================================================

# The patches of eco_power/ apply after those of eco/ and eco_metal/ to a
# copy of the frozen sources under the release's build folder.
POWER         := $(TOP)_power
POWER_BUILD   := build/$(POWER)
POWER_SRC     := $(POWER_BUILD)/src
POWER_DESIGN  := eco_power/design.json
POWER_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco_power/*.patch))
POWER_RTL      = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(POWER_DESIGN))
POWER_BENCH    = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(POWER_DESIGN))

$(POWER_SRC)/inputs.sha: FORCE
	$(call stamp,$(POWER_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv))

$(POWER_SRC)/applied: $(POWER_SRC)/inputs.sha
	@rm -rf $(POWER_SRC)/rtl $(POWER_SRC)/model $(POWER_SRC)/tb $@
	cp -r rtl model tb $(POWER_SRC)/
	@for patch in $(POWER_PATCHES); do \
	  patch -p1 -s -d $(POWER_SRC) < $$patch || { echo "power: $$patch does not apply"; exit 1; }; \
	  echo "power: applied $$patch"; \
	done
	@touch $@

power-src: $(POWER_SRC)/applied

# Synthesis of the patched copy with the frozen settings. The layout's own
# make call sees the same rule under BUILD, with the release's design file.
ifneq ($(BUILD),$(POWER_BUILD))
$(POWER_BUILD)/synth/inputs.sha: $(GRADE) $(POWER_SRC)/applied FORCE
	$(call stamp,$(POWER_DESIGN) $(POWER_RTL) $(SYNTH_SCRIPT) $(SDC_FILES) $(GRADE_OUT),$(SYNTH_VERSION))

$(POWER_BUILD)/synth/$(TOP).v: $(POWER_BUILD)/synth/inputs.sha
	$(call synth_run,$(POWER_BUILD)/synth,$(MAIN_SDC),$(POWER_RTL)) > $(POWER_BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(POWER_BUILD)/synth/synth.log; exit 1; }
	@grep -E '^(cells|area|clock)' $(POWER_BUILD)/synth/synth.log || true
endif

power-synth: $(POWER_BUILD)/synth/$(TOP).v

# The locked testbench with the release 1.4 additions, coverage and the
# sign-off's mutants on the patched RTL
power-function: $(POWER_SRC)/applied
	signoff run signoff/$(POWER).toml --only $(CI_CHECKS) --out build/signoff/$(POWER)_function

.PHONY: power-src power-synth power-function

# Layout: the release 1.2 stages with the release 1.4 netlist, and the
# signal pins at their places in the release 1.3 layout
POWER_PINS  := $(POWER_BUILD)/pin_places.tsv
POWER_PIN_PLACES ?= $(POWER_PINS)

POWER_MAKE   = $(MAKE) --no-print-directory BUILD=$(POWER_BUILD) NETLIST_DIR=$(POWER_BUILD)/synth DESIGN_JSON=$(POWER_DESIGN) \
               FROM_2_grid=1a_pins FROM_4_global=3a_spare FROM_5_stitch=4a_spare_clock PIN_PLACES=$(POWER_PIN_PLACES) \
               CTS_SETTINGS=flow/settings/cts_release_1_2.tcl ECO_SETTINGS=flow/settings/eco_release_1_4.tcl

$(POWER_PINS): $(METAL_BUILD)/final.odb scripts/pin_places.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/pin_places.py $(METAL_BUILD)/final.def $@.new
	@mv -f $@.new $@

power-place: $(POWER_PIN_PLACES) power-synth
	$(POWER_MAKE) place

power-final: $(POWER_PIN_PLACES) power-synth
	$(POWER_MAKE) final

.PHONY: power-place power-final

# =============================================================================
# Release 1.4: bank check of the read gating, read rate of the workload
# =============================================================================

BANK_CHECK    := build/bank_check
BANK_BENCH    := tests/bank/bank_compare_tb.sv
BANK_MONITOR  := tests/bank/read_rate_monitor.sv
BANK_SEED     ?= 1
POWER_PERIOD   = $(shell $(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(POWER_DESIGN))

# bank_run NAME PATCH: the release 1.4 bank (PATCH applied when given)
# against the release 1.3 bank, renamed rpu_band_bank_r13, on one stream.
# Both sit behind the same wrapper file, which the two releases share.
define bank_run
	@rm -rf $(BANK_CHECK)/$(1) && mkdir -p $(BANK_CHECK)/$(1)/rtl
	@cmp -s rtl/rpu_sram_512x64.sv $(POWER_SRC)/rtl/rpu_sram_512x64.sv || { echo "bank_check: the macro wrapper differs between the releases"; exit 1; }
	@cp $(POWER_SRC)/rtl/rpu_band_bank.sv $(BANK_CHECK)/$(1)/rtl/
	@sed 's/^module rpu_band_bank (/module rpu_band_bank_r13 (/' rtl/rpu_band_bank.sv > $(BANK_CHECK)/$(1)/rpu_band_bank_r13.sv
	@grep -q '^module rpu_band_bank_r13 (' $(BANK_CHECK)/$(1)/rpu_band_bank_r13.sv || { echo "bank_check: the release 1.3 bank was not renamed"; exit 1; }
	$(if $(2),@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(BANK_CHECK)/$(1) < $(2) || { echo "bank_check: $(2) does not apply"; exit 1; })
	@$(call bench_binary,$(BANK_CHECK)/$(1)/obj,bank_compare_tb,$(SIM_MACROS) $(POWER_SRC)/rtl/rpu_sram_512x64.sv \
	  $(BANK_CHECK)/$(1)/rtl/rpu_band_bank.sv $(BANK_CHECK)/$(1)/rpu_band_bank_r13.sv $(BANK_BENCH)) > $(BANK_CHECK)/$(1)/build.log 2>&1 \
	  || { tail -5 $(BANK_CHECK)/$(1)/build.log; echo "bank_check: $(1) does not build, see $(BANK_CHECK)/$(1)/build.log"; exit 1; }
	@start=$$(date +%s); \
	timeout 300 $(BANK_CHECK)/$(1)/obj/bench +seed=$(BANK_SEED) $(call random_start,$(BANK_SEED)) > $(BANK_CHECK)/$(1)/run.log 2>&1; \
	echo $$? > $(BANK_CHECK)/$(1)/status; \
	grep '^bank_check:' $(BANK_CHECK)/$(1)/run.log | head -20; \
	echo "bank_check: $(1) exit $$(cat $(BANK_CHECK)/$(1)/status) after $$(( $$(date +%s) - start )) s, log $(BANK_CHECK)/$(1)/run.log"
endef

check-bank: $(POWER_SRC)/applied
	$(call bank_run,bank_gated,)
	@test "$$(cat $(BANK_CHECK)/bank_gated/status)" = 0 && grep -q '^bank_check: PASS$$' $(BANK_CHECK)/bank_gated/run.log

# The gate forced open keeps the function and must fail on the read share
# alone. A write that leaves the held flag set must fail on mismatches.
check-bank-fault: $(POWER_SRC)/applied
	$(call bank_run,bank_gate_open,tests/cases/power_gate_open.patch)
	$(call bank_run,bank_write_clear_lost,tests/cases/power_write_clear_lost.patch)
	@status=0; \
	log=$(BANK_CHECK)/bank_gate_open/run.log; \
	if [ "$$(cat $(BANK_CHECK)/bank_gate_open/status)" = 0 ] || grep -q '^bank_check: PASS' $$log; then \
	  echo "check-bank-fault: the gate forced open passed"; status=1; \
	elif ! grep -q '^bank_check: FAIL.* above the bound' $$log || ! grep -q '^bank_check: mismatches 0$$' $$log; then \
	  echo "check-bank-fault: the gate forced open failed, but not on the read share alone"; status=1; \
	else \
	  echo "check-bank-fault: the gate forced open fails the read-share bound, as it must"; \
	fi; \
	log=$(BANK_CHECK)/bank_write_clear_lost/run.log; \
	if [ "$$(cat $(BANK_CHECK)/bank_write_clear_lost/status)" = 0 ] || grep -q '^bank_check: PASS' $$log; then \
	  echo "check-bank-fault: the lost write clear passed"; status=1; \
	elif ! grep -Eq '^bank_check: FAIL.* [1-9][0-9]* mismatches;' $$log; then \
	  echo "check-bank-fault: the lost write clear failed, but not on mismatches"; status=1; \
	else \
	  echo "check-bank-fault: the lost write clear fails the compare, as it must"; \
	fi; \
	exit $$status

.PHONY: check-bank check-bank-fault

# The power goal of 27.0 mW against 39.20 mW in release 1.3 must come out
# of the 20.6 mW of band reads, which leaves them at most 41 % of their
# release 1.3 figure. The limit below keeps a point of margin on that.
READ_RATE_MAX_RATIO := 0.40

# workload_rate NAME SRC RTL BENCH PERIOD TSV: the workload run of a patched
# source copy with the read-rate monitor beside the testbench
define workload_rate
	@rm -rf $(BANK_CHECK)/$(1) $(6) && mkdir -p $(BANK_CHECK)/$(1)
	@$(call bench_with_monitors,$(BANK_CHECK)/$(1)/obj,$(SIM_MACROS) $(2)/tb/models/sg13g2_slgcp_1.sv $(3) $(4) $(BANK_MONITOR)) \
	  > $(BANK_CHECK)/$(1)/build.log 2>&1 \
	  || { tail -5 $(BANK_CHECK)/$(1)/build.log; echo "read_rate: $(1) does not build, see $(BANK_CHECK)/$(1)/build.log"; exit 1; }
	@start=$$(date +%s); \
	timeout 900 $(BANK_CHECK)/$(1)/obj/bench +test=workload +period_ns=$(5) +read_rate_tsv=$(6) > $(BANK_CHECK)/$(1)/run.log 2>&1; \
	echo "read_rate: $(1) workload run exit $$? after $$(( $$(date +%s) - start )) s, log $(BANK_CHECK)/$(1)/run.log"
endef

READ_RATE_TSV      := $(POWER_BUILD)/read_rate.tsv
READ_RATE_BASE_TSV := $(BANK_CHECK)/rate_release13/read_rate.tsv

read-rate: $(POWER_SRC)/applied $(METAL_SRC)/applied
	$(call workload_rate,rate_release14,$(POWER_SRC),$(POWER_RTL),$(POWER_BENCH),$(POWER_PERIOD),$(READ_RATE_TSV))
	$(call workload_rate,rate_release13,$(METAL_SRC),$(METAL_RTL),$(METAL_BENCH),$(METAL_PERIOD),$(READ_RATE_BASE_TSV))
	$(PYTHON) scripts/read_rate.py --tsv $(READ_RATE_TSV) --log $(BANK_CHECK)/rate_release14/run.log \
	  --base-tsv $(READ_RATE_BASE_TSV) --base-log $(BANK_CHECK)/rate_release13/run.log --max-ratio $(READ_RATE_MAX_RATIO)

# The release 1.4 sources with the gate forced open must miss the read
# limit on every bank
GATE_OPEN_SRC := $(BANK_CHECK)/gate_open_src

read-rate-fault: $(POWER_SRC)/applied $(METAL_SRC)/applied
	@rm -rf $(GATE_OPEN_SRC) && mkdir -p $(GATE_OPEN_SRC)
	@cp -r $(POWER_SRC)/rtl $(POWER_SRC)/model $(POWER_SRC)/tb $(GATE_OPEN_SRC)/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(GATE_OPEN_SRC) < tests/cases/power_gate_open.patch
	$(call workload_rate,rate_gate_open,$(GATE_OPEN_SRC),$(patsubst $(POWER_SRC)/%,$(GATE_OPEN_SRC)/%,$(POWER_RTL)),$(patsubst $(POWER_SRC)/%,$(GATE_OPEN_SRC)/%,$(POWER_BENCH)),$(POWER_PERIOD),$(BANK_CHECK)/rate_gate_open/read_rate.tsv)
	$(call workload_rate,rate_release13,$(METAL_SRC),$(METAL_RTL),$(METAL_BENCH),$(METAL_PERIOD),$(READ_RATE_BASE_TSV))
	@$(PYTHON) scripts/read_rate.py --tsv $(BANK_CHECK)/rate_gate_open/read_rate.tsv --log $(BANK_CHECK)/rate_gate_open/run.log \
	  --base-tsv $(READ_RATE_BASE_TSV) --base-log $(BANK_CHECK)/rate_release13/run.log --max-ratio $(READ_RATE_MAX_RATIO) \
	  > $(BANK_CHECK)/rate_gate_open/compare.log 2>&1; status=$$?; \
	cat $(BANK_CHECK)/rate_gate_open/compare.log; \
	if [ $$status -eq 0 ]; then echo "read-rate-fault: the gate forced open passed"; exit 1; fi; \
	if [ $$(grep -c 'issued reads, above' $(BANK_CHECK)/rate_gate_open/compare.log) -ne 8 ]; then \
	  echo "read-rate-fault: the gate forced open failed, but not on the read limit of every bank"; exit 1; fi; \
	echo "read-rate-fault: the gate forced open misses the read limit, as it must"

.PHONY: read-rate read-rate-fault

# =============================================================================
# Release 1.4: a build with the read gate forced open
# =============================================================================

# The release 1.4 sources with tests/cases/power_gate_open.patch, laid out
# with the same flow. Its power run must miss the power goal of release
# 1.4, because the sign-off's power counts the reads at the macro pins.
OPEN_BUILD   := build/$(TOP)_power_open
OPEN_SRC     := $(OPEN_BUILD)/src
OPEN_DESIGN  := $(OPEN_BUILD)/design.json
OPEN_CONFIG  := $(OPEN_BUILD)/$(TOP)_power_open.toml
OPEN_SIGNOFF := build/signoff/$(TOP)_power_open

$(OPEN_SRC)/applied: $(POWER_SRC)/applied tests/cases/power_gate_open.patch
	@rm -rf $(OPEN_SRC) && mkdir -p $(OPEN_SRC)
	cp -r $(POWER_SRC)/rtl $(POWER_SRC)/model $(POWER_SRC)/tb $(OPEN_SRC)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(OPEN_SRC) < tests/cases/power_gate_open.patch
	@touch $@

# Design file and sign-off configuration of the copy, from those of
# release 1.4 with the paths moved
$(OPEN_DESIGN) $(OPEN_CONFIG) &: $(OPEN_SRC)/applied $(POWER_DESIGN) signoff/$(POWER).toml
	sed 's#$(POWER_BUILD)/src/#$(OPEN_SRC)/#g' $(POWER_DESIGN) > $(OPEN_DESIGN)
	sed -e 's#^design *=.*#design  = "$(OPEN_DESIGN)"#' -e 's#$(POWER_BUILD)/#$(OPEN_BUILD)/#g' \
	  signoff/$(POWER).toml > $(OPEN_CONFIG)
	@! grep -n '$(POWER_BUILD)/' $(OPEN_DESIGN) $(OPEN_CONFIG)

OPEN_MAKE = $(MAKE) --no-print-directory BUILD=$(OPEN_BUILD) NETLIST_DIR=$(OPEN_BUILD)/synth DESIGN_JSON=$(OPEN_DESIGN) \
            FROM_2_grid=1a_pins FROM_4_global=3a_spare FROM_5_stitch=4a_spare_clock PIN_PLACES=$(POWER_PIN_PLACES) \
            CTS_SETTINGS=flow/settings/cts_release_1_2.tcl ECO_SETTINGS=flow/settings/eco_release_1_4.tcl

power-open-final: $(OPEN_DESIGN) $(POWER_PIN_PLACES)
	$(OPEN_MAKE) $(OPEN_BUILD)/synth/$(TOP).v
	$(OPEN_MAKE) final

# The power run of the copy must exceed the goal
power-open-power: $(OPEN_CONFIG)
	@test -f $(OPEN_BUILD)/final.def || { echo "power-open-power: no gate-open layout, run make power-open-final"; exit 1; }
	@status=0; signoff run $(OPEN_CONFIG) --only power --out $(OPEN_SIGNOFF) > $(OPEN_BUILD)/power_run.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|figures)' $(OPEN_BUILD)/power_run.log; \
	$(PYTHON) -c 'import json,sys; f=json.load(open(sys.argv[1]))["figures"]["power_mw"]; print(f"power-open-power: {f:.2f} mW with the gate forced open, goal 27.0 mW"); sys.exit(0 if f > 27.0 else 1)' \
	  $(OPEN_SIGNOFF)/report.json || { echo "power-open-power: the gate-open build meets the power goal"; exit 1; }

.PHONY: power-open-final power-open-power

# =============================================================================
# Cover abstract
# =============================================================================

# The hand-off LEF of release 1.4 obstructs Metal1 to TopMetal1 and their
# vias over the whole block, but for the pins and the keep-out square.
# Its pins must stay those of the release 1.3 hand-off LEF (COVER_PINS).
COVER_DIR     = $(FINAL)/handoff_lef
COVER_LEF     = $(COVER_DIR)/$(TOP)_cover.lef
COVER_SOURCE ?= $(VIEWS_DIR)/$(TOP).lef
COVER_PINS   ?= $(METAL_LEF)
COVER_ORDER  ?= $(COVER_PINS)
COVER_LAYOUT ?= $(FINAL)/final.gds
COVER_TECH   := $(PLATFORM)/lef/sg13g2_tech.lef
COVER_FAULT   = $(FINAL)/fault/cover

# Keep-out from the floorplan settings, with its lower corner taken down
# onto the manufacturing grid as the floorplan does, in um
COVER_GRID     = $(shell awk '$$1 == "MANUFACTURINGGRID" { print $$2 * 1000 }' $(COVER_TECH))
COVER_KEEPOUT  = $(shell echo 'source flow/settings/floorplan.tcl; source $(OUTLINE); \
  set ux [expr {$$floorplan(margin_x) + $$outline(core_width)}]; \
  set uy [expr {$$floorplan(margin_y) + $$outline(core_height)}]; \
  set side [expr {$$floorplan(keepout_share) * $$outline(core_height)}]; \
  puts [format %.3f,%.3f,%.3f,%.3f \
    [expr {round(($$ux - $$side) * 1000) / $(COVER_GRID) * $(COVER_GRID) / 1000.0}] \
    [expr {round(($$uy - $$side) * 1000) / $(COVER_GRID) * $(COVER_GRID) / 1000.0}] \
    [expr {$$ux + $$floorplan(margin_x)}] [expr {$$uy + $$floorplan(margin_y)}]]' | tclsh)

# The kit's cells draw NWell 0.24 um past their outline. The rows end at
# the last whole site west of the keep-out, so the wells of the edge cells
# reach about 0.1 um into it, which the check allows up to this margin.
COVER_WELL_MARGIN ?= 0.24

COVER_CHECK = $(KLAYOUT_PYTHON) scripts/check_cover.py --tech-lef $(COVER_TECH) --reader openroad --reader $(PNR_TOOL) \
              --well-margin $(COVER_WELL_MARGIN)

# The source abstract is not a prerequisite, because its rule would take
# the release's layout through the flow again. The cover is rewritten on
# every call instead, which takes under a second.
$(COVER_LEF): scripts/lef_cover.py FORCE
	@test -f $(COVER_SOURCE) || { echo "cover-lef: no abstract $(COVER_SOURCE), make it with make FINAL=$(FINAL) $(COVER_SOURCE)"; exit 1; }
	@test -n "$(COVER_KEEPOUT)" || { echo "cover-lef: no keep-out from the floorplan settings"; exit 1; }
	@mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) scripts/lef_cover.py $(COVER_SOURCE) $@ --keepout $(COVER_KEEPOUT) $(if $(COVER_ORDER),--pin-order $(COVER_ORDER)) \
	  > $(COVER_DIR)/$(TOP)_cover.log 2>&1 \
	  || { cat $(COVER_DIR)/$(TOP)_cover.log; exit 1; }
	@cat $(COVER_DIR)/$(TOP)_cover.log

cover-lef: $(COVER_LEF)

# The keep-out of the settings must be the routing blockage of the layout.
check-cover: $(COVER_LEF)
	@test -f $(COVER_LAYOUT) || { echo "check-cover: no layout $(COVER_LAYOUT)"; exit 1; }
	@test -f $(COVER_PINS) || { echo "check-cover: no reference abstract $(COVER_PINS)"; exit 1; }
	@blockage=$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^END BLOCKAGES/ { exit } \
	  $$2 == "LAYER" && $$3 == "TopMetal1" && $$4 == "RECT" \
	    { printf "%.3f,%.3f,%.3f,%.3f\n", $$6 / unit, $$7 / unit, $$10 / unit, $$11 / unit }' $(FINAL)/final.def); \
	  test -n "$(COVER_KEEPOUT)" -a "$$blockage" = "$(COVER_KEEPOUT)" \
	  || { echo "check-cover: keep-out '$(COVER_KEEPOUT)' in the settings, '$$blockage' in $(FINAL)/final.def"; exit 1; }
	@$(COVER_CHECK) $(COVER_LEF) $(COVER_LAYOUT) $(COVER_KEEPOUT) --pins-from $(COVER_PINS) \
	  > $(COVER_DIR)/$(TOP)_cover_check.log 2>&1 || { cat $(COVER_DIR)/$(TOP)_cover_check.log; exit 1; }
	@cat $(COVER_DIR)/$(TOP)_cover_check.log

# Each planted fault must fail the check on its own item. The unfaulted
# cover, with itself as the pin reference, must pass first.
COVER_CASES = hole.lef,-,cover obs_in_keepout.lef,-,keepout -,shape_in_keepout.gds,keepout \
              pins_swapped.lef,-,pins topmetal2.lef,-,toplayer unknown_layer.lef,-,reader $(COVER_EXTRA_CASES)
COVER_EXTRA_CASES ?=

check-cover-fault: $(COVER_LEF)
	@test -f $(COVER_LAYOUT) || { echo "check-cover-fault: no layout $(COVER_LAYOUT)"; exit 1; }
	@mkdir -p $(COVER_FAULT)
	$(KLAYOUT_PYTHON) tests/cases/cover_faults.py $(COVER_LEF) $(COVER_LAYOUT) $(COVER_KEEPOUT) $(COVER_FAULT)
	@$(COVER_CHECK) $(COVER_LEF) $(COVER_LAYOUT) $(COVER_KEEPOUT) --pins-from $(COVER_LEF) \
	  > $(COVER_FAULT)/unfaulted.log 2>&1 || { cat $(COVER_FAULT)/unfaulted.log; echo "check-cover-fault: the unfaulted cover fails"; exit 1; }
	@for case in $(COVER_CASES); do \
	  set -- $$(echo $$case | tr , ' '); \
	  lef=$(COVER_LEF); [ $$1 = - ] || lef=$(COVER_FAULT)/$$1; \
	  layout=$(COVER_LAYOUT); [ $$2 = - ] || layout=$(COVER_FAULT)/$$2; \
	  log=$(COVER_FAULT)/$$(basename $$lef .lef)_$$(basename $$layout .gds).log; \
	  if $(COVER_CHECK) $$lef $$layout $(COVER_KEEPOUT) --pins-from $(COVER_LEF) > $$log 2>&1; then \
	    cat $$log; echo "check-cover-fault: the check passed the case $$case"; exit 1; fi; \
	  grep -E "^check $$3 +FAIL" $$log || { cat $$log; echo "check-cover-fault: the case $$case failed, but not on $$3"; exit 1; }; \
	done
	@echo "check-cover-fault: the check failed on every planted fault as it must"

.PHONY: cover-lef check-cover check-cover-fault

# =============================================================================
# Release 1.4: own checks of the layout
# =============================================================================

# Clock and trunk, floorplan with the macro places of release 1.0, scan
# shift with the chain order of the new stitch, the four-state reset check
# on the patched RTL and the final netlist, the spare cells with their
# planted faults, and the pins at their release 1.3 places
POWER_SIM_DIR    := build/simchecks_power
POWER_FINAL_PINS := $(POWER_BUILD)/final_pin_places.tsv

power-checks: $(POWER_SRC)/applied
	@test -f $(POWER_BUILD)/final.odb || { echo "power-checks: no release 1.4 layout, run make power-final"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory check-clock FINAL=$(POWER_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final FINAL=$(POWER_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-macros MACRO_LAYOUT=$(POWER_BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory check-scan SIM_NETLIST=$(POWER_BUILD)/final.v STITCH_LOG=$(POWER_BUILD)/5_stitch/5_stitch.log \
	  SCAN_ORDER=$(POWER_BUILD)/5_stitch_scan.def SIM_DIR=$(POWER_SIM_DIR) || status=1; \
	$(MAKE) --no-print-directory check-reset-x DESIGN_JSON=$(POWER_DESIGN) SIM_NETLIST=$(POWER_BUILD)/final.v \
	  SIM_DIR=$(POWER_SIM_DIR) || status=1; \
	$(MAKE) --no-print-directory check-spare SPARE_BUILD=$(POWER_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-spare-fault SPARE_BUILD=$(POWER_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-macros-fault SPARE_BUILD=$(POWER_BUILD) || status=1; \
	$(PYTHON) scripts/pin_places.py $(POWER_BUILD)/final.def $(POWER_FINAL_PINS) > /dev/null \
	  && $(PYTHON) scripts/pin_places.py --compare $(POWER_FINAL_PINS) $(POWER_PINS) || status=1; \
	exit $$status

.PHONY: power-checks

# =============================================================================
# Release 1.4: hand-off set
# =============================================================================

# The set of the release 1.4 layout with its spare-cell map and a cover
# abstract as its LEF: Metal1 to TopMetal1 and their vias obstructed over
# the whole block but for the pins and the keep-out, with the pins, their
# antenna values and their order taken from the abstract of the new
# layout, in the pin order of the release 1.3 LEF. The pin order file
# must be that of release 1.3; the manifest names the files that change
# against release 1.3 with their reasons.
POWER_SIGNOFF_REPORT ?= build/signoff/$(POWER)/report.json
POWER_MAP            := $(POWER_BUILD)/$(TOP)_spare_map.tsv
POWER_NOTES          := $(POWER_BUILD)/handoff_notes.tsv
POWER_COVER          := $(POWER_BUILD)/handoff_lef/$(TOP)_cover.lef

power-handoff: $(POWER_SRC)/applied
	@test -f $(POWER_BUILD)/final.odb || { echo "power-handoff: no release 1.4 layout, run make power-final"; exit 1; }
	@test -f $(METAL_BUILD)/handoff/MANIFEST.tsv || { echo "power-handoff: no release 1.3 set, run make metal-handoff"; exit 1; }
	$(MAKE) --no-print-directory spare-map SPARE_BUILD=$(POWER_BUILD)
	$(MAKE) --no-print-directory views FINAL=$(POWER_BUILD) SIGNOFF_REPORT=$(POWER_SIGNOFF_REPORT)
	$(MAKE) --no-print-directory check-cover check-cover-fault FINAL=$(POWER_BUILD) COVER_PINS=$(METAL_BUILD)/handoff/$(TOP).lef
	@printf '%s\t%s\n' \
	  $(TOP).lef "cover abstract: Metal1 to TopMetal1 and Via1 to TopVia1 obstructed over the whole block but for the pins and the north-east keep-out; the chip routes over the block on TopMetal2 alone (size, pins, pin order and pin shapes those of release 1.3)" \
	  $(TOP)_scan_chains.def "new layout: chains stitched again by location" \
	  > $(POWER_NOTES)
	HANDOFF_NOTES=$(POWER_NOTES) $(MAKE) --no-print-directory handoff-set FINAL=$(POWER_BUILD) \
	  CHAIN_ORDER=$(POWER_BUILD)/5_stitch_scan.def CHAIN_ORDER_LOG=$(POWER_BUILD)/5_stitch/5_stitch.log \
	  HANDOFF_LEF=$(POWER_COVER) HANDOFF_LEF_MAKER=scripts/lef_cover.py \
	  HANDOFF_LEF_LOG=$(POWER_BUILD)/handoff_lef/$(TOP)_cover_check.log SIGNOFF_REPORT=$(POWER_SIGNOFF_REPORT) \
	  HANDOFF_EXTRA='$(POWER_MAP)|$(TOP)_spare_map.tsv|scripts/check_spare.py|$(POWER_BUILD)/spare_map.log'
	@$(PYTHON) scripts/handoff_compare.py $(METAL_BUILD)/handoff/MANIFEST.tsv $(POWER_BUILD)/handoff/MANIFEST.tsv \
	  $(TOP)_pins.csv > $(POWER_BUILD)/handoff_compare.txt || { cat $(POWER_BUILD)/handoff_compare.txt; exit 1; }
	@$(PYTHON) scripts/lef_pins.py $(METAL_BUILD)/handoff/$(TOP).lef $(POWER_BUILD)/handoff/$(TOP).lef >> $(POWER_BUILD)/handoff_compare.txt \
	  || { cat $(POWER_BUILD)/handoff_compare.txt; exit 1; }
	@cat $(POWER_BUILD)/handoff_compare.txt; grep '^# changed' $(POWER_BUILD)/handoff/MANIFEST.tsv || true

.PHONY: power-handoff

# Hand mutants of the band-read gating, each of which some run of the
# release 1.4 testbench must catch (tests/mutants/power/). Every run of the
# bench is made, so the log names each run that caught a mutant.
POWER_MUTANTS     := $(sort $(wildcard tests/mutants/power/*.patch))
POWER_MUTANT_WORK ?= $(POWER_BUILD)/mutants
POWER_RUN_LIST    := $(POWER_MUTANT_WORK)/runs.txt

# The patched sources run first and must pass every run. A run catches a
# mutant when it ends without BENCH PASS, or hangs.
power-mutants: $(POWER_SRC)/applied
	@test -n "$(POWER_MUTANTS)" || { echo "power-mutants: no patch in tests/mutants/power"; exit 1; }
	@mkdir -p $(POWER_MUTANT_WORK)
	@$(PYTHON) -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(POWER_DESIGN) > $(POWER_RUN_LIST)
	@test -s $(POWER_RUN_LIST) || { echo "power-mutants: no bench runs in $(POWER_DESIGN)"; exit 1; }
	@test -n "$(POWER_PERIOD)" || { echo "power-mutants: no pix_clk period in $(POWER_DESIGN)"; exit 1; }
	@status=0; caught=0; \
	for patch in none $(POWER_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  copy=$(POWER_MUTANT_WORK)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp -r $(POWER_SRC)/rtl $(POWER_SRC)/model $(POWER_SRC)/tb $$copy/; \
	  if [ $$name != none ] && ! patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $$copy < $$patch; then \
	    echo "power mutant $$name: does not apply to the patched sources"; status=1; continue; \
	  fi; \
	  if ! $(call bench_binary,$$copy/obj,kasane_rpu_tb,$(SIM_MACROS) $$copy/tb/models/sg13g2_slgcp_1.sv \
	       $(patsubst $(POWER_SRC)/%,$$copy/%,$(POWER_RTL) $(POWER_BENCH))) > $$copy/build.log 2>&1; then \
	    echo "power mutant $$name: does not build, see $$copy/build.log"; status=1; continue; \
	  fi; \
	  run=0; catchers=""; first=""; mismatch=""; \
	  while read -r args; do \
	    run=$$((run + 1)); \
	    timeout 600 $$copy/obj/bench $$args +period_ns=$(POWER_PERIOD) < /dev/null > $$copy/run$$run.log 2>&1; \
	    if ! grep -q '^BENCH PASS$$' $$copy/run$$run.log || grep -qE '^BENCH FAIL|%Error' $$copy/run$$run.log; then \
	      catchers="$$catchers $$run"; \
	      test -n "$$first" || { first="$$args"; mismatch=$$(grep -m 1 -E '^BENCH (ERROR|MISMATCH)' $$copy/run$$run.log | cut -c 1-120); }; \
	    fi; \
	  done < $(POWER_RUN_LIST); \
	  rm -rf $$copy/obj; \
	  if [ $$name = none ]; then \
	    test -z "$$catchers" || { echo "power mutants: the patched sources fail in runs$$catchers, see $$copy"; exit 1; }; \
	    echo "power mutants: the patched sources pass all $$run runs"; \
	  elif [ -n "$$catchers" ]; then \
	    caught=$$((caught + 1)); \
	    echo "power mutant $$name: caught by run$$catchers (of $$run), first by $$first"; \
	    echo "  $$mismatch"; \
	  else \
	    echo "power mutant $$name: survived all $$run runs"; status=1; \
	  fi; \
	done; \
	echo "power mutants: $$caught of $(words $(POWER_MUTANTS)) caught"; \
	exit $$status

# Listed misses, covered by the bank-level check. Mutants that only add
# reads (held stuck at 0, read_held stuck at 0) make the bank read the held
# word again and return it, so no port can show them. The lost scan_en
# clear shows only when scan_en rises outside reset, and in the final
# netlist that shifts every scan chain, so no run of the bench may do it.
# This target fails while they survive.
power-mutants-open:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-mutants POWER_MUTANTS="$(sort $(wildcard tests/mutants/power_open/*.patch))" \
	  POWER_MUTANT_WORK=$(POWER_BUILD)/mutants_open

# A mutant that no run catches must fail the target
power-mutants-fault:
	@mkdir -p $(POWER_BUILD)/fault
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-mutants POWER_MUTANTS=tests/mutants/power_open/held_stuck_0.patch \
	    POWER_MUTANT_WORK=$(POWER_BUILD)/mutants_fault > $(POWER_BUILD)/fault/power_mutants.log 2>&1; then \
	  cat $(POWER_BUILD)/fault/power_mutants.log; echo "power-mutants-fault: the check passed a surviving mutant"; exit 1; fi
	@grep -E '^power mutant held_stuck_0: survived' $(POWER_BUILD)/fault/power_mutants.log
	@echo "power-mutants-fault: the check failed as it must"

.PHONY: power-mutants power-mutants-open power-mutants-fault

# The release 1.4 testbench patch may only add lines to the locked bench
TB_PATCH       := eco_power/tb.patch
TB_PATCH_FAULT := tests/cases/tb_patch_removes.patch

check-tb-patch:
	$(PYTHON) scripts/patch_adds_only.py $(TB_PATCH)

# A copy of the patch with one line of the locked bench changed
check-tb-patch-fault:
	@mkdir -p $(POWER_BUILD)/fault
	@if $(PYTHON) scripts/patch_adds_only.py $(TB_PATCH_FAULT) > $(POWER_BUILD)/fault/tb_patch.log 2>&1; then \
	  cat $(POWER_BUILD)/fault/tb_patch.log; echo "check-tb-patch-fault: the check passed a patch that changes a line"; exit 1; fi
	@grep -E '^check patch_adds_only FAIL' $(POWER_BUILD)/fault/tb_patch.log
	@echo "check-tb-patch-fault: the check failed as it must"

.PHONY: check-tb-patch check-tb-patch-fault

# =============================================================================
# Release 1.4: checks of the function and the gating
# =============================================================================

# The bank check and the read rate with their planted faults, the check
# that the testbench patch only adds lines, the hand mutants of the gating,
# and the power run of the gate-open build against the goal
power-function-checks: $(POWER_SRC)/applied
	@status=0; \
	for check in check-bank check-bank-fault read-rate read-rate-fault check-tb-patch check-tb-patch-fault \
	             power-mutants power-mutants-fault; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory power-open-final && $(MAKE) --no-print-directory power-open-power || status=1; \
	exit $$status

.PHONY: power-function-checks

# =============================================================================
# Release 2.0: the release 1.4 block in a compact outline
# =============================================================================

# The release 1.4 netlist, unchanged, laid out in its own build folder with
# its own outline, floorplan script and settings. Pins take the edges and
# order of release 1.4, read from the kept table of its pin places.
COMPACT          := $(TOP)_compact
COMPACT_BUILD    := build/$(COMPACT)
COMPACT_PINS     := flow/settings/pin_places_1_1.tsv
COMPACT_SETTINGS := flow/settings/compact.tcl
COMPACT_OUTLINE  := flow/settings/outline_compact.tcl

COMPACT_NETLIST  ?= $(POWER_BUILD)/synth
COMPACT_DESIGN   ?= $(POWER_DESIGN)

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) NETLIST_DIR=$(COMPACT_NETLIST) DESIGN_JSON=$(COMPACT_DESIGN) \
               OUTLINE=$(COMPACT_OUTLINE) FLOORPLAN_SCRIPT=flow/floorplan_compact.tcl RELEASE_SETTINGS=$(COMPACT_SETTINGS) \
               PIN_PLACES=$(COMPACT_PINS) PIN_ORDER=$(COMPACT_PINS) FROM_4_global=3a_spare FROM_5_stitch=4a_spare_clock \
               CTS_SETTINGS=flow/settings/cts_release_2_0.tcl ECO_SETTINGS=flow/settings/eco_release_1_4.tcl

compact-global: power-synth
	$(COMPACT_MAKE) $(COMPACT_BUILD)/4a_spare_clock.odb

compact-place: power-synth
	$(COMPACT_MAKE) place

# Feed points of the IR check on the grid of the compact outline, for the
# [power] table of signoff/kasane_rpu_compact.toml
compact-sources: power-synth
	$(COMPACT_MAKE) $(COMPACT_BUILD)/2_grid.odb
	FLOW_DEF=$(COMPACT_BUILD)/2_grid.def FLOW_OUT=$(COMPACT_BUILD)/power_sources.txt \
	  openroad -no_init -exit -log $(COMPACT_BUILD)/power_sources.log scripts/power_sources.tcl > /dev/null 2>&1 \
	  || { tail -20 $(COMPACT_BUILD)/power_sources.log; exit 1; }
	@grep -c TopMetal1 $(COMPACT_BUILD)/power_sources.txt

compact-groute: power-synth
	$(COMPACT_MAKE) $(COMPACT_BUILD)/8_groute.odb

compact-final: power-synth
	$(COMPACT_MAKE) final

# One stage of the compact layout for the netlist given by the caller
compact-layout:
	$(COMPACT_MAKE) $(COMPACT_TARGET)

.PHONY: compact-global compact-place compact-sources compact-groute compact-final compact-layout

# =============================================================================
# Release 2.0: own checks of the layout
# =============================================================================

# Clock and trunk with the spread from the earliest early arrival judged,
# floorplan with the planned macro places, the density of each placement
# region, the keep-out on every layer with the wells, scan shift with the
# chain order of the new stitch, the four-state reset check, the spare
# cells, and the pins on the edges and in the order of release 1.4. Each
# check that the release adds is seen to fail on its planted fault.
COMPACT_SIM_DIR  := build/simchecks_compact
COMPACT_REGIONS  := flow/settings/regions_compact.tcl
COMPACT_CHECKS    = CTS_SETTINGS=flow/settings/cts_release_2_0.tcl OUTLINE=$(COMPACT_OUTLINE) RELEASE_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_COVER     = FINAL=$(COMPACT_BUILD) $(COMPACT_CHECKS) COVER_PINS=$(COMPACT_BUILD)/views/$(TOP).lef COVER_WELL_MARGIN=0 \
                    COVER_EXTRA_CASES=-,nwell_in_keepout.gds,keepout

compact-checks: $(POWER_SRC)/applied
	@test -f $(COMPACT_BUILD)/final.odb || { echo "compact-checks: no release 2.0 layout, run make compact-final"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory check-clock FINAL=$(COMPACT_BUILD) $(COMPACT_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final FINAL=$(COMPACT_BUILD) $(COMPACT_CHECKS) || status=1; \
	$(COMPACT_MAKE) check-floorplan-fault || status=1; \
	$(MAKE) --no-print-directory check-macro-places-fault || status=1; \
	$(MAKE) --no-print-directory check-regions REGIONS_DEF=$(COMPACT_BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory check-regions-fault REGIONS_DEF=$(COMPACT_BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory FINAL=$(COMPACT_BUILD) $(COMPACT_CHECKS) $(COMPACT_BUILD)/views/$(TOP).lef || status=1; \
	$(MAKE) --no-print-directory check-cover check-cover-fault $(COMPACT_COVER) || status=1; \
	$(MAKE) --no-print-directory check-scan SIM_NETLIST=$(COMPACT_BUILD)/final.v STITCH_LOG=$(COMPACT_BUILD)/5_stitch/5_stitch.log \
	  SCAN_ORDER=$(COMPACT_BUILD)/5_stitch_scan.def SIM_DIR=$(COMPACT_SIM_DIR) || status=1; \
	$(MAKE) --no-print-directory check-reset-x DESIGN_JSON=$(COMPACT_DESIGN) SIM_NETLIST=$(COMPACT_BUILD)/final.v \
	  SIM_DIR=$(COMPACT_SIM_DIR) || status=1; \
	$(MAKE) --no-print-directory check-spare SPARE_BUILD=$(COMPACT_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-spare-fault SPARE_BUILD=$(COMPACT_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-pin-order check-pin-order-fault || status=1; \
	$(MAKE) --no-print-directory compact-density || status=1; \
	exit $$status

# The floorplan check must fail on the even mesh macro moved 9.60 um west,
# off its planned place and off the east core edge.
check-macro-places-fault:
	@mkdir -p $(COMPACT_BUILD)/fault
	@$(PYTHON) tests/cases/macro_shift.py $(COMPACT_BUILD)/final.def $(COMPACT_BUILD)/fault/macro_shifted.def u_mesh.u_sram_even.u_macro 9.6
	@if FLOW_TOP=$(TOP) FLOW_DEF=$(COMPACT_BUILD)/fault/macro_shifted.def FLOW_OUTLINE=$(COMPACT_OUTLINE) FLOW_SETTINGS=flow/settings \
	  FLOW_RELEASE_SETTINGS=$(COMPACT_SETTINGS) openroad -no_init -exit -log $(COMPACT_BUILD)/fault/macro_places.log \
	  scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	  echo "check-macro-places-fault: the check passed a moved macro"; exit 1; fi
	@grep -E '^check macros +FAIL' $(COMPACT_BUILD)/fault/macro_places.log
	@echo "check-macro-places-fault: the check failed as it must"

# Pins of the release 2.0 layout on the edges, layers and in the order of
# the release 1.4 layout; two pins of one edge traded must fail it.
PIN_ORDER_REF ?= $(POWER_BUILD)/final.def

check-pin-order:
	@$(PYTHON) scripts/pin_places.py --order $(COMPACT_BUILD)/final.def $(PIN_ORDER_REF)

check-pin-order-fault:
	@mkdir -p $(COMPACT_BUILD)/fault
	@$(PYTHON) tests/cases/pin_swap.py $(COMPACT_BUILD)/final.def $(COMPACT_BUILD)/fault/pins_swapped.def 'fs_tdata[0]' 'fs_tdata[5]'
	@if $(PYTHON) scripts/pin_places.py --order $(COMPACT_BUILD)/fault/pins_swapped.def $(PIN_ORDER_REF) \
	  > $(COMPACT_BUILD)/fault/pin_order.log 2>&1; then \
	  cat $(COMPACT_BUILD)/fault/pin_order.log; echo "check-pin-order-fault: the check passed two pins traded"; exit 1; fi
	@cat $(COMPACT_BUILD)/fault/pin_order.log
	@echo "check-pin-order-fault: the check failed as it must"

# Starting utilization and region densities at each stage of the layout,
# stated for the record
compact-density:
	@for stage in 6_placed 8_groute final; do \
	  echo "compact-density: $$stage"; \
	  $(MAKE) --no-print-directory check-regions REGIONS_DEF=$(COMPACT_BUILD)/$$stage.def \
	    REGIONS_OUT=$(COMPACT_BUILD)/regions/$$stage > $(COMPACT_BUILD)/regions_$$stage.log 2>&1; status=$$?; \
	  grep -E '^check' $(COMPACT_BUILD)/regions_$$stage.log; \
	  [ $$status -eq 0 ] || { tail -3 $(COMPACT_BUILD)/regions_$$stage.log; exit 1; }; \
	done

.PHONY: compact-checks check-macro-places-fault check-pin-order check-pin-order-fault compact-density

# =============================================================================
# Release 2.0: hand-off set
# =============================================================================

# A full set of the compact layout with its own cover abstract (its pins
# those of its own layout, the keep-out free of every layer, the wells
# included), the spare-cell map, and the chip-level trial of the cover
# with two copies of the block.
COMPACT_SIGNOFF_REPORT ?= build/signoff/$(COMPACT)/report.json
COMPACT_MAP            := $(COMPACT_BUILD)/$(TOP)_spare_map.tsv
COMPACT_NOTES          := $(COMPACT_BUILD)/handoff_notes.tsv
COMPACT_COVER_LEF      := $(COMPACT_BUILD)/handoff_lef/$(TOP)_cover.lef
COMPACT_LEF_NOTE       ?= compact derivative: a new outline of 2124.96 x 1338.12 um with its own pin places; cover abstract as in release 1.4, with the keep-out free of every layer, the wells included

compact-handoff: $(POWER_SRC)/applied
	@test -f $(COMPACT_BUILD)/final.odb || { echo "compact-handoff: no release 2.0 layout, run make compact-final"; exit 1; }
	$(MAKE) --no-print-directory spare-map SPARE_BUILD=$(COMPACT_BUILD)
	$(MAKE) --no-print-directory views FINAL=$(COMPACT_BUILD) $(COMPACT_CHECKS) SIGNOFF_REPORT=$(COMPACT_SIGNOFF_REPORT)
	$(MAKE) --no-print-directory check-cover check-cover-fault $(COMPACT_COVER)
	@printf '%s\t%s\n' \
	  $(TOP).lef "$(COMPACT_LEF_NOTE)" \
	  $(TOP)_scan_chains.def "new layout: chains stitched again by location" \
	  > $(COMPACT_NOTES)
	HANDOFF_NOTES=$(COMPACT_NOTES) $(MAKE) --no-print-directory handoff-set FINAL=$(COMPACT_BUILD) $(COMPACT_CHECKS) \
	  CHAIN_ORDER=$(COMPACT_BUILD)/5_stitch_scan.def CHAIN_ORDER_LOG=$(COMPACT_BUILD)/5_stitch/5_stitch.log \
	  HANDOFF_LEF=$(COMPACT_COVER_LEF) HANDOFF_LEF_MAKER=scripts/lef_cover.py \
	  HANDOFF_LEF_LOG=$(COMPACT_BUILD)/handoff_lef/$(TOP)_cover_check.log SIGNOFF_REPORT=$(COMPACT_SIGNOFF_REPORT) \
	  HANDOFF_EXTRA='$(COMPACT_MAP)|$(TOP)_spare_map.tsv|scripts/check_spare.py|$(COMPACT_BUILD)/spare_map.log'
	$(MAKE) --no-print-directory chip-trial chip-trial-fault CHIP_LEF=$(COMPACT_BUILD)/handoff/$(TOP).lef

.PHONY: compact-handoff
# =============================================================================
# Release 2.1: tracker fixes held at the sensor-link port
# =============================================================================

# The patches of eco_fix/ apply after those of release 1.4 to a copy of the
# frozen sources. The layout is that of release 2.0 with the new netlist.
FIX         := $(TOP)_fix
FIX_BUILD   := build/$(FIX)
FIX_SRC     := $(FIX_BUILD)/src
FIX_DESIGN  := eco_fix/design.json
FIX_PATCHES := $(POWER_PATCHES) $(sort $(wildcard eco_fix/*.patch))
FIX_SDC      := constraints/release_2_1/func_aged.sdc
FIX_SDC_ALL  := $(sort $(wildcard constraints/release_2_1/*.sdc))
FIX_TB_PATCH := eco_fix/tb.patch
FIX_RTL      = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FIX_DESIGN))
FIX_PINS     := $(FIX_BUILD)/pin_places.tsv
FIX_LAYOUT   = COMPACT_BUILD=$(FIX_BUILD) COMPACT_NETLIST=$(FIX_BUILD)/synth COMPACT_DESIGN=$(FIX_DESIGN) \
               COMPACT_SIM_DIR=build/simchecks_fix MAIN_SDC=$(FIX_SDC) SDC_EXTRA="$(FIX_SDC_ALL)" \
               COMPACT_PINS=$(FIX_PINS) FROM_2_grid=1a_pins MODE_SDC_DIR=constraints/release_2_1 \
               VIEWS_SDC_DIR=constraints/release_2_1/views

$(FIX_SRC)/inputs.sha: FORCE
	$(call stamp,$(FIX_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv))

$(FIX_SRC)/applied: $(FIX_SRC)/inputs.sha
	@rm -rf $(FIX_SRC)/rtl $(FIX_SRC)/model $(FIX_SRC)/tb $@
	cp -r rtl model tb $(FIX_SRC)/
	@for patch in $(FIX_PATCHES); do \
	  patch -p1 -s -d $(FIX_SRC) < $$patch || { echo "fix: $$patch does not apply"; exit 1; }; \
	  echo "fix: applied $$patch"; \
	done
	@touch $@

fix-src: $(FIX_SRC)/applied

ifneq ($(BUILD),$(FIX_BUILD))
$(FIX_BUILD)/synth/inputs.sha: $(GRADE) $(FIX_SRC)/applied FORCE
	$(call stamp,$(FIX_DESIGN) $(FIX_RTL) $(SYNTH_SCRIPT) $(SDC_FILES) $(FIX_SDC_ALL) $(GRADE_OUT),$(SYNTH_VERSION))

$(FIX_BUILD)/synth/$(TOP).v: $(FIX_BUILD)/synth/inputs.sha
	$(call synth_run,$(FIX_BUILD)/synth,$(FIX_SDC),$(FIX_RTL)) > $(FIX_BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(FIX_BUILD)/synth/synth.log; exit 1; }
	@grep -E '^(cells|area|clock)' $(FIX_BUILD)/synth/synth.log || true
endif

fix-synth: $(FIX_BUILD)/synth/$(TOP).v

# The locked testbench with the additions of releases 1.4 and 2.1, coverage
# and the sign-off's mutants on the patched RTL
fix-function: $(FIX_SRC)/applied
	signoff run signoff/$(FIX).toml --only $(CI_CHECKS) --out build/signoff/$(FIX)_function

# Signal pins at their places in the release 2.0 layout, so that release
# 2.1 takes the slot of release 2.0 with the same abstract pins
$(FIX_PINS): $(COMPACT_BUILD)/final.odb scripts/pin_places.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/pin_places.py $(COMPACT_BUILD)/final.def $@.new
	@mv -f $@.new $@

fix-global: $(FIX_PINS) fix-synth
	$(MAKE) --no-print-directory compact-layout COMPACT_TARGET=$(FIX_BUILD)/4a_spare_clock.odb $(FIX_LAYOUT)

fix-place: $(FIX_PINS) fix-synth
	$(MAKE) --no-print-directory compact-layout COMPACT_TARGET=place $(FIX_LAYOUT)

fix-groute: $(FIX_PINS) fix-synth
	$(MAKE) --no-print-directory compact-layout COMPACT_TARGET=$(FIX_BUILD)/8_groute.odb $(FIX_LAYOUT)

fix-final: $(FIX_PINS) fix-synth
	$(MAKE) --no-print-directory compact-layout COMPACT_TARGET=final $(FIX_LAYOUT)

# The own checks of the release 2.0 layout, on the release 2.1 layout,
# with the pins in the order of release 2.0
fix-checks: $(FIX_SRC)/applied
	$(MAKE) --no-print-directory compact-checks $(FIX_LAYOUT) PIN_ORDER_REF=$(COMPACT_BUILD)/final.def

.PHONY: fix-src fix-synth fix-function fix-global fix-place fix-groute fix-final fix-checks

# Hand mutants of the flow control, each of which some run of the release
# 2.1 testbench must catch (tests/mutants/fix/). The mutants run side by
# side, each through every run of the bench.
FIX_MUTANT_DIR  ?= tests/mutants/fix
FIX_MUTANTS      = $(sort $(wildcard $(FIX_MUTANT_DIR)/*.patch))
FIX_MUTANT_WORK ?= $(FIX_BUILD)/mutants
FIX_MUTANT_JOBS := 4
FIX_RUN_LIST     = $(FIX_MUTANT_WORK)/runs.txt
FIX_BENCH        = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(FIX_DESIGN))

fix-mutants: $(FIX_SRC)/applied
	@test -n "$(FIX_MUTANTS)" || { echo "fix-mutants: no patch in $(FIX_MUTANT_DIR)"; exit 1; }
	@rm -rf $(FIX_MUTANT_WORK) && mkdir -p $(FIX_MUTANT_WORK)
	@$(PYTHON) -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(FIX_DESIGN) > $(FIX_RUN_LIST)
	@test -s $(FIX_RUN_LIST) || { echo "fix-mutants: no bench runs in $(FIX_DESIGN)"; exit 1; }
	@$(MAKE) --no-print-directory -j $(FIX_MUTANT_JOBS) $(foreach m,none $(notdir $(FIX_MUTANTS:.patch=)),$(FIX_MUTANT_WORK)/$(m).result) || true
	@status=0; caught=0; \
	for name in none $(notdir $(FIX_MUTANTS:.patch=)); do \
	  result=$(FIX_MUTANT_WORK)/$$name.result; \
	  test -s $$result || { echo "fix mutant $$name: no result"; status=1; continue; }; \
	  cat $$result; \
	  if [ $$name = none ]; then grep -q 'pass all' $$result || exit 1; \
	  elif grep -q 'caught by' $$result; then caught=$$((caught + 1)); else status=1; fi; \
	done; \
	echo "fix mutants: $$caught of $(words $(FIX_MUTANTS)) caught"; \
	exit $$status

# One mutant: copy, patch, build and every run. A run catches the mutant
# when it ends without BENCH PASS, or hangs.
$(FIX_MUTANT_WORK)/%.result: FORCE
	@copy=$(FIX_MUTANT_WORK)/$*; rm -rf $$copy; mkdir -p $$copy; \
	cp -r $(FIX_SRC)/rtl $(FIX_SRC)/model $(FIX_SRC)/tb $$copy/; \
	if [ $* != none ] && ! patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $$copy < $(FIX_MUTANT_DIR)/$*.patch; then \
	  echo "fix mutant $*: does not apply to the patched sources" > $@; exit 0; fi; \
	if ! $(call bench_binary,$$copy/obj,kasane_rpu_tb,$(SIM_MACROS) $$copy/tb/models/sg13g2_slgcp_1.sv \
	     $(patsubst $(FIX_SRC)/%,$$copy/%,$(FIX_RTL) $(FIX_BENCH))) > $$copy/build.log 2>&1; then \
	  echo "fix mutant $*: does not build, see $$copy/build.log" > $@; exit 0; fi; \
	run=0; catchers=""; first=""; mismatch=""; \
	while read -r args; do \
	  run=$$((run + 1)); \
	  timeout 600 $$copy/obj/bench $$args +period_ns=$(POWER_PERIOD) < /dev/null > $$copy/run$$run.log 2>&1; \
	  if ! grep -q '^BENCH PASS$$' $$copy/run$$run.log || grep -qE '^BENCH FAIL|%Error' $$copy/run$$run.log; then \
	    catchers="$$catchers $$run"; \
	    test -n "$$first" || { first="$$args"; mismatch=$$(grep -m 1 -E '^BENCH (ERROR|MISMATCH)' $$copy/run$$run.log | cut -c 1-120); }; \
	  fi; \
	done < $(FIX_RUN_LIST); \
	rm -rf $$copy/obj; \
	if [ $* = none ]; then \
	  if [ -z "$$catchers" ]; then echo "fix mutants: the patched sources pass all $$run runs" > $@; \
	  else echo "fix mutants: the patched sources fail in runs$$catchers, see $$copy" > $@; fi; \
	elif [ -n "$$catchers" ]; then \
	  printf 'fix mutant %s: caught by run%s (of %s), first by %s\n  %s\n' $* "$$catchers" $$run "$$first" "$$mismatch" > $@; \
	else \
	  echo "fix mutant $*: survived all $$run runs" > $@; \
	fi

# Listed misses, which no run of the bench catches (tests/mutants/fix_open).
# The framing state reset to a header changes only a packet that the
# parser discards after a reset; it shows only as the hold of that packet's
# fifth beat while a FIX taken before the reset is still owed, which no run
# sets up. This target fails while it survives.
fix-mutants-open:
	$(MAKE) --no-print-directory fix-mutants FIX_MUTANT_DIR=tests/mutants/fix_open FIX_MUTANT_WORK=$(FIX_BUILD)/mutants_open

# A mutant that no run catches must fail the target
fix-mutants-fault:
	@mkdir -p $(FIX_BUILD)/fault
	@if $(MAKE) --no-print-directory fix-mutants FIX_MUTANT_DIR=tests/mutants/fix_open \
	    FIX_MUTANT_WORK=$(FIX_BUILD)/mutants_fault > $(FIX_BUILD)/fault/fix_mutants.log 2>&1; then \
	  cat $(FIX_BUILD)/fault/fix_mutants.log; echo "fix-mutants-fault: the check passed a surviving mutant"; exit 1; fi
	@grep -E '^fix mutant [a-z_]+: survived' $(FIX_BUILD)/fault/fix_mutants.log
	@echo "fix-mutants-fault: the check failed as it must"

# The testbench patch adds lines alone, and the hand mutants of the flow
# control are caught
fix-function-checks: $(FIX_SRC)/applied
	@status=0; \
	$(MAKE) --no-print-directory check-tb-patch TB_PATCH=$(FIX_TB_PATCH) || status=1; \
	$(MAKE) --no-print-directory fix-mutants || status=1; \
	$(MAKE) --no-print-directory fix-mutants-fault || status=1; \
	exit $$status

.PHONY: fix-mutants fix-mutants-open fix-mutants-fault fix-function-checks

# The hand-off set of release 2.1, built as that of release 2.0, its LEF
# holding the size, pins and pin shapes of the release 2.0 set
fix-handoff: $(FIX_SRC)/applied
	@test -f $(COMPACT_BUILD)/handoff/$(TOP).lef || { echo "fix-handoff: no release 2.0 hand-off LEF, run make compact-handoff"; exit 1; }
	$(MAKE) --no-print-directory compact-handoff $(FIX_LAYOUT) COMPACT_SIGNOFF_REPORT=build/signoff/$(FIX)/report.json \
	  COMPACT_LEF_NOTE="release 2.1: the outline, pins and pin order of release 2.0, obstructions of the new layout; cover abstract as in release 2.0"
	$(PYTHON) scripts/lef_pins.py $(COMPACT_BUILD)/handoff/$(TOP).lef $(FIX_BUILD)/handoff/$(TOP).lef

.PHONY: fix-handoff

# Release 2.0 must rebuild to the final DEF of its release run R10.
COMPACT_DEF        ?= $(COMPACT_BUILD)/final.def
COMPACT_DEF_SHA256 := 29f3de9fed2c0a0f0281f89a1fe90cbf5939760e7ea59db2967d32904361ae08

check-compact-def:
	@test -f $(COMPACT_DEF) || { echo "check compact_def FAIL  no layout $(COMPACT_DEF), run make compact-final"; exit 1; }
	@sum=$$(sha256sum $(COMPACT_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = "$(COMPACT_DEF_SHA256)" ]; then \
	  echo "check compact_def PASS  $(COMPACT_DEF) is the layout of release 2.0 (sha256 $$sum)"; \
	else \
	  echo "check compact_def FAIL  $(COMPACT_DEF) has sha256 $$sum, release 2.0 has $(COMPACT_DEF_SHA256)"; exit 1; \
	fi

# The check must fail on the layout of release 1.4.
check-compact-def-fault:
	@if $(MAKE) --no-print-directory check-compact-def COMPACT_DEF=$(POWER_BUILD)/final.def; then \
	  echo "check-compact-def-fault: the check passed another layout"; exit 1; fi
	@echo "check-compact-def-fault: the check failed as it must"

.PHONY: check-compact-def check-compact-def-fault

# =============================================================================
# Chip-level pin-access trial
# =============================================================================

# Runs outside CI, on any hand-off LEF and model of the block
CHIP_BLOCK     ?= $(TOP)
CHIP_LEF       ?= build/kasane_rpu_power/handoff/$(CHIP_BLOCK).lef
CHIP_LIB       ?= $(dir $(CHIP_LEF))$(CHIP_BLOCK)_func_aged_slow.lib
CHIP_RUN       ?= $(notdir $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(CHIP_LEF))))))
CHIP_DIR       ?= build/chip_trial/$(CHIP_RUN)
CHIP_TECH      := $(PLATFORM)/lef/sg13g2_tech.lef
CHIP_THREADS   := 4
CHIP_FAULT_DIR  = $(CHIP_DIR)/fault
CHIP_FAULT_PIN ?= fs_tdata[0]

CHIP_CHECK = $(PYTHON) scripts/check_chip_route.py --tech-lef $(CHIP_TECH)

chip-trial chip-trial-fault: PNR_THREADS = $(CHIP_THREADS)

# The router's final count and its rule report must both be read and both
# be zero. A missing report or count fails the trial.
chip-trial:
	@test -f $(CHIP_LEF) || { echo "chip-trial: no abstract $(CHIP_LEF)"; exit 1; }
	@test -f $(CHIP_LIB) || { echo "chip-trial: no timing model $(CHIP_LIB)"; exit 1; }
	@rm -rf $(CHIP_DIR)/route && mkdir -p $(CHIP_DIR)/route
	$(PYTHON) chip/top.py $(CHIP_LEF) $(CHIP_DIR)/route/top.v --block $(CHIP_BLOCK)
	@start=$$(date +%s%N); \
	  CHIP_DIR=$(CHIP_DIR)/route CHIP_BLOCK=$(CHIP_BLOCK) CHIP_LEF=$(CHIP_LEF) CHIP_LIB=$(CHIP_LIB) \
	  CHIP_NETLIST=$(CHIP_DIR)/route/top.v $(call pnr_run,chip/trial.tcl,$(CHIP_DIR)/route/trial.log) > /dev/null 2>&1 \
	  || { tail -20 $(CHIP_DIR)/route/trial.log; echo "chip-trial: the layout run failed"; exit 1; }; \
	  echo "chip-trial: layout run $$(( ($$(date +%s%N) - start) / 1000000 )) ms wall time on $(PNR_THREADS) threads" | tee $(CHIP_DIR)/route/time.txt
	@test -f $(CHIP_DIR)/route/routed.def || { echo "chip-trial: no routed DEF"; exit 1; }
	@test -f $(CHIP_DIR)/route/route_drc.rpt || { echo "chip-trial: no rule report from the router"; exit 1; }
	@grep -i 'access' $(CHIP_DIR)/route/trial.log > $(CHIP_DIR)/route/access_messages.txt || true
	@echo "chip-trial: $$(wc -l < $(CHIP_DIR)/route/access_messages.txt) lines on pin access in the router's log"
	@final=$$(awk '/Number of violations = [0-9]+\.?$$/ { count = $$NF; sub(/\.$$/, "", count) } END { print count }' $(CHIP_DIR)/route/trial.log); \
	  listed=$$(grep -c '^violation type:' $(CHIP_DIR)/route/route_drc.rpt || true); \
	  test -n "$$final" || { echo "chip-trial: no final violation count in $(CHIP_DIR)/route/trial.log"; exit 1; }; \
	  echo "chip-trial: $$final violations at the end of the route, $$listed in the rule report"; \
	  if [ "$$final" != 0 ] || [ "$$listed" != 0 ]; then head -40 $(CHIP_DIR)/route/route_drc.rpt; echo "chip-trial FAIL  routing violations"; exit 1; fi
	@$(CHIP_CHECK) $(CHIP_DIR)/route/routed.def --lef $(CHIP_LEF) --access $(CHIP_DIR)/route/access.tsv \
	  > $(CHIP_DIR)/route/check.log 2>&1 || { cat $(CHIP_DIR)/route/check.log; echo "chip-trial FAIL  open pins"; exit 1; }
	@cat $(CHIP_DIR)/route/check.log
	@echo "chip-trial PASS  $(CHIP_LEF)"

# The open-pin check must fail on each cut of a routed net, and the whole
# trial must fail on each planted abstract, naming the closed pin.
CHIP_CUTS    = end,misses middle,pieces unrouted,no.wire
CHIP_CLOSED  = wall cap

chip-trial-fault: chip-trial
	@rm -rf $(CHIP_FAULT_DIR) && mkdir -p $(CHIP_FAULT_DIR)
	@for case in $(CHIP_CUTS); do \
	  set -- $$(echo $$case | tr , ' '); \
	  $(PYTHON) tests/cases/chip_route_cut.py $(CHIP_DIR)/route/routed.def $(CHIP_FAULT_DIR)/cut_$$1.def --cut $$1 \
	    > $(CHIP_FAULT_DIR)/cut_$$1.txt || exit 1; \
	  cat $(CHIP_FAULT_DIR)/cut_$$1.txt; \
	  net=$$(awk '{ sub(/,$$/, "", $$3); print $$3 }' $(CHIP_FAULT_DIR)/cut_$$1.txt); \
	  if $(CHIP_CHECK) $(CHIP_FAULT_DIR)/cut_$$1.def --lef $(CHIP_LEF) > $(CHIP_FAULT_DIR)/cut_$$1.log 2>&1; then \
	    cat $(CHIP_FAULT_DIR)/cut_$$1.log; echo "chip-trial-fault: the check passed the $$1 cut"; exit 1; fi; \
	  grep -F "fault   $$net: " $(CHIP_FAULT_DIR)/cut_$$1.log | grep -E "$$2" \
	    || { cat $(CHIP_FAULT_DIR)/cut_$$1.log; echo "chip-trial-fault: the $$1 cut failed, but not on $$net ($$2)"; exit 1; }; \
	done
	@for mode in $(CHIP_CLOSED); do \
	  $(PYTHON) tests/cases/cover_closed_pin.py $(CHIP_LEF) $(CHIP_FAULT_DIR)/$$mode.lef --pin '$(CHIP_FAULT_PIN)' --mode $$mode || exit 1; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) chip-trial CHIP_LEF=$(CHIP_FAULT_DIR)/$$mode.lef \
	       CHIP_LIB=$(CHIP_LIB) CHIP_BLOCK=$(CHIP_BLOCK) CHIP_DIR=$(CHIP_FAULT_DIR)/$$mode > $(CHIP_FAULT_DIR)/$$mode.log 2>&1; then \
	    cat $(CHIP_FAULT_DIR)/$$mode.log; echo "chip-trial-fault: the trial passed the $$mode abstract"; exit 1; fi; \
	  grep -E '^chip-trial: (layout run|[0-9]+ violations)|^chip-trial FAIL' $(CHIP_FAULT_DIR)/$$mode.log; \
	  for side in left right; do \
	    cat $(CHIP_FAULT_DIR)/$$mode/route/route_drc.rpt $(CHIP_FAULT_DIR)/$$mode/route/check.log 2>/dev/null \
	      | grep -F -w -e "net:$${side}_$(CHIP_FAULT_PIN)" -e "fault   $${side}_$(CHIP_FAULT_PIN):" | sort -u | head -3 | grep . \
	      || { cat $(CHIP_FAULT_DIR)/$$mode.log; echo "chip-trial-fault: the $$mode abstract failed, but not on $${side}_$(CHIP_FAULT_PIN)"; exit 1; }; \
	  done; \
	done
	@echo "chip-trial-fault: the check failed on every cut and the trial on every closed pin, as they must"

.PHONY: chip-trial chip-trial-fault
# =============================================================================
# Release 2.0: placement-region density
# =============================================================================

REGIONS_DEF      ?= $(COMPACT_BUILD)/6_placed.def
REGIONS_LIMITS   ?= $(COMPACT_REGIONS)
REGIONS_COUNTS   ?= $(POWER_BUILD)/synth/counts.txt
REGIONS_SETTINGS ?= $(COMPACT_SETTINGS)
REGIONS_OUT      ?= $(COMPACT_BUILD)/regions

REGIONS_ENV   = FLOW_SETTINGS=flow/settings FLOW_RELEASE_SETTINGS=$(REGIONS_SETTINGS) \
                FLOW_REGIONS=$(REGIONS_LIMITS) FLOW_COUNTS=$(REGIONS_COUNTS)
REGIONS_LINES = '^(check|info|fault|Error)'

# The layout is never a prerequisite, so that no target here can start a
# layout stage. A missing input stops the target instead.
define regions_inputs
	@for file in $(REGIONS_DEF) $(REGIONS_LIMITS) $(REGIONS_COUNTS) $(REGIONS_SETTINGS); do \
	  test -r $$file || { echo "$@: cannot read $$file"; exit 1; }; \
	done
	@mkdir -p $(REGIONS_OUT)/fault
endef

.PHONY: check-regions check-regions-fault

# Starting utilization and the standard-cell density of each placement region
check-regions:
	$(regions_inputs)
	@$(REGIONS_ENV) FLOW_DEF=$(REGIONS_DEF) openroad -no_init -exit scripts/region_density.tcl \
	  > $(REGIONS_OUT)/region_density.log 2>&1 \
	  || { grep -E $(REGIONS_LINES) $(REGIONS_OUT)/region_density.log; exit 1; }
	@grep -E $(REGIONS_LINES) $(REGIONS_OUT)/region_density.log

# The check must fail on channel 1 filled ten points over its limit, and
# name that region as over its limit.
check-regions-fault:
	$(regions_inputs)
	@$(REGIONS_ENV) FLOW_DEF=$(REGIONS_DEF) FAULT_DEF=$(REGIONS_OUT)/fault/region_overfull.def \
	  openroad -no_init -exit tests/cases/region_overfull.tcl > $(REGIONS_OUT)/fault/make_fault.log 2>&1 \
	  || { grep -E $(REGIONS_LINES) $(REGIONS_OUT)/fault/make_fault.log; exit 1; }
	@grep -E '^fault:' $(REGIONS_OUT)/fault/make_fault.log
	@if $(REGIONS_ENV) FLOW_DEF=$(REGIONS_OUT)/fault/region_overfull.def openroad -no_init -exit scripts/region_density.tcl \
	  > $(REGIONS_OUT)/fault/region_density.log 2>&1; then \
	  echo "$@: the check passed channel 1 over its limit"; exit 1; fi
	@grep -E '^check channel_1 +FAIL .*over its limit' $(REGIONS_OUT)/fault/region_density.log \
	  || { echo "$@: the check failed, but not on channel 1 over its limit"; \
	       grep -E $(REGIONS_LINES) $(REGIONS_OUT)/fault/region_density.log; exit 1; }
	@echo "$@: the check failed as it must"
