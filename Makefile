# Build and check targets of kunzite-wb. The flow targets of each level are in flow/*.mk.
SHELL := /bin/bash

.PHONY: all ci model model-faults signoff clean

all: slice-detail top-detail-place

include flow/slice.mk
include flow/top.mk
include scripts/scripts.mk

ci:
	scripts/ci.sh

# Every level from its RTL to GDS, the sign-off command at each, and the project's own checks.
signoff:
	scripts/signoff.sh

model:
	$(MAKE) -C model model

model-faults:
	$(MAKE) -C model model-faults

clean:
	rm -rf build/slice build/top build/signoff build/ci

# FLOW CHECKS ON BAD INPUTS
.PHONY: flow-faults
flow-faults: build/slice/3_pdn.odb
	mkdir -p build/faults
	FAULT_DB=build/slice/3_pdn.odb openroad -no_init -no_splash -exit tests/cases/flow_faults.tcl
	printf '[WARNING STA-0366] port %s not found.\n' "'bogus'" > build/faults/unmatched.log
	! scripts/unmatched_constraints.sh build/faults/unmatched.log
