# LATE REVISION SOURCES
# make eco-src copies the committed RTL, model, testbench and design files to ECO_SRC and applies the
# patches of eco/ in ECO_PATCH_ORDER. The RTL patches must exist. A testbench patch that does not exist
# yet is left out and named, and any patch that does not apply exactly stops the target.
ECO_DIR         := build/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_PATCH_ORDER := retry.rtl watermark.rtl retry.tb watermark.tb
ECO_REQUIRED    := retry.rtl watermark.rtl
ECO_COPIED_DIRS := rtl model tb designs
ECO_PATCHES     := $(wildcard $(foreach name,$(ECO_PATCH_ORDER),eco/$(name).patch))

# The copy is taken from the last commit, not the work tree, so edits in progress never reach the late
# revision. The commit's tree of each folder stands for its content in the stamp.
ECO_TREES := $(shell git rev-parse $(addprefix HEAD:,$(ECO_COPIED_DIRS)) 2>/dev/null)

.PHONY: eco-src

eco-src: $(ECO_DIR)/applied.txt
	@cat $<

$(ECO_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,mk/eco.mk $(ECO_PATCHES),$(ECO_PATCH_ORDER) $(ECO_TREES))

# A hunk may apply at an offset but never with fuzz, so a patch whose context has changed must be rewritten.
$(ECO_DIR)/applied.txt: $(ECO_DIR)/inputs.sha
	@test $(words $(ECO_TREES)) -eq $(words $(ECO_COPIED_DIRS)) || \
	  { echo "eco-src: the last commit lacks one of $(ECO_COPIED_DIRS)"; exit 1; }
	@rm -rf $(ECO_SRC) $@ && mkdir -p $(ECO_SRC)
	@git archive HEAD $(ECO_COPIED_DIRS) > $(ECO_DIR)/committed.tar
	@tar -x -f $(ECO_DIR)/committed.tar -C $(ECO_SRC) && rm $(ECO_DIR)/committed.tar
	@applied=; missing=; \
	for name in $(ECO_PATCH_ORDER); do \
	  if [ ! -f eco/$$name.patch ]; then \
	    if echo " $(ECO_REQUIRED) " | grep -q " $$name "; then echo "eco-src: eco/$$name.patch is missing"; exit 1; fi; \
	    missing="$$missing $$name"; continue; \
	  fi; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	    < eco/$$name.patch > $(ECO_DIR)/$$name.log 2>&1 || \
	    { cat $(ECO_DIR)/$$name.log; echo "eco-src: eco/$$name.patch does not apply"; exit 1; }; \
	  applied="$$applied $$name"; \
	done; \
	{ echo "eco-src: applied$${applied:- none}"; \
	  echo "eco-src: not yet written$${missing:- none}"; } > $@.new
	@mv $@.new $@
