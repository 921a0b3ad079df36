SCRIPTS_BUILD      ?= build/scripts
SCRIPTS_SLICE_JSON ?= designs/wb_slice.json
SCRIPTS_TOP_JSON   ?= design.json
SCRIPTS_SLICE_DB   ?= build/slice/final.odb
SCRIPTS_TOP_DB     ?= build/top/final.odb
SCRIPTS_SLICE_SYNTH ?= build/slice/1_synth.v
SCRIPTS_TOP_TOML   ?= signoff/kunzite_wb.toml
SCRIPTS_FAULTS      = $(SCRIPTS_BUILD)/faults
SCRIPTS_OPENROAD    = openroad -no_init -no_splash -exit

# $(call scripts_logged,LOG,COMMAND) keeps the tool's output in LOG and shows only the verdict.
scripts_logged = mkdir -p $(dir $(1)); $(2) > $(1) 2>&1; status=$$?; \
	grep -E "^[a-z ]+: (PASS|FAIL)" $(1) || tail -5 $(1); exit $$status

.PHONY: scripts scripts-reset scripts-slvt scripts-scan scripts-timing
.PHONY: scripts-faults scripts-fault-reset scripts-fault-slvt scripts-fault-scan scripts-fault-timing

scripts: scripts-reset scripts-slvt scripts-scan scripts-timing scripts-power scripts-ir scripts-slice-clock scripts-wells \
	scripts-status-crossing

# FOUR-STATE RESET
scripts-reset:
	RESET_WORK=$(SCRIPTS_BUILD)/four_state_reset scripts/four_state_reset.sh $(SCRIPTS_SLICE_JSON)
	RESET_WORK=$(SCRIPTS_BUILD)/four_state_reset scripts/four_state_reset.sh $(SCRIPTS_TOP_JSON)

# SLVT SHARE
scripts-slvt:
	$(call scripts_logged,$(SCRIPTS_BUILD)/slvt_slice.log,SLVT_DESIGN=$(SCRIPTS_SLICE_DB) $(SCRIPTS_OPENROAD) scripts/slvt_share.tcl)
	$(call scripts_logged,$(SCRIPTS_BUILD)/slvt_top.log,SLVT_DESIGN=$(SCRIPTS_TOP_DB) $(SCRIPTS_OPENROAD) scripts/slvt_share.tcl)

# SCAN FLUSH
scripts-scan:
	SCAN_WORK=$(SCRIPTS_BUILD)/scan_slice scripts/scan_flush.sh $(SCRIPTS_SLICE_DB)
	SCAN_WORK=$(SCRIPTS_BUILD)/scan_cluster scripts/scan_flush.sh $(SCRIPTS_TOP_DB) $(SCRIPTS_SLICE_DB)

# FLAT TIMING, INSERTION DELAY AND SKEW
# Both levels must have been through signoff, which writes their final netlists and parasitics.
scripts-timing:
	TIMING_OUT=$(SCRIPTS_BUILD)/cluster_timing scripts/cluster_timing.py $(SCRIPTS_TOP_TOML)

# FAULTS
# Each check is run once on a bad input and must fail for the reason that the input was made to show.
scripts-faults: scripts-fault-reset scripts-fault-slvt scripts-fault-scan scripts-fault-timing scripts-fault-power \
	scripts-fault-ir scripts-fault-wells

scripts-fault-reset:
	rm -rf $(SCRIPTS_FAULTS)/reset
	mkdir -p $(SCRIPTS_FAULTS)/reset
	cp -r rtl $(SCRIPTS_FAULTS)/reset/
	sed -i "/dfi_cs_n *<= 4'b1111;/d" $(SCRIPTS_FAULTS)/reset/rtl/slice/wb_dfi_out.v
	! cmp -s rtl/slice/wb_dfi_out.v $(SCRIPTS_FAULTS)/reset/rtl/slice/wb_dfi_out.v
	! RESET_WORK=$(SCRIPTS_FAULTS)/reset scripts/four_state_reset.sh $(SCRIPTS_SLICE_JSON) $(SCRIPTS_FAULTS)/reset \
		> $(SCRIPTS_FAULTS)/reset.log 2>&1
	grep -m 1 "dfi_cs_n is unknown" $(SCRIPTS_FAULTS)/reset.log

scripts-fault-slvt:
	mkdir -p $(SCRIPTS_FAULTS)
	sed -E 's/_ASAP7_75t_(R|L)\b/_ASAP7_75t_SL/g' $(SCRIPTS_SLICE_SYNTH) > $(SCRIPTS_FAULTS)/slvt_all.v
	! SLVT_DESIGN=$(SCRIPTS_FAULTS)/slvt_all.v SLVT_TOP=wb_slice $(SCRIPTS_OPENROAD) scripts/slvt_share.tcl \
		> $(SCRIPTS_FAULTS)/slvt.log 2>&1
	grep "^slvt share: FAIL" $(SCRIPTS_FAULTS)/slvt.log

scripts-fault-scan:
	mkdir -p $(SCRIPTS_FAULTS)
	FAULT_DB=$(SCRIPTS_SLICE_DB) FAULT_OUT=$(SCRIPTS_FAULTS)/scan_open_enable.odb \
		$(SCRIPTS_OPENROAD) tests/cases/scan_open_enable.tcl > $(SCRIPTS_FAULTS)/scan_fault.log 2>&1
	! SCAN_WORK=$(SCRIPTS_FAULTS)/scan scripts/scan_flush.sh $(SCRIPTS_FAULTS)/scan_open_enable.odb \
		> $(SCRIPTS_FAULTS)/scan.log 2>&1
	grep "^scan flush: FAIL, [0-9]* mismatches" $(SCRIPTS_FAULTS)/scan.log

scripts-fault-timing:
	! TIMING_OUT=$(SCRIPTS_FAULTS)/timing scripts/cluster_timing.py tests/cases/timing_fault.toml \
		> $(SCRIPTS_FAULTS)/timing.log 2>&1
	grep "^flat timing: FAIL, func_late_clock SS, setup -" $(SCRIPTS_FAULTS)/timing.log
	grep "^clock insertion: FAIL, SS" $(SCRIPTS_FAULTS)/timing.log

# POWER-DOWN AND POWER-UP
# Both levels are simulated as their final netlists, each given as a database or a netlist.
SCRIPTS_POWER_TOP   ?= $(SCRIPTS_TOP_DB)
SCRIPTS_POWER_SLICE ?= $(SCRIPTS_SLICE_DB)

.PHONY: scripts-power scripts-fault-power

scripts-power:
	POWER_WORK=$(SCRIPTS_BUILD)/power_cycle scripts/power_cycle.sh $(SCRIPTS_POWER_TOP) $(SCRIPTS_POWER_SLICE)

# The clamp of dfi0_wrdata_en[0] takes the slice output on both inputs, and the slice reports
# itself idle while writes are still queued. Both faults are made on the databases.
scripts-fault-power:
	test -f $(SCRIPTS_POWER_TOP) || { echo "power cycle: FAIL, no database $(SCRIPTS_POWER_TOP)"; exit 1; }
	test -f $(SCRIPTS_POWER_SLICE) || { echo "power cycle: FAIL, no database $(SCRIPTS_POWER_SLICE)"; exit 1; }
	rm -rf $(SCRIPTS_FAULTS)/power
	mkdir -p $(SCRIPTS_FAULTS)/power
	FAULT_DB=$(SCRIPTS_POWER_TOP) FAULT_OUT=$(SCRIPTS_FAULTS)/power/open_clamp.odb \
		$(SCRIPTS_OPENROAD) tests/cases/power_open_clamp.tcl > $(SCRIPTS_FAULTS)/power/open_clamp.log 2>&1
	! POWER_WORK=$(SCRIPTS_FAULTS)/power/clamp scripts/power_cycle.sh $(SCRIPTS_FAULTS)/power/open_clamp.odb \
		$(SCRIPTS_POWER_SLICE) > $(SCRIPTS_FAULTS)/power_clamp.log 2>&1
	grep "^power cycle: FAIL, dfi0_wrdata_en is unknown past the clamps" $(SCRIPTS_FAULTS)/power_clamp.log
	FAULT_DB=$(SCRIPTS_POWER_SLICE) FAULT_OUT=$(SCRIPTS_FAULTS)/power/idle_queued.odb \
		$(SCRIPTS_OPENROAD) tests/cases/power_idle_queued.tcl > $(SCRIPTS_FAULTS)/power/idle_queued.log 2>&1
	! POWER_WORK=$(SCRIPTS_FAULTS)/power/queue scripts/power_cycle.sh $(SCRIPTS_POWER_TOP) \
		$(SCRIPTS_FAULTS)/power/idle_queued.odb > $(SCRIPTS_FAULTS)/power_queue.log 2>&1
	grep "^power cycle: FAIL, slice [0-7] holds [0-9]* queued writes when isolation is applied" \
		$(SCRIPTS_FAULTS)/power_queue.log

# STATIC IR DROP OF BOTH LEVELS
SCRIPTS_SLICE_REPORT ?= build/signoff/wb_slice/report.json
SCRIPTS_TOP_REPORT   ?= build/signoff/kunzite_wb/report.json

.PHONY: scripts-ir scripts-fault-ir

scripts-ir:
	$(call scripts_logged,$(SCRIPTS_BUILD)/ir_sum.log,scripts/ir_sum.py $(SCRIPTS_SLICE_REPORT) $(SCRIPTS_TOP_REPORT))

# The top report carries the VDD_SW and VSS drops of the top's last sign-off run (2.99% and 3.20%),
# which must fail with the slice's share added, beside a VDD drop that passes. The slice report then
# loses its VSS figure.
scripts-fault-ir:
	mkdir -p $(SCRIPTS_FAULTS)/ir
	printf '%s\n' '{"name": "kunzite_wb", "not_run": [], "checks": {"ir": {"status": "open", "items": [' \
		'{"name": "drop/VDD", "status": "pass", "text": "1.20000 % (at most 2.0), 8.40 mV"},' \
		'{"name": "drop/VDD_SW", "status": "fail", "text": "2.99000 % (at most 2.0), 20.93 mV"},' \
		'{"name": "drop/VSS", "status": "fail", "text": "3.20000 % (at most 2.0), 22.40 mV"}]}}}' \
		> $(SCRIPTS_FAULTS)/ir/top_report.json
	! scripts/ir_sum.py $(SCRIPTS_SLICE_REPORT) $(SCRIPTS_FAULTS)/ir/top_report.json > $(SCRIPTS_FAULTS)/ir_over.log 2>&1
	grep "^ir sum: PASS, VDD 1.500 %" $(SCRIPTS_FAULTS)/ir_over.log
	grep "^ir sum: FAIL, VDD_SW 3.9[0-9]* %" $(SCRIPTS_FAULTS)/ir_over.log
	grep "^ir sum: FAIL, VSS 4.[0-9]* %" $(SCRIPTS_FAULTS)/ir_over.log
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); items = report["checks"]["ir"]["items"]; \
		items[:] = [item for item in items if item["name"] != "drop/VSS"]; json.dump(report, sys.stdout)' \
		$(SCRIPTS_SLICE_REPORT) > $(SCRIPTS_FAULTS)/ir/slice_report.json
	! grep -q '"drop/VSS"' $(SCRIPTS_FAULTS)/ir/slice_report.json
	! scripts/ir_sum.py $(SCRIPTS_FAULTS)/ir/slice_report.json $(SCRIPTS_FAULTS)/ir/top_report.json \
		> $(SCRIPTS_FAULTS)/ir_removed.log 2>&1
	grep "^ir sum: FAIL, wb_slice report has no drop/VSS figure" $(SCRIPTS_FAULTS)/ir_removed.log
	! grep -q "^ir sum: PASS" $(SCRIPTS_FAULTS)/ir_removed.log

# SLICE CLOCK ENABLE COPIES
.PHONY: scripts-slice-clock
scripts-slice-clock:
	@$(call scripts_logged,$(SCRIPTS_BUILD)/slice_clock.log,SLICE_CLOCK_WORK=$(SCRIPTS_BUILD)/slice_clock scripts/slice_clock_check.sh)

# STATUS CROSSING
# STATUS is read over AHB-Lite while the status word crosses from ctl_clk, with a synchroniser model
# that resolves a change near its edge one cycle early or late.
.PHONY: scripts-status-crossing
scripts-status-crossing:
	STATUS_CROSSING_WORK=$(SCRIPTS_BUILD)/status_crossing scripts/status_crossing.sh

# WELL TAPS IN THE MERGED GDS
# The sign-off's lvs check counts the taps of the level that it runs on, so at the cluster it reports
# every n-well of the slices as untapped. This check reads the cluster's merged GDS: each n-well of the
# slice cell and of the whole cluster must share area with a tap cell.
SCRIPTS_TOP_GDS   ?= build/top/final.gds
SCRIPTS_SLICE_GDS ?= build/slice/final.gds

.PHONY: scripts-wells scripts-fault-wells

scripts-wells:
	@$(call scripts_logged,$(SCRIPTS_BUILD)/well_taps.log,$(PYTHON_EXE) scripts/well_taps.py $(SCRIPTS_TOP_GDS) wb_slice kunzite_wb)

# The slice's GDS loses the tap cells of its upper half.
scripts-fault-wells:
	mkdir -p $(SCRIPTS_FAULTS)
	$(PYTHON_EXE) tests/cases/remove_taps.py $(SCRIPTS_SLICE_GDS) wb_slice $(SCRIPTS_FAULTS)/no_taps.gds
	! $(PYTHON_EXE) scripts/well_taps.py $(SCRIPTS_FAULTS)/no_taps.gds wb_slice > $(SCRIPTS_FAULTS)/wells.log 2>&1
	grep "^well taps: FAIL, wb_slice: [0-9]* n-wells without a tap" $(SCRIPTS_FAULTS)/wells.log
