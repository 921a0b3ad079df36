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

scripts: scripts-reset scripts-slvt scripts-scan scripts-timing scripts-power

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
scripts-faults: scripts-fault-reset scripts-fault-slvt scripts-fault-scan scripts-fault-timing scripts-fault-power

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
SCRIPTS_TOP_SYNTH ?= build/top/1_synth.v

.PHONY: scripts-power scripts-fault-power

scripts-power:
	POWER_WORK=$(SCRIPTS_BUILD)/power_cycle scripts/power_cycle.sh $(SCRIPTS_TOP_SYNTH)

# The clamp gate of dfi_wrdata_en[0] takes the slice output on both inputs, and a slice reports
# itself idle while writes are still queued.
scripts-fault-power:
	rm -rf $(SCRIPTS_FAULTS)/power
	mkdir -p $(SCRIPTS_FAULTS)/power
	sed -zE 's/(\.A\((slice_dfi_wrdata_en\[0\])\),\s*\.B\()_[0-9]+_\)/\1\2)/' $(SCRIPTS_TOP_SYNTH) \
		> $(SCRIPTS_FAULTS)/power/open_clamp.v
	! cmp -s $(SCRIPTS_TOP_SYNTH) $(SCRIPTS_FAULTS)/power/open_clamp.v
	! POWER_WORK=$(SCRIPTS_FAULTS)/power/clamp scripts/power_cycle.sh $(SCRIPTS_FAULTS)/power/open_clamp.v \
		> $(SCRIPTS_FAULTS)/power_clamp.log 2>&1
	grep "^power cycle: FAIL, dfi0_wrdata_en is unknown past the clamps" $(SCRIPTS_FAULTS)/power_clamp.log
	cp -r rtl $(SCRIPTS_FAULTS)/power/
	sed -i "s/wire queues_idle = .*;/wire queues_idle = read_queue_empty;/" $(SCRIPTS_FAULTS)/power/rtl/slice/wb_slice.v
	! cmp -s rtl/slice/wb_slice.v $(SCRIPTS_FAULTS)/power/rtl/slice/wb_slice.v
	! POWER_WORK=$(SCRIPTS_FAULTS)/power/queue scripts/power_cycle.sh $(SCRIPTS_TOP_SYNTH) $(SCRIPTS_FAULTS)/power \
		> $(SCRIPTS_FAULTS)/power_queue.log 2>&1
	grep "^power cycle: FAIL, slice [0-7] holds [0-9]* queued writes when isolation is applied" \
		$(SCRIPTS_FAULTS)/power_queue.log
