# SIMULATION
# make -f tools/sim.mk sim           every bench run in Verilator
# make -f tools/sim.mk sim-NAME      one run, e.g. sim-workload
# make -f tools/sim.mk poppy-NAME    one run in Poppy

SIM_DIR     ?= build/sim
SIM_PERIOD  ?= 0.847
SIM_SEED    ?= 1
SIM_JOBS    ?= 4
SIM_TESTS   := workload latency held_stream held_rate burst walk_parity held_stall ordering ordering_rows status limits resets reset_transfer registers close_block

SIM_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pou_top.json"))["files"]))')
SIM_BENCH   := tb/pou_tb_pkg.sv tb/pou_tb_fabric.sv tb/pou_tb_reg_master.sv tb/pou_tb.sv
SIM_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MODELS  := tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv $(SIM_CELLS)
SIM_FILES   := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_BIN     := $(SIM_DIR)/obj/Vpou_tb

# run options beyond +test
SIM_ARGS_resets := +verilator+rand+reset+2

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --top-module pou_tb \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
                   --x-initial unique --x-assign unique -Irtl -Itb \
                   --build-jobs $(SIM_JOBS) -CFLAGS -O1

.PHONY: sim sim-build $(addprefix sim-,$(SIM_TESTS)) $(addprefix poppy-,$(SIM_TESTS))

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(SIM_DIR)/obj $(SIM_FILES) > $(SIM_DIR)/build.log 2>&1 || \
	  { grep -m 5 '%Error' $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_BIN)
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  $(MAKE) -f tools/sim.mk --no-print-directory sim-$$test || failed=$$((failed + 1)); \
	done; \
	echo "sim: $$failed of $(words $(SIM_TESTS)) runs failed"; \
	test $$failed -eq 0

$(addprefix sim-,$(SIM_TESTS)): sim-%: $(SIM_BIN)
	@$(SIM_BIN) +verilator+seed+$(SIM_SEED) +test=$* $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/run.$*.log 2>&1; \
	status=$$?; \
	grep -E '^(FIGURE|%Error|%Fatal)' $(SIM_DIR)/run.$*.log | head -n 12; \
	last=$$(grep -v -E '^(- |FIGURE )' $(SIM_DIR)/run.$*.log | grep -v '^\s*$$' | tail -n 1); \
	seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(SIM_DIR)/run.$*.log); \
	echo "sim-$*: $$last ($$seconds s)"; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS"

$(addprefix poppy-,$(SIM_TESTS)): poppy-%: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/poppy.f
	poppy sim -f $(SIM_DIR)/poppy.f --top pou_tb --timescale 1ns/1ps -Irtl -Itb --seed $(SIM_SEED) \
	  +test=$* +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy.$*.log 2>&1; \
	status=$$?; tail -n 3 $(SIM_DIR)/poppy.$*.log; exit $$status

# RATE PROBE
# make rate-probe   fabric request rate under barrier-heavy traffic (scripts/rate_probe.py), a
#                   probe on a patched copy of the bench, outside the bench's runs
PROBE_DIR   := $(SIM_DIR)/probe
PROBE_BENCH := $(PROBE_DIR)/pou_tb.sv
PROBE_BIN   := $(PROBE_DIR)/obj/Vpou_tb

.PHONY: rate-probe

$(PROBE_BENCH): tb/pou_tb.sv scripts/rate_probe.py
	@mkdir -p $(PROBE_DIR)
	python3 scripts/rate_probe.py patch tb/pou_tb.sv $@

$(PROBE_BIN): $(SIM_RTL) $(SIM_MODELS) $(filter-out tb/pou_tb.sv,$(SIM_BENCH)) $(PROBE_BENCH)
	verilator $(VERILATOR_FLAGS) -I$(PROBE_DIR) --Mdir $(PROBE_DIR)/obj $(SIM_RTL) $(SIM_MODELS) \
	  $(filter-out tb/pou_tb.sv,$(SIM_BENCH)) $(PROBE_BENCH) > $(PROBE_DIR)/build.log 2>&1 || \
	  { grep -m 5 '%Error' $(PROBE_DIR)/build.log; exit 1; }

rate-probe: $(PROBE_BIN)
	PROBE_JOBS=$(SIM_JOBS) python3 scripts/rate_probe.py run $(PROBE_BIN) $(PROBE_DIR)
