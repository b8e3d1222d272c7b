# GATE-LEVEL RUNS
# Scan flush of both routed levels and the four-state reset run of the top, each with a case that
# must fail. The simulator's command and options come from tools/gatesim.mk.
GATESIM_DIR           ?= build/gatesim
GATESIM_SLICE_NETLIST ?= build/pou_slice/views/pou_slice.v
GATESIM_TOP_NETLIST   ?= $(firstword $(shell ls -t $(wildcard $(foreach stage,eco views route groute cts place,build/pou_top/$(stage)/pou_top.v)) 2>/dev/null))
GATESIM_CELL_MODELS   ?= $(PLATFORM_DIR)/verilog/stdcell
GATESIM_CELLS         := $(GATESIM_DIR)/cells/asap7_cells.v
GATESIM_MEMORIES      := tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv

SCAN_LIMIT  ?= 1500
SCAN_MARGIN ?= 64
SCAN_SEED   ?= 1

.PHONY: gatesim scan-flush-pou_slice scan-flush-pou_top reset-x-pou_top
gatesim: scan-flush-pou_slice scan-flush-pou_top reset-x-pou_top

# Every input must exist, or the run fails.
define require_files
	@for file in $(1); do test -s "$$file" || { echo "gatesim: missing $$file"; exit 1; }; done
endef

# CELL LIBRARY
$(GATESIM_CELLS): scripts/gatesim_cells.py
	@mkdir -p $(dir $@)
	python3 scripts/gatesim_cells.py --models $(GATESIM_CELL_MODELS) --output $@

# SCAN FLUSH
# The trace reads each chain's length and inversion from the netlist. The flush shifts a random
# pattern through every chain and checks it at scan_out. The broken case takes a copy of the netlist
# with one chain broken. Its trace must fail, and its flush must fail on that chain alone against the
# intact netlist's table.
SCAN_NETLIST_pou_slice := $(GATESIM_SLICE_NETLIST)
SCAN_NETLIST_pou_top    = $(GATESIM_TOP_NETLIST)
SCAN_MACROS_pou_top     = --macro pou_slice=$(GATESIM_SLICE_NETLIST)
SCAN_BELOW_pou_top      = $(GATESIM_SLICE_NETLIST)
SCAN_DEFINES_pou_top   := $(GATESIM_DEFINE)SCAN_FLUSH_TOP
SCAN_BROKEN_pou_slice  := 3
SCAN_BROKEN_pou_top    := 66
SCAN_BREAK_pou_slice   := swap
SCAN_BREAK_pou_top     := cut

# scan_flush_run(level, netlist, log)
define scan_flush_run
	@printf '%s\n' $(GATESIM_CELLS) $(GATESIM_MEMORIES) $(SCAN_BELOW_$(1)) $(2) tb/gate/scan_flush_tb.sv \
	  > $(3:.log=.f)
	@start=$$(date +%s); \
	$(GATESIM_RUN) $(GATESIM_ZERO_DELAY) $(GATESIM_FILES) $(3:.log=.f) $(GATESIM_TOP) scan_flush_tb \
	  $(SCAN_DEFINES_$(1)) +chains=$(GATESIM_DIR)/$(1)/chains.hex +margin=$(SCAN_MARGIN) \
	  +pattern_seed=$(SCAN_SEED) > $(3) 2>&1; \
	status=$$?; echo "run time: $$(( $$(date +%s) - start )) s, exit $$status" >> $(3); exit 0
endef

define scan_flush_level
.PHONY: scan-trace-$(1) scan-flush-pass-$(1) scan-flush-broken-$(1)

scan-flush-$(1): scan-flush-pass-$(1) scan-flush-broken-$(1)

scan-trace-$(1): $(GATESIM_CELLS)
	@test -n "$$(SCAN_NETLIST_$(1))" || { echo "gatesim: no netlist of $(1)"; exit 1; }
	$$(call require_files,$$(SCAN_NETLIST_$(1)) $$(SCAN_BELOW_$(1)) $(GATESIM_MEMORIES))
	@mkdir -p $(GATESIM_DIR)/$(1)
	@echo "scan trace: $(1) from $$(SCAN_NETLIST_$(1))"
	@python3 scripts/scan_trace.py --netlist $$(SCAN_NETLIST_$(1)) --top $(1) $$(SCAN_MACROS_$(1)) \
	  --cells $(GATESIM_CELLS) $(GATESIM_MEMORIES) --limit $(SCAN_LIMIT) \
	  --json $(GATESIM_DIR)/$(1)/chains.json --hex $(GATESIM_DIR)/$(1)/chains.hex \
	  > $(GATESIM_DIR)/$(1)/trace.log 2>&1 || { cat $(GATESIM_DIR)/$(1)/trace.log; exit 1; }
	@tail -n 1 $(GATESIM_DIR)/$(1)/trace.log

scan-flush-pass-$(1): scan-trace-$(1)
	$$(call scan_flush_run,$(1),$$(SCAN_NETLIST_$(1)),$(GATESIM_DIR)/$(1)/flush.log)
	@grep -h -E '^(scan flush|SCAN FLUSH|run time)' $(GATESIM_DIR)/$(1)/flush.log
	@grep -q '^run time: .* exit 0$$$$' $(GATESIM_DIR)/$(1)/flush.log && grep -q '^SCAN FLUSH PASS' $(GATESIM_DIR)/$(1)/flush.log

scan-flush-broken-$(1): scan-trace-$(1)
	@python3 scripts/scan_break.py --netlist $$(SCAN_NETLIST_$(1)) --chains $(GATESIM_DIR)/$(1)/chains.json \
	  --chain $(SCAN_BROKEN_$(1)) --mode $(SCAN_BREAK_$(1)) --output $(GATESIM_DIR)/$(1)/broken/$(1).v
	@if python3 scripts/scan_trace.py --netlist $(GATESIM_DIR)/$(1)/broken/$(1).v --top $(1) $$(SCAN_MACROS_$(1)) \
	  --cells $(GATESIM_CELLS) $(GATESIM_MEMORIES) --limit $(SCAN_LIMIT) --json $(GATESIM_DIR)/$(1)/broken/chains.json \
	  --hex $(GATESIM_DIR)/$(1)/broken/chains.hex > $(GATESIM_DIR)/$(1)/broken/trace.log 2>&1; then \
	  echo "scan-flush-broken-$(1): the trace passes the broken netlist"; exit 1; \
	fi
	@grep '^scan trace: $(1): ' $(GATESIM_DIR)/$(1)/broken/trace.log
	$$(call scan_flush_run,$(1),$(GATESIM_DIR)/$(1)/broken/$(1).v,$(GATESIM_DIR)/$(1)/broken.log)
	@grep -h -E '^(scan chain *$(SCAN_BROKEN_$(1)):|SCAN FLUSH|run time)' $(GATESIM_DIR)/$(1)/broken.log
	@if grep -q '^run time: .* exit 0$$$$' $(GATESIM_DIR)/$(1)/broken.log || \
	    ! grep -q '^SCAN FLUSH FAIL: 1 of [0-9]* chains ($(SCAN_BROKEN_$(1)))$$$$' $(GATESIM_DIR)/$(1)/broken.log; then \
	  echo "scan-flush-broken-$(1): the broken chain $(SCAN_BROKEN_$(1)) was not caught alone"; exit 1; \
	else \
	  echo "scan-flush-broken-$(1): chain $(SCAN_BROKEN_$(1)) fails as expected"; \
	fi
endef

$(foreach level,pou_slice pou_top,$(eval $(call scan_flush_level,$(level))))

# FOUR-STATE RESET
# The top starts from X, both resets are held for their minimum lengths, and every control signal must
# be known in every cycle after, with the data inputs X while their valid is low. It runs on the RTL, on
# the RTL top over the routed slice netlist and on both netlists. Copies of the RTL with one reset term
# removed must fail. The clock-gate mutant is synthesized first, because the RTL hides it.
RESET_X_RTL        := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pou_top.json"))["files"]))')
RESET_X_SLICE_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pou_slice.json"))["files"]))')
RESET_X_TOP_RTL    := $(filter-out rtl/slice/% rtl/lib/pou_sram_%,$(RESET_X_RTL))
RESET_X_MUTANTS    := ctrl_enable reg_ack
RESET_X_GATE_MUTANTS := row_gate
RESET_X_CYCLES     ?= 256
RESET_X_IDLE_DATA  ?= x

# reset_x_run(name, files, include folder)
define reset_x_run
	@mkdir -p $(GATESIM_DIR)/reset_x
	@printf '%s\n' $(GATESIM_CELLS) $(GATESIM_MEMORIES) $(2) tb/gate/reset_x_tb.sv > $(GATESIM_DIR)/reset_x/$(1).f
	@start=$$(date +%s); \
	$(GATESIM_RUN) $(GATESIM_ZERO_DELAY) $(GATESIM_INCLUDE)$(3) $(GATESIM_FILES) $(GATESIM_DIR)/reset_x/$(1).f \
	  $(GATESIM_TOP) reset_x_tb +cycles=$(RESET_X_CYCLES) +idle_data=$(RESET_X_IDLE_DATA) \
	  > $(GATESIM_DIR)/reset_x/$(1).log 2>&1; \
	status=$$?; echo "run time: $$(( $$(date +%s) - start )) s, exit $$status" >> $(GATESIM_DIR)/reset_x/$(1).log
	@grep -h -E '^(reset x: unknown|RESET X|run time)' $(GATESIM_DIR)/reset_x/$(1).log
endef

define reset_x_expect_pass
	@grep -q '^run time: .* exit 0$$' $(GATESIM_DIR)/reset_x/$(1).log && grep -q '^RESET X PASS' $(GATESIM_DIR)/reset_x/$(1).log
endef

define reset_x_expect_fail
	@if grep -q '^run time: .* exit 0$$' $(GATESIM_DIR)/reset_x/$(1).log || \
	    ! grep -q '^RESET X FAIL' $(GATESIM_DIR)/reset_x/$(1).log; then \
	  echo "reset-x $(1): the mutant was not caught"; exit 1; \
	else \
	  echo "reset-x $(1): fails as expected"; \
	fi
endef

RESET_X_RUNS := rtl slice-netlist netlist $(addprefix mutant-,$(RESET_X_MUTANTS) $(RESET_X_GATE_MUTANTS))
.PHONY: $(addprefix reset-x-,$(addsuffix -pou_top,$(RESET_X_RUNS)))
reset-x-pou_top: $(addprefix reset-x-,$(addsuffix -pou_top,$(RESET_X_RUNS)))

reset-x-rtl-pou_top: $(GATESIM_CELLS)
	$(call require_files,$(RESET_X_RTL))
	$(call reset_x_run,rtl,$(RESET_X_RTL),rtl)
	$(call reset_x_expect_pass,rtl)

reset-x-slice-netlist-pou_top: $(GATESIM_CELLS)
	$(call require_files,$(RESET_X_TOP_RTL) $(GATESIM_SLICE_NETLIST))
	$(call reset_x_run,slice_netlist,$(RESET_X_TOP_RTL) $(GATESIM_SLICE_NETLIST),rtl)
	$(call reset_x_expect_pass,slice_netlist)

reset-x-netlist-pou_top: $(GATESIM_CELLS)
	@test -n "$(GATESIM_TOP_NETLIST)" || { echo "gatesim: no netlist of pou_top"; exit 1; }
	$(call require_files,$(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST))
	@echo "reset x: $(GATESIM_TOP_NETLIST) over $(GATESIM_SLICE_NETLIST)"
	$(call reset_x_run,netlist,rtl/pou_pkg.sv $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST),rtl)
	$(call reset_x_expect_pass,netlist)

$(addprefix reset-x-mutant-,$(addsuffix -pou_top,$(RESET_X_MUTANTS))): reset-x-mutant-%-pou_top: $(GATESIM_CELLS)
	@python3 scripts/reset_x_mutant.py --design designs/pou_top.json --mutant $* \
	  --output $(GATESIM_DIR)/reset_x/mutant_$*
	$(call reset_x_run,mutant_$*,$(addprefix $(GATESIM_DIR)/reset_x/mutant_$*/,$(RESET_X_RTL)),$(GATESIM_DIR)/reset_x/mutant_$*/rtl)
	$(call reset_x_expect_fail,mutant_$*)

# A gate-level mutant is the slice's RTL copy synthesized with the flow's script and settings, run under the RTL top.
$(addprefix reset-x-mutant-,$(addsuffix -pou_top,$(RESET_X_GATE_MUTANTS))): reset-x-mutant-%-pou_top: $(GATESIM_CELLS)
	@rm -rf $(GATESIM_DIR)/reset_x/mutant_$*
	@python3 scripts/reset_x_mutant.py --design designs/pou_slice.json --mutant $* \
	  --output $(GATESIM_DIR)/reset_x/mutant_$*
	@echo "reset x: synthesis of the $* mutant of pou_slice"
	@SYNTH_TOP=pou_slice THREADS=$(THREADS) SYNTH_LIBS="$(call corner_libs,SS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_PARAMETERS="$(PARAMETERS_pou_slice)" SYNTH_BLACKBOXES="" \
	SYNTH_RTL="$(addprefix $(GATESIM_DIR)/reset_x/mutant_$*/,$(RESET_X_SLICE_RTL))" SYNTH_SDC=$(SDC_pou_slice) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(GATESIM_DIR)/reset_x/mutant_$*/stages \
	SYNTH_REPORT=$(GATESIM_DIR)/reset_x/mutant_$*/pou_slice.usage SYNTH_NETLIST=$(GATESIM_DIR)/reset_x/mutant_$*/pou_slice.v \
	$(SYNTHESIS) tools/synth.tcl > $(GATESIM_DIR)/reset_x/mutant_$*/synth.log 2>&1 \
	  || { tail -20 $(GATESIM_DIR)/reset_x/mutant_$*/synth.log; exit 1; }
	$(call reset_x_run,mutant_$*,$(RESET_X_TOP_RTL) $(GATESIM_DIR)/reset_x/mutant_$*/pou_slice.v,rtl)
	$(call reset_x_expect_fail,mutant_$*)

# THE LATE REVISION
# The scan flush of both late netlists, whose new flops are spare flops of the chains, and the four-state reset
# run of the late top over the late slice. The RTL runs and the reset mutants are the base's.
LATE_GATESIM_SETTINGS := GATESIM_DIR=build/gatesim_eco GATESIM_SLICE_NETLIST=build/pou_slice_eco/views/pou_slice.v \
                         GATESIM_TOP_NETLIST=build/pou_top_eco/eco/pou_top.v

.PHONY: gatesim-late
gatesim-late: build/pou_slice_eco/views/pou_slice.lef build/pou_top_eco/eco/pou_top.odb
	@$(MAKE) --no-print-directory scan-flush-pou_slice scan-flush-pou_top reset-x-netlist-pou_top $(LATE_GATESIM_SETTINGS)
