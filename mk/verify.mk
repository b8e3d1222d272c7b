# COVERAGE AND MUTANTS
# Each level and check writes its own folder under build/signoff, so two of these can run side by side.
# The sign-off command exits non-zero when its check fails or cannot run.

VERIFY_LEVELS := pou_slice pou_top pou_slice_eco pou_top_eco
VERIFY_JOBS   ?= 4

.PHONY: $(addprefix coverage-,$(VERIFY_LEVELS)) $(addprefix mutants-,$(VERIFY_LEVELS))

$(addprefix coverage-,$(VERIFY_LEVELS)): coverage-%:
	signoff run signoff/$*.toml -j $(VERIFY_JOBS) --only coverage --out build/signoff/$*.coverage

$(addprefix mutants-,$(VERIFY_LEVELS)): mutants-%:
	signoff run signoff/$*.toml -j $(VERIFY_JOBS) --only mutants --out build/signoff/$*.mutants

# The late revision's configurations read the patched copy of the sources.
$(foreach check,coverage mutants bench,$(check)-pou_slice_eco $(check)-pou_top_eco): build/eco/applied.txt
