# =============================================================================
# Makefile : protocol model checks
# =============================================================================

RUMUR    ?= rumur
CC       ?= cc
THREADS  ?= 4
BUILD    ?= ../build/model

MODELS   := release_messages release_pipeline
CHECKS   := $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off
CFLAGS_MODEL := -O2 -mcx16

.PHONY: all clean
all: $(CHECKS)

# Generated checkers
$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not installed (apt package rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# A checker exits non-zero on any error, so the stamp exists only after a clean run.
$(BUILD)/%.pass: $(BUILD)/%.bin
	$< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	@grep -A2 "State Space Explored" $(BUILD)/$*.log
	@touch $@

clean:
	rm -rf $(BUILD)
