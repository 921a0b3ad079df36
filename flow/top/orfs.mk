# The stock flow's command for the top's synthesis, kept apart from flow/top.mk so that synthesis
# is rebuilt when this command changes, and not for every edit of the other stages' rules.
# DFFHQx4 is barred on the command line because the platform sets DONT_USE_CELLS after our config.
# AO221 is barred at the top for its pin access (flow/top/libraries.tcl).
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* AO221x*_ASAP7*"
