# MURPHI MODELS OF THE SLICE
MODEL_DIR     := build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16 -std=c11
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 600

MODEL_RUNS := ska_messages ska_messages_order ska_messages_wb ska_pipeline ska_pipeline_deep

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR):
	mkdir -p $@

# SIZES
# Each variant is checked for the edit, because an unmatched sed would run the
# base size again and pass.
$(MODEL_DIR)/ska_messages.m: model/ska_messages.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/ska_messages_order.m: model/ska_messages.m | $(MODEL_DIR)
	sed -e 's/^  REQ_CREDITS: 1;/  REQ_CREDITS: 2;/' -e 's/^  RANGE_SETS: true;/  RANGE_SETS: false;/' $< > $@
	grep -q '^  REQ_CREDITS: 2;' $@
	grep -q '^  RANGE_SETS: false;' $@

$(MODEL_DIR)/ska_messages_wb.m: model/ska_messages.m | $(MODEL_DIR)
	sed -e 's/^  LINES: 2;/  LINES: 3;/' -e 's/^  RANGE_SETS: true;/  RANGE_SETS: false;/' $< > $@
	grep -q '^  LINES: 3;' $@
	grep -q '^  RANGE_SETS: false;' $@

$(MODEL_DIR)/ska_pipeline.m: model/ska_pipeline.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/ska_pipeline_deep.m: model/ska_pipeline.m | $(MODEL_DIR)
	sed -e 's/^  OPS: 3; /  OPS: 4; /' -e 's/^  SPARE: true;/  SPARE: false;/' $< > $@
	grep -q '^  OPS: 4; ' $@
	grep -q '^  SPARE: false;' $@

# GENERATE, COMPILE, RUN
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) $< -o $@ -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout $(MODEL_LIMIT) $< > $@.run 2>&1 || { tail -n 80 $@.run; exit 1; }
	grep -q 'No error found' $@.run
	mv $@.run $@
	grep -A1 'State Space Explored' $@ | tail -n 1
