# LAYOUT CHECKS OF THE WHOLE DESIGN
# Each target reads what the flow and sign-off left and builds nothing, but for the top's resolved
# constraints below. CHECK_TOP_STAGE=place points the top's files at its placed layout, which has no clock
# tree and no parasitics.
CHECK_DIR := build/checks
CHECK_TOP_STAGE ?= eco
CHECK_TOP_NETLIST ?= build/pou_top/$(CHECK_TOP_STAGE)/pou_top.v
CHECK_TOP_SPEF ?= build/pou_top/$(CHECK_TOP_STAGE)/pou_top.spef
CHECK_TOP_DEF ?= build/pou_top/$(CHECK_TOP_STAGE)/pou_top.def
CHECK_TOP_SDC ?= constraints/pou_top.sdc
# The top's constraints of a mode as the top's own session resolves them, with the slices as macros: the
# port budgets then refer to the register that the top's sign-off picks at the mean clock arrival of the
# top's registers. Read flat, the source file would pick it among every slice's registers as well, and the
# reference, with the clock reconvergence that paths share with it, would follow the netlist (design
# review L14). The hand-off target writes these files; CHECK_TOP_REVISION names the revision.
CHECK_TOP_REVISION ?= pou_top
check_top_sdc = $(call handoff_file,$(CHECK_TOP_REVISION),_$(1).sdc)
CHECK_TOP_PLACED_NETLIST ?= build/pou_top/place/pou_top.v
CHECK_SLICE_NETLIST ?= build/pou_slice/views/pou_slice.v
CHECK_SLICE_SPEF ?= build/pou_slice/views/pou_slice.spef
CHECK_SLICE_LEF ?= build/pou_slice/views/pou_slice.lef
CHECK_SLICE_DEF ?= build/pou_slice/eco/pou_slice.def
CHECK_SLICE_PLACED_DEF ?= build/pou_slice/place/pou_slice.def
CHECK_SLICE_SIGNOFF ?= build/signoff/pou_slice.full/report.json
CHECK_TOP_SIGNOFF ?= build/signoff/pou_top.full/report.json
FLAT_MODES ?= func shift
FLAT_PATHS ?= 5
FLAT_TIMEOUT ?= 1800
SKEW_LIMIT ?= 120
SLVT_LIMIT ?= 28
IR_RAIL_LIMIT ?= 3
CHECKS := flat-timing flat-skew slvt-share slice-fit pin-sides check-trunk ir-split

# flat_env(corners, mode): the flat session's inputs, one library set per corner.
flat_env = THREADS=$(THREADS) CORNERS="$(1)" $(foreach corner,$(1),LIB_FILES_$(corner)="$(call corner_libs,$(corner))") \
           TOP=pou_top SLICE=pou_slice TOP_NETLIST=$(CHECK_TOP_NETLIST) SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
           TOP_SPEF=$(CHECK_TOP_SPEF) SLICE_SPEF=$(CHECK_SLICE_SPEF) SDC=$(call check_top_sdc,$(2)) SIGNOFF_MODE=$(2)

# report_of(command, report): runs a judge, keeps its lines in the report and passes on its exit code.
report_of = $(1) > $(2); status=$$?; cat $(2); exit $$status

.PHONY: checks $(CHECKS) check-tests

checks:
	@failed=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$failed of $(words $(CHECKS)) failed"; \
	test $$failed -eq 0

# FLAT TIMING
# Both levels' netlists and parasitics, each slice instance with the slice's own SPEF, in one session a corner
# and mode with that corner's libraries alone, as sign-off times them. With several corners in one session the
# fast corner takes slow latencies where generated and propagated clocks mix, which hides hold misses. Each
# session reads the top's constraints as the top's own session at that corner resolved them, since the
# reference register at the mean clock arrival differs from corner to corner.
check_top_corner_sdc = $(call handoff_file,$(CHECK_TOP_REVISION),_$(1)_$(2).sdc)

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CORNERS),$(call check_top_corner_sdc,$(mode),$(corner))))
	@mkdir -p $(CHECK_DIR)
	@for mode in $(FLAT_MODES); do \
	  for corner in $(CORNERS); do \
	    session=$(CHECK_DIR)/flat_$${mode}_$$corner; \
	    rm -f $$session.rpt $$session.rpt.paths; \
	    echo "flat timing: $$mode $$corner"; \
	    $(call flat_env,$(CORNERS),$$mode) CORNERS=$$corner SDC=$(call check_top_corner_sdc,$${mode},$${corner}) \
	    OUTPUT=$$session.rpt PATHS=$(FLAT_PATHS) timeout $(FLAT_TIMEOUT) $(LAYOUT) scripts/flat_timing.tcl > $$session.log 2>&1 \
	      || tail -20 $$session.log; \
	  done; \
	done
	@python3 scripts/check_flat_timing.py $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CORNERS),$(CHECK_DIR)/flat_$(mode)_$(corner).rpt)) \
	  --modes $(FLAT_MODES) --pending signoff/pending --output $(CHECK_DIR)/flat_timing.rpt

# SKEW
# The limit is the specification's at SS; FF is measured against the same limit, since hold across the
# levels follows the skew there.
SKEW_CORNERS ?= SS FF
flat-skew: $(call check_top_sdc,func)
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for corner in $(SKEW_CORNERS); do \
	  rm -f $(CHECK_DIR)/flat_skew_$$corner.tsv; \
	  echo "flat skew: clk_core func $$corner"; \
	  $(call flat_env,$(SKEW_CORNERS),func) CORNERS=$$corner CLOCK=clk_core OUTPUT=$(CHECK_DIR)/flat_skew_$$corner.tsv \
	    timeout $(FLAT_TIMEOUT) $(LAYOUT) scripts/flat_skew.tcl > $(CHECK_DIR)/flat_skew_$$corner.log 2>&1 \
	    || tail -20 $(CHECK_DIR)/flat_skew_$$corner.log; \
	  python3 scripts/check_flat_skew.py $(CHECK_DIR)/flat_skew_$$corner.tsv --limit $(SKEW_LIMIT) \
	    --output $(CHECK_DIR)/flat_skew_$$corner.rpt || failed=1; \
	done; \
	test $$failed -eq 0

# CLOCK TRUNK
# The trunk's spacing rule, the share of its wire that keeps the rule, and its lengthwise layer, from
# the routed layout.
check-trunk:
	@mkdir -p $(CHECK_DIR)
	@$(call report_of,python3 scripts/check_trunk.py $(CHECK_TOP_DEF) --layer M6,$(CHECK_DIR)/trunk.rpt)

# THRESHOLD VOLTAGES
slvt-share:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_slvt_share.py --slice $(CHECK_SLICE_NETLIST) --top $(CHECK_TOP_NETLIST) \
	  --limit $(SLVT_LIMIT) --output $(CHECK_DIR)/slvt_share.rpt

# SLICE FIT AND PINS
# Utilization is a target of the slice's first placement. Channels, pin sides and layers are read from the
# routed layouts.
slice-fit:
	@mkdir -p $(CHECK_DIR)
	@$(call report_of,python3 scripts/check_floorplan.py --only fit --slice $(CHECK_SLICE_PLACED_DEF) \
	  --top $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF),$(CHECK_DIR)/slice_fit.rpt)

pin-sides:
	@mkdir -p $(CHECK_DIR)
	@$(call report_of,python3 scripts/check_floorplan.py --only pins --slice $(CHECK_SLICE_DEF) \
	  --top $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF),$(CHECK_DIR)/pin_sides.rpt)

# IR DROP SHARES
# The figures are the sign-off command's own, from full runs of both levels on the layouts in place.
ir-split:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_ir_split.py --slice $(CHECK_SLICE_SIGNOFF) --top $(CHECK_TOP_SIGNOFF) \
	  --slice-layout $(CHECK_SLICE_DEF) --top-layout $(CHECK_TOP_DEF) --rail-limit $(IR_RAIL_LIMIT) \
	  --output $(CHECK_DIR)/ir_split.rpt

# THE LATE REVISION
# The same checks on the late slice and top, with the late revision's whole runs for the IR split. The late
# slice keeps the base slice's placement, whose utilization slice-fit reads.
LATE_CHECK_SETTINGS := CHECK_DIR=build/checks_eco CHECK_TOP_REVISION=pou_top_eco \
  CHECK_TOP_NETLIST=build/pou_top_eco/eco/pou_top.v CHECK_TOP_SPEF=build/pou_top_eco/eco/pou_top.spef \
  CHECK_TOP_DEF=build/pou_top_eco/eco/pou_top.def CHECK_SLICE_NETLIST=build/pou_slice_eco/views/pou_slice.v \
  CHECK_SLICE_SPEF=build/pou_slice_eco/views/pou_slice.spef CHECK_SLICE_LEF=build/pou_slice_eco/views/pou_slice.lef \
  CHECK_SLICE_DEF=build/pou_slice_eco/eco/pou_slice.def CHECK_SLICE_SIGNOFF=build/signoff/pou_slice_eco/report.json \
  CHECK_TOP_SIGNOFF=build/signoff/pou_top_eco/report.json

.PHONY: checks-late
checks-late:
	@$(MAKE) --no-print-directory checks $(LATE_CHECK_SETTINGS)

# BAD CASES
# Every check must reject its bad case, and for the reason that the case was made for.
# expect_failure(name, command, line that the rejection must print)
define expect_failure
	@if $(2) > $(CHECK_DIR)/tests/$(1).log 2>&1; then \
	  echo "check-tests: $(1) passed a bad case"; exit 1; \
	elif ! grep -q -e '$(3)' $(CHECK_DIR)/tests/$(1).log; then \
	  echo "check-tests: $(1) failed without '$(3)'"; cat $(CHECK_DIR)/tests/$(1).log; exit 1; \
	else \
	  echo "check-tests: $(1) rejects its bad case: $$(grep -m1 -e '$(3)' $(CHECK_DIR)/tests/$(1).log)"; \
	fi
endef

check-tests:
	@mkdir -p $(CHECK_DIR)/tests
	$(call expect_failure,flat_timing,python3 scripts/check_flat_timing.py $(foreach corner,SS FF TT,tests/cases/flat_timing_bad_func_$(corner).rpt) \
	  --modes func --pending tests/cases/flat_timing_pending --output $(CHECK_DIR)/tests/flat_timing.rpt,^FAIL  func_SS_setup)
	@grep -q '^open  func_FF_hold' $(CHECK_DIR)/tests/flat_timing.log || { echo "check-tests: flat_timing ignored its pending row"; exit 1; }
	$(call expect_failure,flat_timing_corner,python3 scripts/check_flat_timing.py $(foreach corner,SS FF,tests/cases/flat_timing_good_func_$(corner).rpt) \
	  --modes func --pending tests/cases/flat_timing_pending --output $(CHECK_DIR)/tests/flat_timing_corner.rpt,^FAIL  func_TT: no report)
	@grep -q '^check_flat_timing: 1 failed' $(CHECK_DIR)/tests/flat_timing_corner.log || { echo "check-tests: flat_timing_corner failed on more than its missing corner"; exit 1; }
	$(call expect_failure,flat_timing_session,python3 scripts/check_flat_timing.py tests/cases/flat_timing_corners_func.rpt \
	  --modes func --pending tests/cases/flat_timing_pending --output $(CHECK_DIR)/tests/flat_timing_session.rpt,corners in one session)
	$(call expect_failure,flat_timing_inputs,env $(call flat_env,SS,func) TOP_NETLIST=$(CHECK_TOP_PLACED_NETLIST) TOP_SPEF= SDC=$(CHECK_TOP_SDC) OUTPUT=$(CHECK_DIR)/tests/flat_func_SS.rpt PATHS=1 \
	  $(LAYOUT) scripts/flat_timing.tcl > /dev/null 2>&1; python3 scripts/check_flat_timing.py $(CHECK_DIR)/tests/flat_func_SS.rpt \
	  --modes func --output $(CHECK_DIR)/tests/flat_timing_inputs.rpt,^FAIL  func_SS inputs: top_spef)
	$(call expect_failure,flat_skew,python3 scripts/check_flat_skew.py tests/cases/flat_skew_bad.tsv \
	  --output $(CHECK_DIR)/tests/flat_skew.rpt,^FAIL  skew)
	$(call expect_failure,trunk,python3 scripts/check_trunk.py tests/cases/trunk_taper.def \
	  --output $(CHECK_DIR)/tests/trunk.rpt,^FAIL  kept)
	$(call expect_failure,slvt_share,python3 scripts/check_slvt_share.py --slice tests/cases/slvt_bad_slice.v \
	  --top tests/cases/slvt_bad_top.v --output $(CHECK_DIR)/tests/slvt_share.rpt,^FAIL  slice SLVT share)
	$(call expect_failure,slice_fit,python3 scripts/check_floorplan.py --only fit --slice tests/cases/floorplan_bad_slice.def \
	  --top tests/cases/fit_bad_top.def --lef tests/cases/fit_slice.lef,^FAIL  pou_top: channels)
	$(call expect_failure,pin_sides,python3 scripts/check_floorplan.py --only pins --top tests/cases/fit_bad_top.def \
	  --lef tests/cases/fit_slice.lef,^FAIL  pou_top: pin sides)
	$(call expect_failure,floorplan,python3 scripts/check_floorplan.py --slice tests/cases/floorplan_bad_slice.def,^FAIL  pou_slice: keep-outs)
	$(call expect_failure,ir_split,python3 scripts/check_ir_split.py --slice tests/cases/ir_split_slice.json \
	  --top tests/cases/ir_split_top.json --output $(CHECK_DIR)/tests/ir_split.rpt,^FAIL  sum VDD)
	$(call expect_failure,ir_split_estimated,python3 scripts/check_ir_split.py --slice tests/cases/ir_split_slice.json \
	  --top tests/cases/ir_split_top_estimated.json --output $(CHECK_DIR)/tests/ir_split_estimated.rpt,is not that of its own run)
	$(call expect_failure,ir_split_missing,python3 scripts/check_ir_split.py --slice tests/cases/ir_split_slice.json \
	  --top $(CHECK_DIR)/tests/no_such_report.json --output $(CHECK_DIR)/tests/ir_split_missing.rpt,^FAIL  pou_top: no IR figure yet)
