BUILD := ../build/model
MODELS := rsq_messages rsq_pipeline
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck
CFLAGS := -std=c11 -O2 -mcx16

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run past five minutes fails like an error, since the model must be cut down
$(BUILD)/%.log: $(BUILD)/%
	rm -f $@
	timeout 300 $< > $@.run 2>&1 || { grep -v 'states explored\|liveness constraints' $@.run | tail -40; echo "$*: error or time-out"; exit 1; }
	grep -q 'No error found' $@.run
	mv $@.run $@
	grep -A2 'State Space Explored' $@

clean:
	rm -rf $(BUILD)/rsq_messages* $(BUILD)/rsq_pipeline*
