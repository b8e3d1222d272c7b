# CONTINUOUS INTEGRATION
# Each step runs in order and logs to build/ci/STEP.log; the last line counts them.

CI_STEPS ?= model-tests \
            bench-pou_slice bench-pou_top coverage-pou_slice coverage-pou_top \
            mutants-pou_slice mutants-pou_top \
            gds-pou_slice views-pou_slice gds-pou_top \
            early-pou_slice early-pou_top \
            eqcheck-route-pou_slice eqcheck-route-pou_top \
            routed-pou_slice routed-pou_top \
            check-floorplan checks check-tests gatesim

.PHONY: ci model-tests

# The layout checks read the sign-off figures of the routed checks below. The IR split is left
# out here: the top counts a slice's power only from a whole run of the slice, which CI has no
# time for, so the top's drop would be an estimate and the check refuses it.
CI_SETTINGS := CHECK_SLICE_SIGNOFF=build/signoff/pou_slice/report.json \
               CHECK_TOP_SIGNOFF=build/signoff/pou_top.routed/report.json \
               CHECKS="flat-timing flat-skew slvt-share slice-fit pin-sides"

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step $(CI_SETTINGS) > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; tail -n 30 build/ci/$$step.log; \
	  fi; \
	  echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-tests:
	python3 -m pytest -q model

bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

early-%:
	signoff run signoff/$*.toml --early $(PLACED_DEF_$*) --out build/signoff/$*.early

# ROUTED LAYOUT
# Sign-off's checks of the routed layout that the flow answers for: unconstrained endpoints,
# constraints that match nothing, macros, supplies, routing and router violations, and slack
# in every mode and corner. A miss fails unless signoff/pending lists it. Power and IR drop
# run too, for the IR split between the levels. The slice's run goes to its default folder,
# where the top's power finds the slice's own figure.
ROUTED_CHECKS := constrained,exceptions,sdc,macros,grid,routing,placement,parasitics,slack,clocks,electrical,power,ir

routed-pou_slice: gds-pou_slice
	signoff run signoff/pou_slice.toml --only $(ROUTED_CHECKS) --out build/signoff/pou_slice

routed-pou_top: gds-pou_top
	signoff run signoff/pou_top.toml --only $(ROUTED_CHECKS) --out build/signoff/pou_top.routed

# FLOORPLAN AND SCAN TARGETS OF THE PLACED LEVELS
.PHONY: check-floorplan
check-floorplan: build/pou_slice/place/pou_slice.odb build/pou_top/place/pou_top.odb build/pou_slice/views/pou_slice.lef
	python3 scripts/check_floorplan.py --slice build/pou_slice/place/pou_slice.def \
	  --top build/pou_top/place/pou_top.def --lef build/pou_slice/views/pou_slice.lef
