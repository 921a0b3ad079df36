TOP_BUILD   ?= build/top
TOP_THREADS ?= 8
SLICE_VIEWS ?= build/slice/views
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/kunzite_wb/base
TOP_REPORTS := $(TOP_BUILD)/orfs/reports/asap7/kunzite_wb/base
TOP_RTL      = $(call stamp,$(wildcard rtl/top/*.v rtl/lib/*.v rtl/slice/wb_slice.v))
TOP_COMMON   = $(call stamp,flow/top/libraries.tcl flow/common/platform.tcl)
# The slice's views come last in each rule, as order-only prerequisites.
TOP_SLICE_VIEWS = | $(SLICE_VIEWS)/wb_slice.lef $(SLICE_VIEWS)/wb_slice_SS.lib
TOP_SDC      = $(call stamp,flow/top/func.sdc flow/top/budgets.sdc)

include flow/top/orfs.mk

# Each stage reads the previous database and writes its own, with its log and run time.
# A second argument names the mode of a stage that runs once for each mode.
define top_stage
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) TOP_THREADS=$(TOP_THREADS) ECO_MODE=$(2) \
		/usr/bin/time -f "$(1)$(if $(2),_$(2)): %e s, %M kB" -a -o $(TOP_BUILD)/logs/runtime.txt \
		openroad -no_init -no_splash -exit flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1)$(if $(2),_$(2)).log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/logs/$(1)$(if $(2),_$(2)).log; exit 1)
endef

.PHONY: top-synth top-floorplan top-pdn top-bumps top-scan top-place top-detail-place top-image

top-synth: $(TOP_BUILD)/1_synth.v
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(call stamp,flow/top/config.mk flow/top/orfs.mk)
	mkdir -p $(TOP_BUILD)/reports
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/synth.log 2>&1 || (tail -30 $(TOP_BUILD)/synth.log; exit 1)
	cp $(TOP_REPORTS)/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $@

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_SDC) $(TOP_COMMON) $(call stamp,flow/top/floorplan.tcl flow/top/pins.tcl) $(TOP_SLICE_VIEWS)
	$(call top_stage,floorplan)

top-pdn: $(TOP_BUILD)/3_pdn.odb
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_COMMON) $(call stamp,flow/top/pdn.tcl) $(TOP_SLICE_VIEWS)
	$(call top_stage,pdn)

# The bump list is committed for signoff's power sources, so it is rebuilt only on request.
top-bumps: $(TOP_BUILD)/3_pdn.odb flow/top/bumps.tcl
	$(call top_stage,bumps)

top-scan: $(TOP_BUILD)/4_scan.odb
$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_COMMON) $(call stamp,flow/top/scan.tcl flow/top/pins.tcl flow/common/scan.tcl) $(TOP_SLICE_VIEWS)
	$(call top_stage,scan)

top-place: $(TOP_BUILD)/5_global_place.odb
$(TOP_BUILD)/5_global_place.odb: $(TOP_BUILD)/4_scan.odb $(TOP_SDC) $(TOP_COMMON) $(call stamp,flow/top/global_place.tcl) $(TOP_SLICE_VIEWS)
	$(call top_stage,global_place)

top-detail-place: $(TOP_BUILD)/6_detail_place.odb
$(TOP_BUILD)/6_detail_place.odb: $(TOP_BUILD)/5_global_place.odb $(TOP_SDC) $(TOP_COMMON) $(call stamp,flow/top/detail_place.tcl) $(TOP_SLICE_VIEWS)
	$(call top_stage,detail_place)

# KLayout finds a relative LEF path from the DEF's folder, so the slice view is given in full.
TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
	$(abspath $(SLICE_VIEWS))/wb_slice.lef
top-image: $(TOP_BUILD)/images/placed.png
$(TOP_BUILD)/images/placed.png: $(TOP_BUILD)/6_detail_place.odb $(call stamp,flow/top/image.tcl flow/common/layout_image.py)
	mkdir -p $(TOP_BUILD)/images
	$(call top_stage,image)
	klayout -zz -r flow/common/layout_image.py -rd def_file=$(TOP_BUILD)/6_detail_place.def \
		-rd "lefs_list=$(TOP_LEFS)" -rd image_file=$@ -rd width=1800 -rd height=640

.PHONY: top-cts top-shift-hold top-groute top-route top-eco top-swap top-final top-gds top-route-image top-views
TOP_STAGE_COMMON = $(call stamp,flow/top/report.tcl) $(TOP_SDC) $(TOP_COMMON)

top-cts: $(TOP_BUILD)/7_cts.odb
$(TOP_BUILD)/7_cts.odb: $(TOP_BUILD)/6_detail_place.odb $(TOP_STAGE_COMMON) $(call stamp,flow/top/cts.tcl) $(TOP_SLICE_VIEWS)
	$(call top_stage,cts)

# Hold in shift mode, where one scan clock drives both clock pins, is repaired in a stage of its own.
top-shift-hold: $(TOP_BUILD)/7_shift_hold.odb
$(TOP_BUILD)/7_shift_hold.odb: $(TOP_BUILD)/7_cts.odb $(TOP_COMMON) $(call stamp,flow/top/shift_hold.tcl flow/top/shift.sdc flow/top/report.tcl) $(TOP_SLICE_VIEWS)
	$(call top_stage,shift_hold)

top-groute: $(TOP_BUILD)/8_global_route.odb
$(TOP_BUILD)/8_global_route.odb: $(TOP_BUILD)/7_shift_hold.odb $(TOP_STAGE_COMMON) $(call stamp,flow/top/global_route.tcl) $(TOP_SLICE_VIEWS)
	$(call top_stage,global_route)

# The detailed route takes twelve threads, which its memory (about 3 GB a thread) allows here.
TOP_ROUTE_THREADS ?= 12
top-route: $(TOP_BUILD)/9_route.odb
# private: the stages before it keep their own thread count when make builds them on the way.
$(TOP_BUILD)/9_route.odb: private override TOP_THREADS = $(TOP_ROUTE_THREADS)
$(TOP_BUILD)/9_route.odb: $(TOP_BUILD)/8_global_route.odb $(TOP_COMMON) $(call stamp,flow/top/route.tcl) $(TOP_SLICE_VIEWS)
	$(call top_stage,route)

# STATUS RESET ON THE ROUTED DATABASE
# Run by hand, outside the chain: it gives the routed database of the RTL before the STATUS reset
# (the flow of 0943789 on the RTL of a04e5fc, kept as TOP_UNMENDED_DB) the reset, as
# eco/status_reset.tcl describes, and writes 9_route.odb, from which the ECO rounds then run with
# make -o $(TOP_BUILD)/9_route.odb. A run from synthesis needs no such stage.
TOP_UNMENDED_DB ?= $(TOP_BUILD)/9_route_a04e5fc.odb
.PHONY: top-status-reset
top-status-reset:
	test -f $(TOP_UNMENDED_DB)
	mkdir -p $(TOP_BUILD)/logs
	TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) TOP_THREADS=$(TOP_THREADS) \
		ECO_INPUT_DB=$(TOP_UNMENDED_DB) ECO_OUTPUT_DB=$(TOP_BUILD)/9_route.odb \
		openroad -no_init -no_splash -exit eco/status_reset.tcl > $(TOP_BUILD)/logs/status_reset.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/logs/status_reset.log; exit 1)

# The last misses are repaired on the routed wires with their extracted parasitics: a round that
# delays early clock leaves, and one for shift hold, both leaving their changed nets unrouted, then
# one for the functional mode, which routes every net again on the new guides. Each round's
# parasitics come from a session of its own (flow/top/eco_extract.tcl; flow/top/eco.tcl says why).
top-eco: $(TOP_BUILD)/9_eco.odb
$(TOP_BUILD)/9_eco_clock.odb: private override TOP_THREADS = $(TOP_ROUTE_THREADS)
$(TOP_BUILD)/9_eco_clock.odb: $(TOP_BUILD)/9_route.odb $(TOP_STAGE_COMMON) $(call stamp,flow/top/eco.tcl flow/top/eco_extract.tcl) $(TOP_SLICE_VIEWS)
	$(call top_stage,eco,clock)
$(TOP_BUILD)/9_eco_shift.odb: private override TOP_THREADS = $(TOP_ROUTE_THREADS)
$(TOP_BUILD)/9_eco_shift.odb: $(TOP_BUILD)/9_eco_clock.odb $(TOP_STAGE_COMMON) $(call stamp,flow/top/eco.tcl flow/top/eco_extract.tcl flow/top/shift.sdc) $(TOP_SLICE_VIEWS)
	$(call top_stage,eco,shift)
$(TOP_BUILD)/9_eco.odb: private override TOP_THREADS = $(TOP_ROUTE_THREADS)
$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/9_eco_shift.odb $(TOP_STAGE_COMMON) $(call stamp,flow/top/eco.tcl flow/top/eco_extract.tcl) $(TOP_SLICE_VIEWS)
	$(call top_stage,eco,func)

# Setup and slew misses left on the ECO's new wires are repaired by threshold swaps, which move no
# wire: chosen in one session and applied to the routed database in another (flow/top/eco_swap.tcl).
top-swap: $(TOP_BUILD)/9_swap.odb
$(TOP_BUILD)/eco_swaps.txt: $(TOP_BUILD)/9_eco.odb $(TOP_STAGE_COMMON) $(call stamp,flow/top/eco_swap.tcl) $(TOP_SLICE_VIEWS)
	$(call top_stage,eco_swap,choose)
$(TOP_BUILD)/9_swap.odb: $(TOP_BUILD)/eco_swaps.txt
	$(call top_stage,eco_swap,apply)

top-final: $(TOP_BUILD)/final.odb
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/9_swap.odb $(TOP_STAGE_COMMON) $(call stamp,flow/top/final.tcl) $(TOP_SLICE_VIEWS)
	$(call top_stage,final)
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb

# The slice goes in as its own routed GDS, with its register files drawn as their pins.
SLICE_GDS ?= build/slice/final.gds
TOP_GDS_FILES = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds) \
	$(SLICE_GDS)
top-gds: $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(SLICE_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP_BUILD)/klayout.lyt \
		--lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	/usr/bin/time -f "gds: %e s, %M kB" -a -o $(TOP_BUILD)/logs/runtime.txt \
		klayout -zz -rd design_name=kunzite_wb -rd in_def=$(TOP_BUILD)/final.def \
		-rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1)

top-route-image: $(TOP_BUILD)/images/routed.png
$(TOP_BUILD)/images/routed.png: $(TOP_BUILD)/final.odb $(call stamp,flow/common/layout_image.py)
	mkdir -p $(TOP_BUILD)/images
	klayout -zz -r flow/common/layout_image.py -rd def_file=$(TOP_BUILD)/final.def -rd routed=1 \
		-rd "lefs_list=$(TOP_LEFS)" -rd image_file=$@ -rd width=1800 -rd height=640

# One session a corner, so that no view takes another corner's clock-to-output.
TOP_CORNERS = SS TT FF
top-views: $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/views/kunzite_wb_$(corner).lib) $(TOP_BUILD)/views/kunzite_wb.lef
$(TOP_BUILD)/views/kunzite_wb_%.lib: $(TOP_BUILD)/final.odb $(TOP_SDC) $(TOP_COMMON) $(call stamp,flow/top/views.tcl) $(TOP_SLICE_VIEWS)
	mkdir -p $(TOP_BUILD)/views $(TOP_BUILD)/logs
	TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) TOP_THREADS=$(TOP_THREADS) TOP_CORNER=$* \
		/usr/bin/time -f "views_$*: %e s, %M kB" -a -o $(TOP_BUILD)/logs/runtime.txt \
		openroad -no_init -no_splash -exit flow/top/views.tcl > $(TOP_BUILD)/logs/views_$*.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/logs/views_$*.log; exit 1)
$(TOP_BUILD)/views/kunzite_wb.lef: $(TOP_BUILD)/views/kunzite_wb_SS.lib
