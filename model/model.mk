# PROTOCOL MODELS
# make model builds every model into build/model and runs it. The pair
# variant without shares must deadlock, so it passes only when the checker
# reports the deadlock.

MODEL_DIR := build/model
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_LIMIT := 300
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck

MODEL_RUNS := protocol protocol_unshared pair_safe pair_unsafe order_pipeline

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.pass)

# variants
$(MODEL_DIR)/protocol.m: model/crf_protocol.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/protocol_unshared.m: model/crf_protocol.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  SHARES : true;/  SHARES : false;/' $< > $@
	grep -q '^  SHARES : false;' $@

$(MODEL_DIR)/pair_safe.m: model/crf_protocol.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  PAIR : false;/  PAIR : true;/' $< > $@
	grep -q '^  PAIR : true;' $@

$(MODEL_DIR)/pair_unsafe.m: model/crf_protocol.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  PAIR : false;/  PAIR : true;/' -e 's/^  SHARES : true;/  SHARES : false;/' $< > $@
	grep -q '^  PAIR : true;' $@
	grep -q '^  SHARES : false;' $@

$(MODEL_DIR)/order_pipeline.m: model/crf_order_pipeline.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

# checkers
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# runs
$(MODEL_DIR)/order_pipeline.pass: MODEL_LIMIT := 900

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	touch $@

$(MODEL_DIR)/pair_unsafe.pass: $(MODEL_DIR)/pair_unsafe.bin
	! timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/pair_unsafe.log 2>&1
	grep -q 'deadlock' $(MODEL_DIR)/pair_unsafe.log
	touch $@
