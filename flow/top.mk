TOP_BUILD   ?= build/top
TOP_THREADS ?= 8
SLICE_VIEWS ?= build/slice/views
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/kunzite_wb/base
TOP_REPORTS := $(TOP_BUILD)/orfs/reports/asap7/kunzite_wb/base
TOP_RTL      = $(wildcard rtl/top/*.v rtl/lib/*.v rtl/slice/wb_slice.v)
TOP_COMMON   = flow/top/libraries.tcl flow/common/platform.tcl | $(SLICE_VIEWS)/wb_slice.lef $(SLICE_VIEWS)/wb_slice_SS.lib
TOP_SDC      = flow/top/func.sdc flow/top/budgets.sdc

# DFFHQx4 is barred on the command line because the platform sets DONT_USE_CELLS after our config.
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*"

# Each stage reads the previous database and writes its own, with its log and run time.
define top_stage
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) TOP_THREADS=$(TOP_THREADS) \
		/usr/bin/time -f "$(1): %e s, %M kB" -a -o $(TOP_BUILD)/logs/runtime.txt \
		openroad -no_init -no_splash -exit flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1)
endef

.PHONY: top-synth top-floorplan top-pdn top-bumps top-scan top-place top-detail-place top-image

top-synth: $(TOP_BUILD)/1_synth.v
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) flow/top/config.mk
	mkdir -p $(TOP_BUILD)/reports
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/synth.log 2>&1 || (tail -30 $(TOP_BUILD)/synth.log; exit 1)
	cp $(TOP_REPORTS)/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $@

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v flow/top/floorplan.tcl flow/top/pins.tcl $(TOP_SDC) $(TOP_COMMON)
	$(call top_stage,floorplan)

top-pdn: $(TOP_BUILD)/3_pdn.odb
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_COMMON)
	$(call top_stage,pdn)

# The bump list is committed for signoff's power sources, so it is rebuilt only on request.
top-bumps: $(TOP_BUILD)/3_pdn.odb flow/top/bumps.tcl
	$(call top_stage,bumps)

top-scan: $(TOP_BUILD)/4_scan.odb
$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb flow/top/scan.tcl flow/top/pins.tcl flow/common/scan.tcl $(TOP_COMMON)
	$(call top_stage,scan)

top-place: $(TOP_BUILD)/5_global_place.odb
$(TOP_BUILD)/5_global_place.odb: $(TOP_BUILD)/4_scan.odb flow/top/global_place.tcl $(TOP_SDC) $(TOP_COMMON)
	$(call top_stage,global_place)

top-detail-place: $(TOP_BUILD)/6_detail_place.odb
$(TOP_BUILD)/6_detail_place.odb: $(TOP_BUILD)/5_global_place.odb flow/top/detail_place.tcl $(TOP_SDC) $(TOP_COMMON)
	$(call top_stage,detail_place)

# KLayout finds a relative LEF path from the DEF's folder, so the slice view is given in full.
TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
	$(abspath $(SLICE_VIEWS))/wb_slice.lef
top-image: $(TOP_BUILD)/images/placed.png
$(TOP_BUILD)/images/placed.png: $(TOP_BUILD)/6_detail_place.odb flow/top/image.tcl flow/common/layout_image.py
	mkdir -p $(TOP_BUILD)/images
	$(call top_stage,image)
	klayout -zz -r flow/common/layout_image.py -rd def_file=$(TOP_BUILD)/6_detail_place.def \
		-rd "lefs_list=$(TOP_LEFS)" -rd image_file=$@ -rd width=1800 -rd height=640
