# MURPHI MODELS
# Run outside CI. Each model must finish within MODEL_LIMIT seconds.

MODEL_DIR     := build/model
MODEL_NAMES   := pou_messages pou_messages_late pou_pipeline
MODEL_LIMIT   := 300
MODEL_THREADS := 4
RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model
.SECONDARY: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).c $(MODEL_DIR)/$(name).run)

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

# LATE REVISION
# The message model with the re-sent commit switched on. The grep stops here if the switch was not found.
$(MODEL_DIR)/pou_messages_late.m: model/pou_messages.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^\(  RESEND: *\)0;/\11;/' $< > $@.new
	grep -q '^  RESEND: *1;' $@.new
	mv $@.new $@

$(MODEL_DIR)/pou_messages_late.c: $(MODEL_DIR)/pou_messages_late.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or a missing summary line fails like a found error.
model-%: $(MODEL_DIR)/%.run
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_DIR)/$*.log); \
	if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$*.log && [ -n "$$states" ]; then \
	  echo "MODEL $* PASS $$states states $$seconds s"; \
	elif [ $$status -eq 124 ]; then \
	  echo "MODEL $* FAIL time-out after $(MODEL_LIMIT) s"; exit 1; \
	else \
	  echo "MODEL $* FAIL exit $$status after $$seconds s, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi
