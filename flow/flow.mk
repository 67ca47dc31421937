FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_SEED ?= 17
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/limay_pce/base
FLOW_SOURCES = flow/flow.mk flow/config.mk flow/outline.py $(wildcard flow/*.tcl) constraints/limay_pce_func.sdc

# DFFHQx4 has no scan twin. RVT is kept for leakage recovery after the clock tree, and SLVT for
# timing repair, so synthesis also stays off SLVT and off the scan flops.
DONT_USE_PLACE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
DONT_USE_SYNTH = $(DONT_USE_PLACE) SDF* *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base OR_SEED=$(FLOW_SEED)

CHECK_FLOORPLAN = openroad -python -exit -no_splash scripts/check_floorplan.py \
	--work $(FLOW_WORK) --config flow/config.mk --make-dont-use "$(DONT_USE_PLACE)" $(CHECK_FLOORPLAN_ARGS)

.PHONY: synth floorplan place check-floorplan flow-force scan cts grt route eco final flow-all

synth: $(FLOW_RESULTS)/1_synth.odb

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE_PLACE)" run \
		RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_place
	$(CHECK_FLOORPLAN)

check-floorplan:
	$(CHECK_FLOORPLAN)

# ORFS decides whether the netlist is stale. The later stages use its do- targets, which never
# go back to synthesis, so that they can't resynthesize with the placement's DONT_USE_CELLS.
$(FLOW_RESULTS)/1_synth.odb: flow-force
	mkdir -p $(FLOW_WORK)
	TMPDIR=/tmp $(ORFS) NUM_CORES=4 DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_SOURCES)
	python3 flow/outline.py $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_HOME)/platforms/asap7 > $(FLOW_WORK)/outline.tmp
	mv $(FLOW_WORK)/outline.tmp $(FLOW_WORK)/outline.mk
	$(ORFS) NUM_CORES=4 DONT_USE_CELLS="$(DONT_USE_PLACE)" do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE_PLACE)" do-place

flow-force:

# From the clock tree on, the hold buffers HB1xp67 to HB4xp67 are free: one gives the delay of
# several BUFx2, which hold repair strung on the SRAM inputs and skewed links before. The other
# *xp* cells stay barred, as the platform bars them.
XP_CELLS := $(shell sed -n 's/^MACRO \([A-Za-z0-9]*xp[0-9]*\)_ASAP7_75t_L$$/\1_ASAP7*/p' \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef | grep -v '^HB')
DONT_USE_LATER = *x1p*_ASAP7* $(XP_CELLS) ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# The later stages start from the previous stage's database as it stands and never rebuild it,
# because every flow script is a prerequisite of the floorplan.
LATER_STAGE = $(ORFS) NUM_CORES=6 DONT_USE_CELLS="$(DONT_USE_LATER)" $(REPAIR_MARGINS)
# global and detailed routing repeat exactly only at one thread count
ROUTE_STAGE = $(ORFS) NUM_CORES=14 DONT_USE_CELLS="$(DONT_USE_LATER)" $(REPAIR_MARGINS)

# From scan stitching on, slew and capacitance are repaired to 80% and 90% of their limits,
# because detailed routing added up to 9% of slew over global routing's estimate (run r5: 27 pins
# up to 349 ps against the 320 ps limit).
REPAIR_MARGINS = SLEW_MARGIN=20 CAP_MARGIN=10

scan:
	test -f $(FLOW_RESULTS)/3_place.odb
	$(ORFS) NUM_CORES=6 DONT_USE_CELLS="$(DONT_USE_PLACE)" $(REPAIR_MARGINS) run RUN_SCRIPT=$(CURDIR)/flow/scan_chains.tcl RUN_LOG_NAME_STEM=3_7_scan

cts:
	test -f $(FLOW_RESULTS)/3_scan.odb
	$(LATER_STAGE) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(LATER_STAGE) do-4_cts

grt:
	test -f $(FLOW_RESULTS)/4_cts.odb
	$(ROUTE_STAGE) do-5_1_grt

route:
	test -f $(FLOW_RESULTS)/5_1_grt.odb
	$(ROUTE_STAGE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_pre_eco.odb

# Timing ECO on the routed database (flow/eco.tcl), from the route's own copy, so that it can be
# run again: parasitics with a wire on every reserved M7 track, extracted in a session of their
# own (flow/eco_extract.tcl), then the repair (flow/eco.tcl, 5_4_eco_edit.odb) and its routing
# (flow/eco_route.tcl, 5_route.odb), each from the database of the step before. A routing session
# that stops on DRT-1231 lists the pins' nets and ends with FLW-0979; the next session, in a new
# process, destroys their wires and routes again, up to three sessions (logs 5_5_eco_route,
# 5_5_eco_route_2, 5_5_eco_route_3).
eco:
	test -f $(FLOW_RESULTS)/5_route_pre_eco.odb
	rm -f $(subst /results/,/reports/,$(FLOW_RESULTS))/5_eco_access_nets.txt
	$(ROUTE_STAGE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ROUTE_STAGE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	for stem in 5_5_eco_route 5_5_eco_route_2 5_5_eco_route_3; do \
	  $(ROUTE_STAGE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$$stem && exit 0; \
	  grep -q 'FLW-0979' $(subst /results/,/logs/,$(FLOW_RESULTS))/$$stem.log || exit 1; \
	done; exit 1

# fill, final netlist and DEF, extraction and GDS
final:
	test -f $(FLOW_RESULTS)/5_route.odb
	$(ROUTE_STAGE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# the whole flow, each stage from the one before
flow-all:
	$(MAKE) place
	$(MAKE) scan
	$(MAKE) cts
	$(MAKE) grt
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) final
