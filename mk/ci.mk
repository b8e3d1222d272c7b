# CONTINUOUS INTEGRATION
# Each step starts once the files it reads exist and logs to build/ci/STEP.log; the last line counts them.
CI_DIR ?= build/ci

# Seven steps at once, each flow, flat timing and gate-level job on four threads and each sign-off job on
# three cores. Most sign-off steps keep one core busy for most of their time (simulation, the constraint
# audit), so five steps left a third of the machine's 15 cores idle. Detailed routing takes eight threads
# for a few minutes.
CI_JOBS ?= 7
CI_THREADS ?= 4
CI_CORES ?= 3

CI_FLOW_STEPS := place-pou_slice route-pou_slice eco-pou_slice views-pou_slice gds-pou_slice \
                 place-pou_top route-pou_top eco-pou_top gds-pou_top
CI_LAYOUT_STEPS := routed-pou_top routing-pou_top checks gatesim equivalence-route-pou_top check-tests check-floorplan early-pou_top \
                   routed-pou_slice equivalence-route-pou_slice early-pou_slice
CI_RTL_STEPS := mutants-pou_top mutants-pou_slice coverage-pou_top coverage-pou_slice \
                bench-pou_top bench-pou_slice model-tests mutant-104-equivalence

# The late-change revision: its patched sources first, then its flow and proofs at both levels and the
# bench, coverage and mutants of its two configurations.
CI_ECO_STEPS := late-sources gds-pou_slice_eco views-pou_slice_eco equivalence-route-pou_slice_eco \
                patch-pou_top_eco gds-pou_top_eco equivalence-route-pou_top_eco count-eco gatesim-late \
                mutants-pou_top_eco mutants-pou_slice_eco coverage-pou_top_eco coverage-pou_slice_eco \
                bench-pou_top_eco bench-pou_slice_eco
CI_ECO_PLANNED :=

# Make starts ready steps in the order of this list: the flow first, then the four mutant runs, the
# longest steps that need no layout, so that none of them starts last.
CI_MUTANT_STEPS := mutants-pou_top mutants-pou_top_eco mutants-pou_slice mutants-pou_slice_eco
CI_STEPS ?= $(CI_FLOW_STEPS) late-sources $(CI_MUTANT_STEPS) $(CI_LAYOUT_STEPS) \
            $(filter-out late-sources $(CI_MUTANT_STEPS),$(CI_RTL_STEPS) $(CI_ECO_STEPS))
CI_KNOWN_STEPS := $(sort $(CI_FLOW_STEPS) $(CI_LAYOUT_STEPS) $(CI_RTL_STEPS) $(CI_ECO_PLANNED) $(CI_ECO_STEPS) $(CI_STEPS))

# The layout checks read the sign-off figures of the routed checks below. The IR split is left
# out here: the top counts a slice's power only from a whole run of the slice, which CI has no
# time for, so the top's drop would be an estimate and the check refuses it.
CI_SETTINGS = THREADS=$(CI_THREADS) GATESIM_THREADS=$(CI_THREADS) VERIFY_JOBS=$(CI_CORES) SIGNOFF_CORES=$(CI_CORES) \
               CHECK_SLICE_SIGNOFF=build/signoff/pou_slice.routed/report.json \
               CHECK_TOP_SIGNOFF=build/signoff/pou_top.routed/report.json \
               CHECKS="$(filter-out ir-split,$(CHECKS))"

# The routed top's timing and routing checks run side by side on four cores each, since they start last.
CI_SETTINGS_routed-pou_top := SIGNOFF_CORES=4
CI_SETTINGS_routing-pou_top := SIGNOFF_CORES=4

# STEP ORDER
ci-route-pou_slice: ci-place-pou_slice
ci-eco-pou_slice: ci-route-pou_slice
ci-views-pou_slice ci-gds-pou_slice: ci-eco-pou_slice
ci-place-pou_top: ci-views-pou_slice
ci-route-pou_top: ci-place-pou_top
ci-eco-pou_top: ci-route-pou_top
ci-gds-pou_top: ci-eco-pou_top ci-gds-pou_slice
ci-early-pou_slice: ci-place-pou_slice
ci-early-pou_top ci-check-floorplan ci-check-tests: ci-place-pou_top
ci-routed-pou_slice: ci-gds-pou_slice
ci-routed-pou_top ci-routing-pou_top: ci-gds-pou_top
ci-equivalence-route-pou_slice: ci-views-pou_slice
ci-equivalence-route-pou_top ci-checks ci-gatesim: ci-eco-pou_top
$(addprefix ci-,$(filter-out late-sources,$(CI_ECO_STEPS))): ci-late-sources
ci-gds-pou_slice_eco: ci-gds-pou_slice ci-views-pou_slice
ci-views-pou_slice_eco: ci-gds-pou_slice_eco
ci-patch-pou_top_eco: ci-eco-pou_top
ci-gds-pou_top_eco: ci-views-pou_slice_eco ci-gds-pou_top ci-patch-pou_top_eco
ci-equivalence-route-pou_slice_eco: ci-views-pou_slice_eco
ci-equivalence-route-pou_top_eco: ci-gds-pou_top_eco
ci-count-eco ci-gatesim-late: ci-gds-pou_slice_eco ci-gds-pou_top_eco

# The late steps take the patched sources, and what an earlier late step built, as old files, for the
# same reason as the flow's stages below.
LATE_SOURCES := build/eco/applied.txt build/eco/applied_retry.txt
$(foreach step,$(filter-out late-sources,$(CI_ECO_STEPS)),$(eval CI_SETTINGS_$(step) += $(addprefix -o ,$(LATE_SOURCES))))
CI_SETTINGS_views-pou_slice_eco += -o build/pou_slice_eco/eco/pou_slice.odb
CI_SETTINGS_equivalence-route-pou_slice_eco += -o build/pou_slice_eco/eco/pou_slice.v
CI_SETTINGS_gds-pou_top_eco += -o build/pou_slice_eco/final/pou_slice.gds -o build/pou_slice_eco/views/pou_slice.lef \
                               -o build/pou_top_eco/patch/retry.tcl
CI_SETTINGS_equivalence-route-pou_top_eco += -o build/pou_top_eco/eco/pou_top.v
CI_SETTINGS_gatesim-late += -o build/pou_slice_eco/views/pou_slice.lef -o build/pou_top_eco/eco/pou_top.odb

# FLOW RESULTS
# Every stage target depends on a stamp that is rehashed on each call, and two makes that rehash one
# stamp at once can each take it for changed and rerun the stage. So a step's make gets the results of
# every stage that another step builds as old files (-o), which it reads but never remakes.
FLOW_STAGES := place route eco views gds
FLOW_FILES_place := synth/@.v floorplan/@.odb place/@.odb place/@.def place/@.v
FLOW_FILES_route := cts/@.odb groute/@.odb route/@.odb route/@.def route/@.v route/@.spef
FLOW_FILES_eco := eco/@.odb eco/@.def eco/@.v eco/@.spef
FLOW_FILES_views := views/@.lef views/@.v
FLOW_FILES_gds := final/@.gds
FLOW_BEFORE_route := place
FLOW_BEFORE_eco := place route
FLOW_BEFORE_gds := place route eco

# stage_files(stage, level), flow_files(level)
stage_files = $(foreach file,$(FLOW_FILES_$(1)),build/$(2)/$(subst @,$(2),$(file)))
flow_files = $(foreach stage,$(FLOW_STAGES),$(call stage_files,$(stage),$(1)))
ALL_FLOW_FILES = $(foreach level,$(LEVELS),$(call flow_files,$(level)))

# old_files(step, steps): what the step's make must not remake. A flow step STAGE-LEVEL also builds the
# earlier stages of its level that no listed step builds. Views always follow a step that repaired the level.
step_stage = $(firstword $(subst -, ,$(1)))
step_level = $(patsubst $(call step_stage,$(1))-%,%,$(1))
done_stages = $(if $(filter views,$(call step_stage,$(1))),place route eco, \
                $(foreach stage,$(FLOW_BEFORE_$(call step_stage,$(1))),$(if $(filter $(stage)-$(call step_level,$(1)),$(2)),$(stage))))
old_files = $(addprefix -o ,$(if $(filter $(FLOW_STAGES),$(call step_stage,$(1))), \
              $(filter-out $(call flow_files,$(call step_level,$(1))),$(ALL_FLOW_FILES)) \
              $(foreach stage,$(call done_stages,$(1),$(2)),$(call stage_files,$(stage),$(call step_level,$(1)))), \
              $(ALL_FLOW_FILES)))

# A proof's make takes its netlist as old, and then as new (-W), so that the proof reruns on it.
what_if = $(addprefix -W ,$(if $(filter equivalence-route-%,$(1)),$(ROUTED_NETLIST_$(patsubst equivalence-route-%,%,$(1)))))

# step_run(step, folder, label, command, stops): runs a step into FOLDER/STEP.log and ends that log, and
# FOLDER/STEP.result, with its verdict and seconds. Only a step that stops (a flow stage) holds back the
# steps that wait on it when it fails; any other failure is counted at the end.
define step_run
@mkdir -p $(2); start=$$(date +%s); \
{ $(4); } > $(2)/$(1).log 2>&1; status=$$?; \
if [ $$status -eq 0 ]; then verdict=pass; else verdict=FAIL; tail -n 30 $(2)/$(1).log; fi; \
echo "$(1) $$verdict in $$(( $$(date +%s) - start )) s" | tee -a $(2)/$(1).log > $(2)/$(1).result; \
echo "$(3): $$(cat $(2)/$(1).result)"; \
test $$status -eq 0 || test -z "$(5)"
endef

.PHONY: ci model-tests $(addprefix ci-,$(CI_KNOWN_STEPS))

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS)) 2>&1 | tee $(CI_DIR)/make.log; \
	echo "ci: wall time $$(( $$(date +%s) - start )) s"
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ ! -f $(CI_DIR)/$$step.result ]; then \
	    echo "ci: $$step not run, because a step that it needs failed or has no target"; failed=$$((failed + 1)); \
	  elif grep -q ' pass in ' $(CI_DIR)/$$step.result; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$(cat $(CI_DIR)/$$step.result)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(addprefix ci-,$(CI_KNOWN_STEPS)): ci-%:
	$(call step_run,$*,$(CI_DIR),ci,$(MAKE) --no-print-directory $* $(CI_SETTINGS) $(CI_SETTINGS_$*) \
	  $(call old_files,$*,$(CI_KNOWN_STEPS)) $(call what_if,$*),$(filter $(FLOW_STAGES),$(call step_stage,$*)))

model-tests:
	python3 -m pytest -q model

SIGNOFF_CORES ?= 4

bench-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/$*.bench

early-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(PLACED_DEF_$*) --out build/signoff/$*.early

# ROUTED LAYOUT
# Sign-off's checks of the routed layout that the flow answers for: macros, supplies, routing and router
# violations, and slack and electrical limits in every mode and corner. A miss fails unless signoff/pending
# lists it. Unconstrained endpoints and constraints that match nothing are judged by the early runs on the
# placed layouts. On a routed layout those checks, the exceptions and the clock checks share one constraint
# audit, which took over half an hour on one thread at the top, so they are left to make signoff's whole
# runs with placement, power and IR drop. The top's routing check runs beside its timing, in a run and a
# folder of its own; the slice's whole run, whose power the top counts, is left alone.
ROUTED_CHECKS := macros,grid,routing,parasitics,slack,electrical
ROUTED_TOP_CHECKS := macros,grid,parasitics,slack,electrical

routed-pou_slice: gds-pou_slice
	signoff run signoff/pou_slice.toml -j $(SIGNOFF_CORES) --only $(ROUTED_CHECKS) --out build/signoff/pou_slice.routed

routed-pou_top: gds-pou_top
	signoff run signoff/pou_top.toml -j $(SIGNOFF_CORES) --only $(ROUTED_TOP_CHECKS) --out build/signoff/pou_top.routed

routing-pou_top: gds-pou_top
	signoff run signoff/pou_top.toml -j $(SIGNOFF_CORES) --only routing --out build/signoff/pou_top.routing

# FLOORPLAN AND SCAN TARGETS OF THE PLACED LEVELS
.PHONY: check-floorplan
check-floorplan: build/pou_slice/place/pou_slice.odb build/pou_top/place/pou_top.odb build/pou_slice/views/pou_slice.lef
	python3 scripts/check_floorplan.py --slice build/pou_slice/place/pou_slice.def \
	  --top build/pou_top/place/pou_top.def --lef build/pou_slice/views/pou_slice.lef
