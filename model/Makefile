BUILD ?= $(CURDIR)/../build/models
THREADS ?= 2
RUMUR ?= rumur
CC = gcc
CFLAGS = -O2 -mcx16

MODELS = wb_queue wb_pipe
QUEUE_FAULTS = 1 2 3 4 5
PIPE_FAULTS = 1 2 3 4 5 6

.PHONY: model model-faults model-faults-queue model-faults-pipe test clean

# CLEAN MODELS

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.log: murphi/%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	( time $(BUILD)/$* ) > $@.tmp 2>&1 || ( cat $@.tmp ; exit 1 )
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	tail -n 8 $@

# SEEDED FAULTS
# Each variant sets FAULT in a copy of the model and must end in a violation.

model-faults: model-faults-queue model-faults-pipe

model-faults-queue: $(QUEUE_FAULTS:%=$(BUILD)/wb_queue_fault%.log)

model-faults-pipe: $(PIPE_FAULTS:%=$(BUILD)/wb_pipe_fault%.log)

$(BUILD)/wb_queue_fault%.log: murphi/wb_queue.m | $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $(BUILD)/wb_queue_fault$*.m
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/wb_queue_fault$*.c $(BUILD)/wb_queue_fault$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/wb_queue_fault$* $(BUILD)/wb_queue_fault$*.c -lpthread
	! $(BUILD)/wb_queue_fault$* > $@.tmp 2>&1
	grep -A 2 "error trace for the error" $@.tmp
	mv $@.tmp $@

$(BUILD)/wb_pipe_fault%.log: murphi/wb_pipe.m | $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $(BUILD)/wb_pipe_fault$*.m
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/wb_pipe_fault$*.c $(BUILD)/wb_pipe_fault$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/wb_pipe_fault$* $(BUILD)/wb_pipe_fault$*.c -lpthread
	! $(BUILD)/wb_pipe_fault$* > $@.tmp 2>&1
	grep -A 2 "error trace for the error" $@.tmp
	mv $@.tmp $@

$(BUILD):
	mkdir -p $@

# REFERENCE MODEL

test:
	python3 -m pytest -q tests

clean:
	rm -rf $(BUILD)
