# -----------------------------------------------------------------------------
# sim.mk : scan shift and reset checks in the simulator
# -----------------------------------------------------------------------------

PYTHON       ?= python3
SIM_DIR      ?= build/simchecks
SIM_THREADS  := 3
SIM_OPTIONS  := --seed 1 -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Cell and macro models, read from the kit
SIM_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS    := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_MACROS   := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# The routed netlist once it exists, else the placed one
SIM_NETLIST  ?= $(if $(wildcard $(BUILD)/final.v),$(BUILD)/final.v,$(BUILD)/6_placed.v)
STITCH_LOG   ?= $(BUILD)/5_stitch/5_stitch.log
SCAN_ORDER   ?= $(BUILD)/5_stitch_scan.def

.PHONY: check-scan check-scan-fault check-scan-order-fault check-reset-x check-reset-x-fault

# sim_check NAME TOP LOG FILES [ARGS]: one testbench run, which passes only
# on a zero exit and the bench's own PASS line
define sim_check
	@for file in $(4); do test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done
	@mkdir -p $(dir $(3))
	@start=$$(date +%s); \
	$(SIM_TOOL) sim $(SIM_OPTIONS) --top $(2) $(4) $(5) > $(3) 2>&1; status=$$?; \
	grep -E '^$(1):' $(3) | head -24; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(3)"; \
	if [ $$status -ne 0 ] || ! grep -q '^$(1): PASS' $(3); then tail -4 $(3); exit 1; fi
endef

# sim_expect_fail NAME TOP LOG FILES ARGS PATTERN: as sim_check, but the run
# must fail, and with a line that matches PATTERN
define sim_expect_fail
	@for file in $(4); do test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done
	@mkdir -p $(dir $(3))
	@start=$$(date +%s); \
	$(SIM_TOOL) sim $(SIM_OPTIONS) --top $(2) $(4) $(5) > $(3) 2>&1; status=$$?; \
	grep -E '^(ERROR: .*)?$(1):' $(3) | head -24; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(3)"; \
	if [ $$status -eq 0 ]; then echo "$(1): the check passed a faulty design"; exit 1; fi; \
	if ! grep -Eq '$(6)' $(3); then echo "$(1): the run failed, but not on the fault"; tail -4 $(3); exit 1; fi
endef

# =============================================================================
# Scan shift
# =============================================================================

SCAN_BENCH := tb/scan_shift_tb.sv

# scan_inputs NETLIST DIR: chain lengths and the order probe from the chain
# order file, checked against the stitch log and the netlist
scan_inputs = test -f $(SCAN_ORDER) || { echo "scan: the chain order file $(SCAN_ORDER) is missing"; exit 1; }; \
              mkdir -p $(2) && $(PYTHON) scripts/scan_chains.py --log $(STITCH_LOG) --order $(SCAN_ORDER) \
              --netlist $(1) --out $(2)/chains.args --probe $(2)/scan_order_probe.sv

# scan_files NETLIST DIR: what the testbench compiles
scan_files = $(SIM_CELLS) $(SIM_MACROS) $(1) $(2)/scan_order_probe.sv $(SCAN_BENCH)

check-scan:
	@$(call scan_inputs,$(SIM_NETLIST),$(SIM_DIR)/scan)
	$(call sim_check,scan,scan_shift_tb,$(SIM_DIR)/scan/scan.log,$(call scan_files,$(SIM_NETLIST),$(SIM_DIR)/scan),-f $(SIM_DIR)/scan/chains.args)

# Two scan connections swapped between chains 2 and 5
check-scan-fault:
	@mkdir -p $(SIM_DIR)/scan_fault
	@$(PYTHON) tests/cases/scan_swap.py $(SIM_NETLIST) $(SIM_DIR)/scan_fault/swapped.v
	@$(call scan_inputs,$(SIM_DIR)/scan_fault/swapped.v,$(SIM_DIR)/scan_fault) > /dev/null
	$(call sim_expect_fail,scan,scan_shift_tb,$(SIM_DIR)/scan_fault/scan.log,$(call scan_files,$(SIM_DIR)/scan_fault/swapped.v,$(SIM_DIR)/scan_fault),-f $(SIM_DIR)/scan_fault/chains.args,scan: FAIL)
	@echo "check-scan-fault: the check failed as it must"

# Two flops of chain 3 trade places in its shift path. Length and ends are
# kept, so only the compare against the chain order file can see it.
check-scan-order-fault:
	@mkdir -p $(SIM_DIR)/scan_order_fault
	@$(PYTHON) tests/cases/scan_order_swap.py $(SIM_NETLIST) $(SIM_DIR)/scan_order_fault/swapped.v
	@$(call scan_inputs,$(SIM_DIR)/scan_order_fault/swapped.v,$(SIM_DIR)/scan_order_fault) > /dev/null
	$(call sim_expect_fail,scan,scan_shift_tb,$(SIM_DIR)/scan_order_fault/scan.log,$(call scan_files,$(SIM_DIR)/scan_order_fault/swapped.v,$(SIM_DIR)/scan_order_fault),-f $(SIM_DIR)/scan_order_fault/chains.args,^scan: chain 3 position [0-9]+ .*expected)
	@echo "check-scan-order-fault: the check failed as it must"

# =============================================================================
# Unknown outputs after reset
# =============================================================================

RESET_BENCH := tb/reset_x_tb.sv
RTL_MODELS  := tb/models/sg13g2_slgcp_1.sv

check-reset-x:
	@test -n "$(RTL_FILES)" || { echo "reset_x: no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call sim_check,reset_x,reset_x_tb,$(SIM_DIR)/reset_x/rtl.log,$(SIM_MACROS) $(RTL_MODELS) $(RTL_FILES) $(RESET_BENCH))
	$(call sim_check,reset_x,reset_x_tb,$(SIM_DIR)/reset_x/netlist.log,$(SIM_CELLS) $(SIM_MACROS) $(SIM_NETLIST) $(RESET_BENCH))

# The active enable of the configuration without its reset
check-reset-x-fault:
	@$(PYTHON) tests/cases/reset_removed.py $(DESIGN_JSON) $(SIM_DIR)/reset_x_fault/rtl
	$(call sim_expect_fail,reset_x,reset_x_tb,$(SIM_DIR)/reset_x_fault/rtl.log,$(SIM_MACROS) $(RTL_MODELS) $$(cat $(SIM_DIR)/reset_x_fault/rtl/files.txt) $(RESET_BENCH),,reset_x: FAIL. [0-9]+ unknown)
	@echo "check-reset-x-fault: the check failed as it must"


# =============================================================================
# Testbench binary
# =============================================================================

BENCH_THREADS := 4

# bench_binary DIR TOP FILES: the testbench built into DIR/bench with the
# options that the sign-off builds it with
bench_binary = $(SIM_TOOL) verilate --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
               -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique \
               --x-assign unique --Mdir $(1) --top-module $(2) -o bench $(3)

# =============================================================================
# Band bank checks
# =============================================================================

# bench_with_monitors DIR FILES: as bench_binary, but every module that
# nothing instantiates is a top, so that a monitor can sit beside the bench
bench_with_monitors = $(SIM_TOOL) verilate --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
                      -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP --x-initial unique \
                      --x-assign unique --Mdir $(1) -o bench $(2)

# random_start SEED: run options that start every register and memory word
# at a random value
random_start = +verilator+rand+reset+2 +verilator+seed+$(1)
