HANDOFF         ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_LOGS     = $(HANDOFF)/logs
HANDOFF_CORNERS  = SS TT FF
HANDOFF_SLICE    = $(HANDOFF)/wb_slice
HANDOFF_TOP      = $(HANDOFF)/kunzite_wb
HANDOFF_OPENROAD := $(shell command -v openroad)

.PHONY: handoff handoff-slice handoff-top handoff-slice-database handoff-top-database handoff-faults

handoff: handoff-slice handoff-top

# FINAL DATABASE
# A level's views depend on its final database, layout and parasitics while the database exists. A
# missing database stops the hand-off at its first step instead of starting the stages that make it,
# which at the top include the detailed route.
handoff_database = $(if $(wildcard $(1)/final.odb),$(addprefix $(1)/,final.odb final.gds final.spef))
handoff_need = @test -f $(1)/final.odb || (echo "handoff: FAIL, no final database $(1)/final.odb, which make $(2)-final builds"; exit 1)

# $(call handoff_session,LEVEL,SCRIPT,SETTINGS) runs one OpenROAD session for the target's folder.
# The top's sessions read the slice's released LEF and Liberty.
define handoff_session
	mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(@D) HANDOFF_LOGS=$(HANDOFF_LOGS) $(3) \
		SLICE_BUILD=$(SLICE_BUILD) TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(HANDOFF_SLICE) TOP_THREADS=$(HANDOFF_THREADS) \
		openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/common/$(2).tcl \
		> $(HANDOFF_LOGS)/$(notdir $@).log 2>&1 || (tail -20 $(HANDOFF_LOGS)/$(notdir $@).log; exit 1)
endef

# $(call handoff_read,LEVEL,DESIGN,FILES,GDS CELLS) reads every view back and keeps the verdicts.
define handoff_read
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(HANDOFF)/$(2) HANDOFF_LOGS=$(HANDOFF_LOGS) HANDOFF_FILES="$(notdir $(3))" \
		SLICE_BUILD=$(SLICE_BUILD) TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(HANDOFF_SLICE) TOP_THREADS=$(HANDOFF_THREADS) \
		openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/common/handoff_read.tcl > $@.part 2>&1; \
		status=$$?; $(PYTHON_EXE) flow/common/handoff_gds.py $(HANDOFF)/$(2)/$(2).gds $(4) >> $@.part 2>&1 || status=1; \
		grep -E ": (PASS|FAIL)|^Error|^\[ERROR" $@.part; exit $$status
	mv $@.part $@
endef

# $(call handoff_mode,MODE_CORNER) and $(call handoff_corner,MODE_CORNER) split the stem of an SDC's name.
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_mode   = $(patsubst %_$(call handoff_corner,$(1)),%,$(1))

# $(call handoff_reader,DESIGN,VIEW,FOLDER) reads one SDC or UPF back in a folder that holds only
# hand-off files and the reader, with an empty environment, so that nothing of the checkout or of the
# sign-off command can be reached.
handoff_reader = (cd $(3) && env -i PATH=/usr/bin:/bin HOME=$(3) HANDOFF_DESIGN=$(1) HANDOFF_VIEW=$(2) \
	HANDOFF_PLATFORM=$(FLOW_HOME)/platforms/asap7 $(HANDOFF_OPENROAD) -no_init -no_splash -exit handoff_constraints.tcl)

# $(call handoff_constraints,DESIGN,FILES) reads each SDC and the UPF among FILES back, one session a view,
# in a fresh folder outside the checkout. A view passes only on its own PASS line.
define handoff_constraints
	mkdir -p $(HANDOFF_LOGS)
	rm -f $@.part
	clean=$$(mktemp -d); cp $(2) flow/common/handoff_constraints.tcl $$clean; status=0; \
	for view in $(notdir $(filter %.sdc %.upf,$(2))); do \
		log=$(HANDOFF_LOGS)/$(1)_read_$$view.log; \
		$(call handoff_reader,$(1),$$view,$$clean) > $$log 2>&1; \
		grep -q "^$$view: PASS" $$log || { status=1; grep -q "^$$view: FAIL" $$log || echo "$$view: FAIL, no verdict in $$log" >> $$log; }; \
		grep -h "^$$view: \(PASS\|FAIL\)" $$log >> $@.part; \
	done; \
	rm -rf $$clean; cat $@.part; exit $$status
	mv $@.part $@
endef

# SLICE
HANDOFF_SLICE_DB    = $(call handoff_database,$(SLICE_BUILD))
HANDOFF_SLICE_LOAD  = $(call stamp,flow/common/handoff_level.tcl flow/slice/settings.tcl flow/common/platform.tcl)
HANDOFF_SLICE_SDC   = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/wb_slice_$(mode)_$(corner).sdc))
HANDOFF_SLICE_FILES = $(addprefix $(HANDOFF_SLICE)/wb_slice,.gds .lef .v _lvs.v .spef .upf \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) $(HANDOFF_SLICE_SDC)

handoff-slice: handoff-slice-database $(HANDOFF_LOGS)/wb_slice_read.log $(HANDOFF_LOGS)/wb_slice_constraints.log

handoff-slice-database:
	$(call handoff_need,$(SLICE_BUILD),slice)

$(HANDOFF_SLICE)/wb_slice.gds: $(HANDOFF_SLICE_DB)
	$(call handoff_need,$(SLICE_BUILD),slice)
	mkdir -p $(@D)
	cp $(SLICE_BUILD)/final.gds $@

$(HANDOFF_SLICE)/wb_slice.spef: $(HANDOFF_SLICE_DB)
	$(call handoff_need,$(SLICE_BUILD),slice)
	mkdir -p $(@D)
	cp $(SLICE_BUILD)/final.spef $@

$(HANDOFF_SLICE)/wb_slice.upf: $(call stamp,upf/wb_slice.upf)
	mkdir -p $(@D)
	cp upf/wb_slice.upf $@

# Each mode's SDC is written from the final database, one session a corner, with the clock arrivals
# at its reference registers written as numbers, so that it reads without the checkout.
$(HANDOFF_SLICE)/wb_slice_%.sdc: $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_LOAD) \
		$(call stamp,flow/common/handoff_sdc.tcl flow/slice/func.sdc flow/slice/shift.sdc)
	$(call handoff_need,$(SLICE_BUILD),slice)
	$(call handoff_session,slice,handoff_sdc,HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*))

# One session a corner, since with several corners loaded the fast view takes the slow clock-to-output.
$(HANDOFF_SLICE)/wb_slice_%.lib: $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_LOAD) $(call stamp,flow/common/handoff_liberty.tcl flow/slice/func.sdc)
	$(call handoff_need,$(SLICE_BUILD),slice)
	$(call handoff_session,slice,handoff_liberty,HANDOFF_CORNER=$*)

$(addprefix $(HANDOFF_SLICE)/wb_slice,.lef .v _lvs.v) &: $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_LOAD) $(call stamp,flow/common/handoff_physical.tcl)
	$(call handoff_need,$(SLICE_BUILD),slice)
	$(call handoff_session,slice,handoff_physical)

$(HANDOFF_LOGS)/wb_slice_read.log: $(HANDOFF_SLICE_FILES) $(HANDOFF_SLICE_LOAD) $(call stamp,flow/common/handoff_read.tcl flow/common/handoff_gds.py)
	$(call handoff_read,slice,wb_slice,$(HANDOFF_SLICE_FILES),wb_slice)

HANDOFF_SLICE_CLEAN = $(addprefix $(HANDOFF_SLICE)/wb_slice,.v .lef .upf) $(HANDOFF_SLICE_SDC)
$(HANDOFF_LOGS)/wb_slice_constraints.log: $(HANDOFF_SLICE_CLEAN) $(call stamp,flow/common/handoff_constraints.tcl)
	$(call handoff_constraints,wb_slice,$(HANDOFF_SLICE_CLEAN))

# READ-BACK ON BAD INPUTS
# Each case takes the place of one of the slice's views in a clean folder, and the reader must fail it.
HANDOFF_FAULTS = tests/cases/handoff_sourced.sdc:wb_slice_func_SS.sdc tests/cases/handoff_unmatched.sdc:wb_slice_shift_SS.sdc \
	tests/cases/handoff_supply.upf:wb_slice.upf

handoff-faults:
	@test -f $(HANDOFF_SLICE)/wb_slice.v -a -f $(HANDOFF_SLICE)/wb_slice.lef \
		|| (echo "handoff-faults: FAIL, no netlist and abstract in $(HANDOFF_SLICE), which make handoff-slice writes"; exit 1)
	mkdir -p $(HANDOFF_LOGS)
	@status=0; for fault in $(HANDOFF_FAULTS); do \
		case=$${fault%%:*}; view=$${fault##*:}; log=$(HANDOFF_LOGS)/fault_$$(basename $$case).log; \
		clean=$$(mktemp -d); cp $(HANDOFF_SLICE)/wb_slice.v $(HANDOFF_SLICE)/wb_slice.lef flow/common/handoff_constraints.tcl $$clean; \
		cp $$case $$clean/$$view; \
		$(call handoff_reader,wb_slice,$$view,$$clean) > $$log 2>&1; \
		if grep -q "^$$view: FAIL" $$log; then echo "$$case: failed the read-back, $$(grep -h "^$$view: FAIL" $$log)"; \
		else echo "handoff-faults: FAIL, the read-back passed $$case"; status=1; fi; \
		rm -rf $$clean; \
	done; exit $$status

# TOP
# The cluster's views hold the slices, through the slice's released views, so the top's hand-off
# follows the slice's read-back.
HANDOFF_TOP_DB    = $(call handoff_database,$(TOP_BUILD))
HANDOFF_TOP_LOAD  = $(call stamp,flow/common/handoff_level.tcl flow/top/libraries.tcl flow/common/platform.tcl) \
	$(HANDOFF_LOGS)/wb_slice_read.log
HANDOFF_TOP_SDC   = $(foreach mode,func shift slices_off,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/kunzite_wb_$(mode)_$(corner).sdc))
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/kunzite_wb,.gds .lef .v _lvs.v .spef .upf \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) $(HANDOFF_TOP_SDC)

handoff-top: handoff-top-database $(HANDOFF_LOGS)/kunzite_wb_read.log $(HANDOFF_LOGS)/kunzite_wb_constraints.log

handoff-top-database:
	$(call handoff_need,$(TOP_BUILD),top)

$(HANDOFF_TOP)/kunzite_wb.gds: $(HANDOFF_TOP_DB)
	$(call handoff_need,$(TOP_BUILD),top)
	mkdir -p $(@D)
	cp $(TOP_BUILD)/final.gds $@

$(HANDOFF_TOP)/kunzite_wb.spef: $(HANDOFF_TOP_DB)
	$(call handoff_need,$(TOP_BUILD),top)
	mkdir -p $(@D)
	cp $(TOP_BUILD)/final.spef $@

# The budgets that the functional and slices-off modes source are written into each of their files.
$(HANDOFF_TOP)/kunzite_wb_%.sdc: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_LOAD) \
		$(call stamp,flow/common/handoff_sdc.tcl $(addprefix flow/top/,func.sdc shift.sdc slices_off.sdc budgets.sdc))
	$(call handoff_need,$(TOP_BUILD),top)
	$(call handoff_session,top,handoff_sdc,HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*))

$(HANDOFF_TOP)/kunzite_wb.upf: $(call stamp,upf/kunzite_wb.upf)
	mkdir -p $(@D)
	cp upf/kunzite_wb.upf $@

$(HANDOFF_TOP)/kunzite_wb_%.lib: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_LOAD) \
		$(call stamp,flow/common/handoff_liberty.tcl flow/top/func.sdc flow/top/budgets.sdc)
	$(call handoff_need,$(TOP_BUILD),top)
	$(call handoff_session,top,handoff_liberty,HANDOFF_CORNER=$*)

$(addprefix $(HANDOFF_TOP)/kunzite_wb,.lef .v _lvs.v) &: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_LOAD) $(call stamp,flow/common/handoff_physical.tcl)
	$(call handoff_need,$(TOP_BUILD),top)
	$(call handoff_session,top,handoff_physical)

$(HANDOFF_LOGS)/kunzite_wb_read.log: $(HANDOFF_TOP_FILES) $(HANDOFF_TOP_LOAD) $(call stamp,flow/common/handoff_read.tcl flow/common/handoff_gds.py)
	$(call handoff_read,top,kunzite_wb,$(HANDOFF_TOP_FILES),kunzite_wb wb_slice)

# The cluster's netlist is read with the slice's released abstract and Liberty views.
HANDOFF_TOP_CLEAN = $(addprefix $(HANDOFF_TOP)/kunzite_wb,.v .lef .upf) $(HANDOFF_TOP_SDC) \
	$(HANDOFF_SLICE)/wb_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/wb_slice_$(corner).lib)
$(HANDOFF_LOGS)/kunzite_wb_constraints.log: $(HANDOFF_TOP_CLEAN) $(HANDOFF_LOGS)/wb_slice_read.log $(call stamp,flow/common/handoff_constraints.tcl)
	$(call handoff_constraints,kunzite_wb,$(HANDOFF_TOP_CLEAN))
