# LATE REVISION SOURCES
# make eco-src copies the committed RTL, model, testbench and design files to ECO_SRC and applies the
# patches of eco/ in ECO_PATCH_ORDER. The RTL and model patches must exist. A testbench patch that does not
# exist yet is left out and named, and any patch that does not apply exactly stops the target.
# make eco-src-retry does the same for the retry change alone in ECO_RETRY_SRC, which the layout of the
# first change is synthesized from.
ECO_DIR         := build/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_PATCH_ORDER := retry.rtl watermark.rtl retry.model watermark.model retry.tb watermark.tb
ECO_RETRY_SRC   := $(ECO_DIR)/src_retry
ECO_RETRY_ORDER := retry.rtl retry.model retry.tb
ECO_REQUIRED    := retry.rtl watermark.rtl retry.model watermark.model
ECO_COPIED_DIRS := rtl model tb designs
ECO_PATCHES     := $(wildcard $(foreach name,$(ECO_PATCH_ORDER),eco/$(name).patch))

# The copy is taken from the last commit, not the work tree, so edits in progress never reach the late
# revision. The commit's tree of each folder stands for its content in the stamp.
ECO_TREES := $(shell git rev-parse $(addprefix HEAD:,$(ECO_COPIED_DIRS)) 2>/dev/null)

.PHONY: eco-src eco-src-retry late-sources

eco-src: $(ECO_DIR)/applied.txt
	@cat $<

late-sources: eco-src eco-src-retry

eco-src-retry: $(ECO_DIR)/applied_retry.txt
	@cat $<

$(ECO_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,mk/eco.mk $(ECO_PATCHES),$(ECO_PATCH_ORDER) $(ECO_TREES))

$(ECO_DIR)/inputs_retry.sha: FORCE
	$(call content_stamp,$@,mk/eco.mk $(ECO_PATCHES),$(ECO_RETRY_ORDER) $(ECO_TREES))

# eco_copy(source folder, patch order, record): the committed folders, patched in order.
# A hunk may apply at an offset but never with fuzz, so a patch whose context has changed must be rewritten.
define eco_copy
	@test $(words $(ECO_TREES)) -eq $(words $(ECO_COPIED_DIRS)) || \
	  { echo "eco-src: the last commit lacks one of $(ECO_COPIED_DIRS)"; exit 1; }
	@rm -rf $(1) $(3) && mkdir -p $(1)
	@git archive HEAD $(ECO_COPIED_DIRS) > $(1).tar
	@tar -x -f $(1).tar -C $(1) && rm $(1).tar
	@applied=; missing=; \
	for name in $(2); do \
	  if [ ! -f eco/$$name.patch ]; then \
	    if echo " $(ECO_REQUIRED) " | grep -q " $$name "; then echo "eco-src: eco/$$name.patch is missing"; exit 1; fi; \
	    missing="$$missing $$name"; continue; \
	  fi; \
	  patch -p1 -d $(1) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	    < eco/$$name.patch > $(1).$$name.log 2>&1 || \
	    { cat $(1).$$name.log; echo "eco-src: eco/$$name.patch does not apply"; exit 1; }; \
	  applied="$$applied $$name"; \
	done; \
	{ echo "eco-src: $(1) applied$${applied:- none}"; \
	  echo "eco-src: $(1) not yet written$${missing:- none}"; } > $(3).new
	@mv $(3).new $(3)
endef

$(ECO_DIR)/applied.txt: $(ECO_DIR)/inputs.sha
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCH_ORDER),$@)

$(ECO_DIR)/applied_retry.txt: $(ECO_DIR)/inputs_retry.sha
	$(call eco_copy,$(ECO_RETRY_SRC),$(ECO_RETRY_ORDER),$@)

# LATE LAYOUT COUNTS
# Every change is made in metal only: every base cell keeps its master, place and orientation, fill
# included, and the supply wiring stays, and the count gives the spare cells that a change takes, at most
# 300 in a slice and 150 in the top, between the DEF that it starts from and the one that it writes.
ECO_COUNTS := pou_slice:retry:build/pou_slice/eco/pou_slice.def:build/pou_slice_eco/retry/pou_slice.def:300:--metal-only \
              pou_slice:watermark:build/pou_slice_eco/retry/pou_slice.def:build/pou_slice_eco/eco/pou_slice.def:300:--metal-only \
              pou_top:retry:build/pou_top/eco/pou_top.def:build/pou_top_eco/eco/pou_top.def:150:--metal-only

# The spares within 20 um of the cells that each metal-only change rewires must be at least twice what all
# of the level's metal-only changes need, function by function.
SPARE_REACH ?= 20
SPARE_BUDGETS := pou_slice:build/pou_slice/eco/pou_slice.def:build/pou_slice_eco/patch/retry.tcl,build/pou_slice_eco/patch/watermark.tcl \
                 pou_top:build/pou_top/eco/pou_top.def:build/pou_top_eco/patch/retry.tcl

.PHONY: count-eco count-eco-case
count-eco:
	@status=0; for entry in $(ECO_COUNTS); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  python3 scripts/count_eco.py $$3 $$4 --limit $$5 --name "$$1 $$2" $$6 || status=1; \
	done; \
	for entry in $(SPARE_BUDGETS); do \
	  set -- $$(echo $$entry | tr ':,' '  '); level=$$1 base=$$2; shift 2; \
	  python3 scripts/spare_budget.py $$base --patches $$@ --reach $(SPARE_REACH) --name $$level || status=1; \
	done; exit $$status

# The check must refuse three spares used against a limit of two, a moved base cell, a shortened supply rail
# and one spare inverter within reach of a change that needs two.
count-eco-case:
	@! python3 scripts/count_eco.py tests/cases/count_eco_spare_start.def tests/cases/count_eco_spare_used.def --limit 2 \
	  --name spares --metal-only || { echo "count-eco-case: the case of three spares passed"; exit 1; }
	@! python3 scripts/count_eco.py tests/cases/count_eco_spare_start.def tests/cases/count_eco_spare_moved.def --limit 3 \
	  --name moved --metal-only || { echo "count-eco-case: the case of a moved cell passed"; exit 1; }
	@! python3 scripts/count_eco.py tests/cases/count_eco_spare_start.def tests/cases/count_eco_spare_grid.def --limit 3 \
	  --name grid --metal-only || { echo "count-eco-case: the case of a shortened rail passed"; exit 1; }
	@python3 scripts/count_eco.py tests/cases/count_eco_spare_start.def tests/cases/count_eco_spare_used.def --limit 3 \
	  --name spares --metal-only > /dev/null || { echo "count-eco-case: three spares against a limit of three failed"; exit 1; }
	@! python3 scripts/spare_budget.py tests/cases/count_eco_spare_start.def --patches tests/cases/spare_budget_patch.tcl \
	  --reach $(SPARE_REACH) --name case || { echo "count-eco-case: one spare inverter for two passed"; exit 1; }
	@echo "count-eco-case: the four bad cases fail and the good one passes"

# The watermark gates the barrier table's free_row_valid. Gating open_count[0], which the change only reads,
# must be refused.
.PHONY: late-patch-case
late-patch-case: build/pou_slice_eco/retry/pou_slice.v build/pou_slice_eco/synth/pou_slice.v
	@! python3 scripts/eco_patch.py --base build/pou_slice_eco/retry/pou_slice.v --late build/pou_slice_eco/synth/pou_slice.v \
	  --top pou_slice --lib $(call corner_libs,SS) --prefix late_case --words 64 --seconds 60 \
	  --gate 'u_barrier_table.open_count[0]' --output /dev/null --report /dev/null \
	  || { echo "late-patch-case: a gating of open_count[0] was accepted"; exit 1; }
	@echo "late-patch-case: the gating of a register that the change only reads is refused"
