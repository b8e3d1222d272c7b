# COVERAGE AND MUTANTS
# Each level and check writes its own folder under build/signoff, so two of these can run side by side.
# The sign-off command exits non-zero when its check fails or cannot run.

VERIFY_LEVELS := pou_slice pou_top
VERIFY_JOBS   ?= 4

.PHONY: $(addprefix coverage-,$(VERIFY_LEVELS)) $(addprefix mutants-,$(VERIFY_LEVELS))

$(addprefix coverage-,$(VERIFY_LEVELS)): coverage-%:
	signoff run signoff/$*.toml -j $(VERIFY_JOBS) --only coverage --out build/signoff/$*.coverage

$(addprefix mutants-,$(VERIFY_LEVELS)): mutants-%:
	signoff run signoff/$*.toml -j $(VERIFY_JOBS) --only mutants --out build/signoff/$*.mutants
