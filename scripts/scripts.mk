# the project's own sign-off scripts

SCRIPTS_RESULTS ?= build/flow/results/asap7/limay_pce/base
VT_MIX_INPUT ?= $(SCRIPTS_RESULTS)/6_final.v
RESERVED_TRACKS_INPUT ?= $(SCRIPTS_RESULTS)/6_final.odb
CLOCK_REPORT_INPUT ?= $(SCRIPTS_RESULTS)/4_cts.odb
RESERVED_COUPLING_INPUT ?= $(SCRIPTS_RESULTS)/6_final.odb
RESERVED_COUPLING_SDC ?= constraints/limay_pce_func.sdc constraints/limay_pce_shift.sdc
RESERVED_COUPLING_OUT ?= build/reserved_coupling

.PHONY: xprop vt-mix reserved-tracks reserved-coupling clock-report clock-slew clock-grt eco-untouched power-split hold-split scripts-test

xprop:
	scripts/xprop_reset.sh

vt-mix:
	scripts/vt_mix.py $(VT_MIX_INPUT)

reserved-tracks:
	openroad -python -exit -no_splash scripts/check_reserved_tracks.py $(RESERVED_TRACKS_INPUT)

# timing with a switching wire on every reserved M7 track, at the flow's slow and fast corners
reserved-coupling:
	COUPLING_ODB=$(RESERVED_COUPLING_INPUT) COUPLING_SDC="$(RESERVED_COUPLING_SDC)" \
	COUPLING_OUT=$(RESERVED_COUPLING_OUT) FLOW_HOME=$(FLOW_HOME) \
	SLOW_LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	FAST_LIB_FILES="$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
	openroad -exit -no_splash scripts/reserved_track_coupling.tcl

clock-report:
	scripts/clock_report.py $(CLOCK_REPORT_INPUT)

# register clock pin slew at TT on the routed database before the ECO, with extracted parasitics
CLOCK_SLEW_INPUT ?= $(SCRIPTS_RESULTS)/5_route_pre_eco.odb
clock-slew:
	CLOCK_SLEW_ODB=$(CLOCK_SLEW_INPUT) CLOCK_SLEW_SDC=constraints/limay_pce_func.sdc \
	CLOCK_SLEW_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	CLOCK_SLEW_LIBS="$$(for list in TC_NLDM_LIB_FILES ADDITIONAL_LIBS; do $(ORFS) print-$$list | sed -n "s/^$$list: //p"; done)" \
	openroad -exit -no_splash -threads 4 scripts/clock_slew.tcl

# clk arrivals, gated branches and port registers at SS with global-route parasitics, on a tree-stage or later database
CLOCK_GRT_INPUT ?= $(SCRIPTS_RESULTS)/5_1_grt.odb
clock-grt:
	CLOCK_GRT_ODB=$(CLOCK_GRT_INPUT) CLOCK_GRT_SDC=constraints/limay_pce_func.sdc \
	CLOCK_GRT_LAYERS=flow/grt_layers.tcl FLOW_HOME=$(FLOW_HOME) \
	CLOCK_GRT_ROUTING="$$(for name in MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER; do $(ORFS) print-$$name | sed -n "s/^$$name: //p"; done)" \
	CLOCK_GRT_LIBS="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	openroad -exit -no_splash -threads 4 scripts/clock_branches_grt.tcl

# the nets whose routing the timing ECO changed, against its list of rerouted nets
ECO_UNTOUCHED_OUT ?= build/eco_untouched
eco-untouched:
	mkdir -p $(ECO_UNTOUCHED_OUT)
	for database in 5_route_pre_eco 5_route; do \
		echo "read_db $(SCRIPTS_RESULTS)/$$database.odb; write_def $(ECO_UNTOUCHED_OUT)/$$database.def" \
			| openroad -exit -no_splash > $(ECO_UNTOUCHED_OUT)/$$database.log 2>&1 || exit 1; \
	done
	python3 scripts/eco_untouched.py $(ECO_UNTOUCHED_OUT)/5_route_pre_eco.def $(ECO_UNTOUCHED_OUT)/5_route.def \
		$(subst /results/,/reports/,$(SCRIPTS_RESULTS))/5_eco_rerouted.txt

# the sign-off's power of each instance, by unit and kind of cell
POWER_SPLIT_TSV ?= build/signoff/full/power/instances.tsv
power-split:
	python3 scripts/power_split.py $(POWER_SPLIT_TSV) $(SCRIPTS_RESULTS)/6_final.v build/power_split.tsv

# hold-repair cells (named hold*) by the class of path that they delay
HOLD_SPLIT_INPUT ?= $(SCRIPTS_RESULTS)/6_final.odb
HOLD_SPLIT_OUT ?= build/hold_split
hold-split:
	mkdir -p $(HOLD_SPLIT_OUT)
	openroad -python -exit -no_splash scripts/hold_split.py $(HOLD_SPLIT_INPUT) \
		$(HOLD_SPLIT_OUT)/$(basename $(notdir $(HOLD_SPLIT_INPUT))).tsv

# each script on its own passing and failing inputs
scripts-test:
	bash tests/cases/scripts/run.sh
