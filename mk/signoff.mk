# SIGN-OFF
# Every level of both revisions is built to GDS, run whole through sign-off and then through the project's
# own checks. Steps log to build/signoff/steps, and build/signoff/summary.txt keeps each verdict.
SIGNOFF_STEP_DIR ?= build/signoff/steps
SIGNOFF_SUMMARY ?= build/signoff/summary.txt
RECORD ?=
# RELEASE=1 makes every whole run a release run (signoff run --release), which compares its figures with
# runs/signoff.csv and so cannot also write them.
RELEASE ?=
ifeq ($(RECORD)$(RELEASE),11)
$(error RECORD=1 and RELEASE=1 exclude each other: a release run compares figures with the record)
endif

# Three steps at once at four threads or cores each leave room for the eight of detailed routing.
SIGNOFF_JOBS ?= 3
SIGNOFF_THREADS ?= 4

# The late-change revision's configurations come from its own flow. A missing one fails the sign-off.
REVISION_CONFIGS := signoff/pou_slice_eco.toml signoff/pou_top_eco.toml
SIGNOFF_CONFIGS := signoff/pou_slice.toml signoff/pou_top.toml $(REVISION_CONFIGS)
SIGNOFF_NAMES := $(basename $(notdir $(SIGNOFF_CONFIGS)))
SIGNOFF_TOPS := pou_top pou_top_eco

FLOW_TARGETS_pou_slice := gds-pou_slice views-pou_slice
FLOW_TARGETS_pou_top := gds-pou_top
FLOW_TARGETS_pou_slice_eco := gds-pou_slice_eco views-pou_slice_eco
FLOW_TARGETS_pou_top_eco := gds-pou_top_eco

OWN_STEPS := checks checks-late check-tests gatesim gatesim-late check-floorplan check-trunk count-eco $(addprefix equivalence-route-,$(SIGNOFF_NAMES))

# Make starts ready steps in the order of this list, so the flows and whole runs come first.
SIGNOFF_STEPS := $(addprefix flow-,$(SIGNOFF_NAMES)) $(addprefix run-,$(SIGNOFF_NAMES)) $(OWN_STEPS)

# The IR split reads both whole runs of the base revision.
SIGNOFF_SETTINGS := THREADS=$(SIGNOFF_THREADS) GATESIM_THREADS=$(SIGNOFF_THREADS) \
                    CHECK_SLICE_SIGNOFF=build/signoff/pou_slice/report.json \
                    CHECK_TOP_SIGNOFF=build/signoff/pou_top/report.json

# STEP ORDER
# A top is laid out on its slice's views and streamed with its slice's GDS. The late-change revision may
# start from the base revision's layout, so its flow waits for that.
signoff-flow-pou_top: signoff-flow-pou_slice
signoff-flow-pou_slice_eco: signoff-flow-pou_slice
signoff-flow-pou_top_eco: signoff-flow-pou_slice_eco signoff-flow-pou_top
$(foreach name,$(SIGNOFF_NAMES),$(eval signoff-run-$(name): signoff-flow-$(name)))
$(foreach name,$(SIGNOFF_NAMES),$(eval signoff-equivalence-route-$(name): signoff-flow-$(name)))

# The top's power counts each slice at the power of the slice's whole run in its default folder, and the
# levels check needs that run to pass, so a top runs only once its slice's run has ended.
signoff-run-pou_top: signoff-run-pou_slice
signoff-run-pou_top_eco: signoff-run-pou_slice_eco

signoff-check-tests signoff-gatesim signoff-check-floorplan signoff-check-trunk: signoff-flow-pou_top
signoff-checks: signoff-run-pou_top
signoff-checks-late: signoff-run-pou_top_eco signoff-flow-pou_slice_eco
signoff-gatesim-late: signoff-flow-pou_top_eco signoff-flow-pou_slice_eco
# The late changes' cell counts compare each late layout with the one that it starts from.
signoff-count-eco: signoff-flow-pou_slice_eco signoff-flow-pou_top_eco

# WHOLE RUNS
# Each run takes SIGNOFF_CORES cores, or SIGNOFF_CORES_<name> where that is set. A whole top run takes most of the machine's memory, so the two tops
# take turns through a lock. With RECORD=1 every run takes that lock, so that no two runs write
# runs/signoff.csv at once. A run that ends with a verdict lets the steps after it go on, whatever the verdict.
signoff_lock = $(if $(or $(filter 1,$(RECORD)),$(filter $(1),$(SIGNOFF_TOPS))),flock $(SIGNOFF_STEP_DIR)/run.lock)

$(addprefix signoff-run-,$(SIGNOFF_NAMES)): signoff-run-%:
	@mkdir -p $(SIGNOFF_STEP_DIR); start=$$(date +%s); \
	$(call signoff_lock,$*) signoff run signoff/$*.toml -j $(or $(SIGNOFF_CORES_$*),$(SIGNOFF_CORES)) --out build/signoff/$* \
	  $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release) > $(SIGNOFF_STEP_DIR)/run-$*.log 2>&1; status=$$?; \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_STEP_DIR)/run-$*.log | tail -n 1); \
	case "$$verdict" in "SIGNOFF PASS"*) result=pass ;; *) result=FAIL ;; esac; \
	echo "run-$* $$result in $$(( $$(date +%s) - start )) s: $${verdict:-no verdict, exit $$status}" \
	  | tee -a $(SIGNOFF_STEP_DIR)/run-$*.log > $(SIGNOFF_STEP_DIR)/run-$*.result; \
	echo "signoff: $$(cat $(SIGNOFF_STEP_DIR)/run-$*.result)"; \
	test -n "$$verdict"

# FLOW AND OWN CHECKS
# Each step's make takes what other steps build as old files, as in CI.
$(addprefix signoff-flow-,$(SIGNOFF_NAMES)): signoff-flow-%:
	$(call step_run,flow-$*,$(SIGNOFF_STEP_DIR),signoff,$(MAKE) --no-print-directory $(FLOW_TARGETS_$*) $(SIGNOFF_SETTINGS) \
	  $(addprefix -o ,$(filter-out $(call flow_files,$*),$(ALL_FLOW_FILES))),stops)

$(addprefix signoff-,$(OWN_STEPS)): signoff-%:
	$(call step_run,$*,$(SIGNOFF_STEP_DIR),signoff,$(MAKE) --no-print-directory $* $(SIGNOFF_SETTINGS) \
	  $(addprefix -o ,$(ALL_FLOW_FILES)) $(call what_if,$*))

# SUMMARY
.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff:
	@rm -rf $(SIGNOFF_STEP_DIR) && mkdir -p $(SIGNOFF_STEP_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_STEPS)) 2>&1 \
	  | tee $(SIGNOFF_STEP_DIR)/make.log; \
	echo "signoff: wall time $$(( $$(date +%s) - start )) s"
	@{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with uncommitted changes')"; \
	  for config in $(filter-out $(wildcard $(SIGNOFF_CONFIGS)),$(SIGNOFF_CONFIGS)); do echo "missing $$config"; done; \
	  for step in $(SIGNOFF_STEPS); do \
	    cat $(SIGNOFF_STEP_DIR)/$$step.result 2>/dev/null || echo "$$step not run, because a step that it needs failed or has no target"; \
	  done; } > $(SIGNOFF_SUMMARY)
	@passed=$$(grep -c ' pass in ' $(SIGNOFF_SUMMARY)); failed=$$(grep -v -c -e ' pass in ' -e '^commit ' $(SIGNOFF_SUMMARY)); \
	echo "signoff: $$passed passed, $$failed failed" >> $(SIGNOFF_SUMMARY); \
	cat $(SIGNOFF_SUMMARY); \
	test $$failed -eq 0
