HANDOFF         ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_LOGS     = $(HANDOFF)/logs
HANDOFF_CORNERS  = SS TT FF
HANDOFF_SLICE    = $(HANDOFF)/wb_slice
HANDOFF_TOP      = $(HANDOFF)/kunzite_wb

.PHONY: handoff handoff-slice handoff-top handoff-slice-database handoff-top-database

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

# SLICE
HANDOFF_SLICE_DB    = $(call handoff_database,$(SLICE_BUILD))
HANDOFF_SLICE_LOAD  = $(call stamp,flow/common/handoff_level.tcl flow/slice/settings.tcl flow/common/platform.tcl)
HANDOFF_SLICE_FILES = $(addprefix $(HANDOFF_SLICE)/wb_slice,.gds .lef .v _lvs.v .spef .upf _func.sdc _shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

handoff-slice: handoff-slice-database $(HANDOFF_LOGS)/wb_slice_read.log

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

$(HANDOFF_SLICE)/wb_slice_%.sdc: $(call stamp,flow/slice/%.sdc)
	mkdir -p $(@D)
	cp flow/slice/$*.sdc $@

# One session a corner, since with several corners loaded the fast view takes the slow clock-to-output.
$(HANDOFF_SLICE)/wb_slice_%.lib: $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_LOAD) $(call stamp,flow/common/handoff_liberty.tcl flow/slice/func.sdc)
	$(call handoff_need,$(SLICE_BUILD),slice)
	$(call handoff_session,slice,handoff_liberty,HANDOFF_CORNER=$*)

$(addprefix $(HANDOFF_SLICE)/wb_slice,.lef .v _lvs.v) &: $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_LOAD) $(call stamp,flow/common/handoff_physical.tcl)
	$(call handoff_need,$(SLICE_BUILD),slice)
	$(call handoff_session,slice,handoff_physical)

$(HANDOFF_LOGS)/wb_slice_read.log: $(HANDOFF_SLICE_FILES) $(HANDOFF_SLICE_LOAD) $(call stamp,flow/common/handoff_read.tcl flow/common/handoff_gds.py)
	$(call handoff_read,slice,wb_slice,$(HANDOFF_SLICE_FILES),wb_slice)

# TOP
# The cluster's views hold the slices, through the slice's released views, so the top's hand-off
# follows the slice's read-back.
HANDOFF_TOP_DB    = $(call handoff_database,$(TOP_BUILD))
HANDOFF_TOP_LOAD  = $(call stamp,flow/common/handoff_level.tcl flow/top/libraries.tcl flow/common/platform.tcl) \
	$(HANDOFF_LOGS)/wb_slice_read.log
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/kunzite_wb,.gds .lef .v _lvs.v .spef .upf \
	_func.sdc _shift.sdc _slices_off.sdc _budgets.sdc $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

handoff-top: handoff-top-database $(HANDOFF_LOGS)/kunzite_wb_read.log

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

# The functional and slices-off modes source the budgets, which are copied with them.
$(HANDOFF_TOP)/kunzite_wb_%.sdc: $(call stamp,flow/top/%.sdc)
	mkdir -p $(@D)
	cp flow/top/$*.sdc $@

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
