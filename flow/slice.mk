SLICE_BUILD   ?= build/slice
SLICE_THREADS ?= 8
SLICE_RESULTS := $(SLICE_BUILD)/orfs/results/asap7/wb_slice/base
SLICE_REPORTS := $(SLICE_BUILD)/orfs/reports/asap7/wb_slice/base
SLICE_RTL      = $(call stamp,$(wildcard rtl/slice/*.v) rtl/lib/kw_clock_gate.v rtl/lib/wb_sram_64x64.v)
SLICE_COMMON   = $(call stamp,flow/slice/settings.tcl flow/common/platform.tcl)

# DFFHQx4 is barred on the command line because the platform sets DONT_USE_CELLS after our config.
SLICE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
	WORK_HOME=$(CURDIR)/$(SLICE_BUILD)/orfs FLOW_VARIANT=base NUM_CORES=8 \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*"

# Each stage reads the previous database and writes its own, with its log and run time.
define slice_stage
	mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	SLICE_BUILD=$(SLICE_BUILD) $(2) /usr/bin/time -f "$(1): %e s, %M kB" -a -o $(SLICE_BUILD)/logs/runtime.txt \
		openroad -no_init -no_splash -threads $(SLICE_THREADS) -exit flow/slice/$(1).tcl > $(SLICE_BUILD)/logs/$(1).log 2>&1 \
		|| (tail -20 $(SLICE_BUILD)/logs/$(1).log; exit 1)
endef

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-detail slice-views slice-early-views slice-check slice-image

slice-synth: $(SLICE_BUILD)/1_synth.v
$(SLICE_BUILD)/1_synth.v: $(SLICE_RTL) $(call stamp,flow/slice/config.mk flow/slice/synth_canonicalize.tcl)
	mkdir -p $(SLICE_BUILD)/reports
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth > $(SLICE_BUILD)/synth.log 2>&1 || (tail -30 $(SLICE_BUILD)/synth.log; exit 1)
	cp $(SLICE_REPORTS)/synth_stat.txt $(SLICE_BUILD)/reports/synth_stat.txt
	cp $(SLICE_RESULTS)/1_2_yosys.v $@

slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/1_synth.v $(SLICE_COMMON) $(call stamp,flow/slice/floorplan.tcl)
	$(call slice_stage,floorplan)

slice-pdn: $(SLICE_BUILD)/3_pdn.odb
$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_COMMON) $(call stamp,flow/slice/pdn.tcl)
	$(call slice_stage,pdn)

slice-scan: $(SLICE_BUILD)/4_scan.odb
$(SLICE_BUILD)/4_scan.odb: $(SLICE_BUILD)/3_pdn.odb $(SLICE_COMMON) $(call stamp,flow/slice/scan.tcl flow/common/scan.tcl)
	$(call slice_stage,scan)

slice-place: $(SLICE_BUILD)/5_global_place.odb
$(SLICE_BUILD)/5_global_place.odb: $(SLICE_BUILD)/4_scan.odb $(SLICE_COMMON) $(call stamp,flow/slice/global_place.tcl flow/slice/func.sdc flow/common/flow_checks.tcl)
	$(call slice_stage,global_place)
	@scripts/unmatched_constraints.sh $(SLICE_BUILD)/logs/global_place.log || (rm -f $@; exit 1)

slice-detail: $(SLICE_BUILD)/6_detail_place.odb
$(SLICE_BUILD)/6_detail_place.odb: $(SLICE_BUILD)/5_global_place.odb $(SLICE_COMMON) $(call stamp,flow/slice/detail_place.tcl flow/slice/func.sdc)
	$(call slice_stage,detail_place)

# One session a corner, so that no view takes another corner's clock-to-output.
SLICE_CORNERS = SS TT FF
slice-views: $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/views/wb_slice_$(corner).lib) $(SLICE_BUILD)/views/wb_slice.lef
$(SLICE_BUILD)/views/wb_slice_%.lib: $(SLICE_BUILD)/final.odb $(SLICE_COMMON) $(call stamp,flow/slice/views.tcl flow/slice/func.sdc)
	mkdir -p $(SLICE_BUILD)/views
	$(call slice_stage,views,SLICE_CORNER=$*)
	mv $(SLICE_BUILD)/logs/views.log $(SLICE_BUILD)/logs/views_$*.log
$(SLICE_BUILD)/views/wb_slice.lef: $(SLICE_BUILD)/views/wb_slice_SS.lib

# Views of the clock-tree database, so that the top can be placed while the slice routes.
slice-early-views: $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/early_views/wb_slice_$(corner).lib)
$(SLICE_BUILD)/early_views/wb_slice_%.lib: $(SLICE_BUILD)/7_cts.odb $(SLICE_COMMON) $(call stamp,flow/slice/views.tcl flow/slice/func.sdc)
	mkdir -p $(SLICE_BUILD)/early_views
	$(call slice_stage,views,SLICE_CORNER=$* SLICE_EARLY=1)
	mv $(SLICE_BUILD)/logs/views.log $(SLICE_BUILD)/logs/early_views_$*.log

slice-check: $(SLICE_BUILD)/6_detail_place.odb
	SLICE_BUILD=$(SLICE_BUILD) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

SLICE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeregfile_64x64.lef)
slice-image: $(SLICE_BUILD)/images/placed.png
$(SLICE_BUILD)/images/placed.png: $(SLICE_BUILD)/6_detail_place.odb $(call stamp,flow/slice/image.tcl flow/common/layout_image.py)
	mkdir -p $(SLICE_BUILD)/images
	$(call slice_stage,image)
	klayout -zz -r flow/common/layout_image.py -rd def_file=$(SLICE_BUILD)/6_detail_place.def \
		-rd "lefs_list=$(SLICE_LEFS)" -rd image_file=$@ -rd width=500 -rd height=1000

.PHONY: slice-cts slice-groute slice-route slice-eco slice-final slice-gds slice-route-image
SLICE_STAGE_COMMON = $(SLICE_COMMON) $(call stamp,flow/slice/report.tcl flow/slice/func.sdc)

slice-cts: $(SLICE_BUILD)/7_cts.odb
$(SLICE_BUILD)/7_cts.odb: $(SLICE_BUILD)/6_detail_place.odb $(SLICE_STAGE_COMMON) $(call stamp,flow/slice/cts.tcl)
	$(call slice_stage,cts)

slice-groute: $(SLICE_BUILD)/8_global_route.odb
$(SLICE_BUILD)/8_global_route.odb: $(SLICE_BUILD)/7_cts.odb $(SLICE_STAGE_COMMON) $(call stamp,flow/slice/global_route.tcl)
	$(call slice_stage,global_route)

slice-route: $(SLICE_BUILD)/9_route.odb
$(SLICE_BUILD)/9_route.odb: $(SLICE_BUILD)/8_global_route.odb $(SLICE_COMMON) $(call stamp,flow/slice/route.tcl)
	$(call slice_stage,route)

# The last setup misses are repaired on the routed design, with its extracted parasitics, by
# threshold swaps that leave the routing as it is.
slice-eco: $(SLICE_BUILD)/9_eco.odb
$(SLICE_BUILD)/eco_swaps.txt: $(SLICE_BUILD)/9_route.odb $(SLICE_STAGE_COMMON) $(call stamp,flow/slice/eco.tcl)
	$(call slice_stage,eco)
$(SLICE_BUILD)/9_eco.odb: $(SLICE_BUILD)/eco_swaps.txt $(SLICE_COMMON) $(call stamp,flow/slice/eco_apply.tcl)
	$(call slice_stage,eco_apply)

slice-final: $(SLICE_BUILD)/final.odb
$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/9_eco.odb $(SLICE_STAGE_COMMON) $(call stamp,flow/slice/final.tcl)
	$(call slice_stage,final)

# The register files have no layout in the kit. Their cell is drawn as the LEF's pin shapes, so that the
# grid's via pads on their power pins land on metal, as they will on the real macro.
$(SLICE_BUILD)/fakeregfile_64x64.gds: $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(call stamp,flow/common/pin_gds.py)
	klayout -zz -rd lef=$< -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd out=$@ -r flow/common/pin_gds.py

# The layer map's LEF paths count from the DEF's folder, so the technology file is written beside it.
SLICE_GDS_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds) \
	$(SLICE_BUILD)/fakeregfile_64x64.gds
slice-gds: $(SLICE_BUILD)/final.gds
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/fakeregfile_64x64.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(SLICE_BUILD)/klayout.lyt \
		--lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)
	/usr/bin/time -f "gds: %e s, %M kB" -a -o $(SLICE_BUILD)/logs/runtime.txt \
		klayout -zz -rd design_name=wb_slice -rd in_def=$(SLICE_BUILD)/final.def \
		-rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/logs/gds.log 2>&1 || (tail -20 $(SLICE_BUILD)/logs/gds.log; rm -f $@; exit 1)

slice-route-image: $(SLICE_BUILD)/images/routed.png
$(SLICE_BUILD)/images/routed.png: $(SLICE_BUILD)/final.odb $(call stamp,flow/common/layout_image.py)
	mkdir -p $(SLICE_BUILD)/images
	klayout -zz -r flow/common/layout_image.py -rd def_file=$(SLICE_BUILD)/final.def -rd routed=1 \
		-rd "lefs_list=$(SLICE_LEFS)" -rd image_file=$@ -rd width=500 -rd height=1000
