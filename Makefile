# Build and check targets of kunzite-wb. The flow targets of each level are in flow/*.mk.
SHELL := /bin/bash

.PHONY: all ci model model-faults signoff clean

all: slice-detail top-detail-place

include flow/common/stamps.mk
include flow/slice.mk
include flow/top.mk
include flow/handoff.mk
include scripts/scripts.mk

ci:
	scripts/ci.sh

# Every level from its RTL to GDS, the sign-off command at each, and the project's own checks.
signoff:
	scripts/signoff.sh

# SIGN-OFF RUNS
# Each level's whole sign-off run, kept with its verdict so that a run that has ended is not
# repeated while its inputs stand: the level's layout and views, and the content of every
# committed file that the checks may read (all but runs/, doc/ and the README). A run that ends
# without a verdict line leaves no result.
SIGNOFF_LOGS   = build/signoff_logs
SIGNOFF_INPUTS = $(call stamp,$(filter-out runs/% doc/% README.md,$(shell git ls-files)))
SIGNOFF_JOBS_SLICE ?= 2
SIGNOFF_JOBS_TOP   ?= 12
# --record writes the run's figures into runs/signoff.csv, for the check 'record' of later runs.
SIGNOFF_FLAGS      ?=
define signoff_verdict
	mkdir -p $(SIGNOFF_LOGS)
	signoff run $(1) -j $(2) $(SIGNOFF_FLAGS) > $@.part 2>&1; tail -1 $@.part
	grep -q "^SIGNOFF " $@.part || (echo "no verdict in $@.part"; exit 1)
	mv $@.part $@
endef
.PHONY: signoff-slice signoff-top
signoff-slice: $(SIGNOFF_LOGS)/wb_slice.out
$(SIGNOFF_LOGS)/wb_slice.out: $(SLICE_BUILD)/final.gds $(foreach c,$(SLICE_CORNERS),$(SLICE_BUILD)/views/wb_slice_$(c).lib) $(SIGNOFF_INPUTS)
	$(call signoff_verdict,signoff/wb_slice.toml,$(SIGNOFF_JOBS_SLICE))
signoff-top: $(SIGNOFF_LOGS)/kunzite_wb.out
$(SIGNOFF_LOGS)/kunzite_wb.out: $(TOP_BUILD)/final.gds $(foreach c,$(TOP_CORNERS),$(TOP_BUILD)/views/kunzite_wb_$(c).lib) \
		$(SLICE_BUILD)/final.gds $(SLICE_BUILD)/views/wb_slice.lef $(SIGNOFF_INPUTS)
	$(call signoff_verdict,signoff/kunzite_wb.toml,$(SIGNOFF_JOBS_TOP))

model:
	$(MAKE) -C model model

model-faults:
	$(MAKE) -C model model-faults

clean:
	rm -rf build/slice build/top build/signoff build/signoff_logs build/ci build/stamps

# FLOW CHECKS ON BAD INPUTS
.PHONY: flow-faults
flow-faults: build/slice/3_pdn.odb
	mkdir -p build/faults
	FAULT_DB=build/slice/3_pdn.odb openroad -no_init -no_splash -exit tests/cases/flow_faults.tcl
	printf '[WARNING STA-0366] port %s not found.\n' "'bogus'" > build/faults/unmatched.log
	! scripts/unmatched_constraints.sh build/faults/unmatched.log
