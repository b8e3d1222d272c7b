# CONTINUOUS INTEGRATION
# Each step runs in order and logs to build/ci/STEP.log; the last line counts them.

CI_STEPS ?= model-tests \
            bench-pou_slice bench-pou_top \
            place-pou_slice views-pou_slice place-pou_top \
            early-pou_slice early-pou_top \
            eqcheck-place-pou_slice eqcheck-place-pou_top \
            check-floorplan

.PHONY: ci model-tests

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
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

# FLOORPLAN AND SCAN TARGETS OF THE PLACED LEVELS
.PHONY: check-floorplan
check-floorplan: build/pou_slice/place/pou_slice.odb build/pou_top/place/pou_top.odb build/pou_slice/views/pou_slice.lef
	python3 scripts/check_floorplan.py --slice build/pou_slice/place/pou_slice.def \
	  --top build/pou_top/place/pou_top.def --lef build/pou_slice/views/pou_slice.lef
