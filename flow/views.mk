# hand-off views of the routed block for the accelerator top

VIEWS_OUT ?= build/views
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_RESULTS = $(FLOW_WORK)/results/asap7/limay_pce/base
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# The view scripts stay out of flow/*.tcl, which the floorplan depends on, so that a change to
# them leaves the flow's results standing.
VIEWS_SCRIPTS = flow/views

# Liberty by corner: the flow's slow and fast lists, and the platform's TT files with the same
# macros, whose only view is typical
VIEWS_LIB_LISTS_SS = SLOW_LIB_FILES
VIEWS_LIB_LISTS_TT = TC_NLDM_LIB_FILES ADDITIONAL_LIBS
VIEWS_LIB_LISTS_FF = FAST_LIB_FILES

VIEWS = $(addprefix $(VIEWS_OUT)/limay_pce,.gds .lef .v .spef) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/limay_pce_$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/limay_pce_$(mode).sdc)

CHECK_VIEWS = python3 scripts/check_views.py --tech $(VIEWS_TECH_LEF) --lef $(VIEWS_OUT)/limay_pce.lef \
	--verilog $(VIEWS_OUT)/limay_pce.v $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(VIEWS_OUT)/limay_pce_$(corner).lib)

# a session's log is shown only when it fails
views_run = echo "$(1): log $(VIEWS_WORK)/$(1).log"; \
	$(2) > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/$(1).log; exit 1; }

.PHONY: views check-views views-test

views: $(VIEWS)
	$(CHECK_VIEWS)

check-views:
	$(CHECK_VIEWS)

views-test:
	bash tests/cases/views/run.sh

# copies: layout, final netlist and the flow's parasitics. The extraction rules have one process
# corner, so one SPEF serves every Liberty corner.
$(VIEWS_OUT)/limay_pce.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/limay_pce.v: $(VIEWS_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/limay_pce.spef: $(VIEWS_RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(corner).libs): $(VIEWS_WORK)/%.libs: flow/config.mk flow/flow.mk
	mkdir -p $(@D)
	for list in $(VIEWS_LIB_LISTS_$*); do $(ORFS) print-$$list | sed -n "s/^$$list: //p"; done > $@.tmp
	test -s $@.tmp
	mv $@.tmp $@

# abstract, and release 1.0's MD5 of it (runs/, runs n3 and v4)
VIEWS_LEF_MD5 := dbf9c1da4886da05552e99f6bc46052a
$(VIEWS_OUT)/limay_pce.lef: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_SCRIPTS)/abstract.py
	mkdir -p $(VIEWS_WORK)
	@$(call views_run,abstract,openroad -python -exit -no_splash $(VIEWS_SCRIPTS)/abstract.py $< $@.tmp)
	# openroad's stderr is block-buffered, so SWIG's leak notices reach the log in chunks and the
	# summary line (one write on stdout) can start in the middle of a notice: match it anywhere
	grep -o 'abstract: [0-9][0-9]* signal pins.*' $(VIEWS_WORK)/abstract.log
	# the abstract stays release 1.0's byte for byte (the pins are frozen, flow/pins_frozen.tcl)
	scripts/check_lef_md5.sh $@.tmp $(VIEWS_LEF_MD5)
	mv $@.tmp $@

# Timing models are written from the func constraints without the port drivers, because
# write_timing_model counts the clock port's driver into every arc and so flatters hold.
$(VIEWS_WORK)/limay_pce_model.sdc: constraints/limay_pce_func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@.tmp
	! grep -q set_driving_cell $@.tmp
	mv $@.tmp $@

$(VIEWS_OUT)/limay_pce_%.lib: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.spef \
		$(VIEWS_WORK)/limay_pce_model.sdc $(VIEWS_WORK)/%.libs $(VIEWS_SCRIPTS)/timing_model.tcl
	@$(call views_run,liberty_$*,VIEWS_CORNER=$* VIEWS_LIB_FILES="$$(cat $(VIEWS_WORK)/$*.libs)" VIEWS_ODB=$< \
		VIEWS_SPEF=$(VIEWS_RESULTS)/6_final.spef VIEWS_SDC=$(VIEWS_WORK)/limay_pce_model.sdc \
		VIEWS_LIBERTY=$@.tmp openroad -exit -no_splash -threads 1 $(VIEWS_SCRIPTS)/timing_model.tcl)
	mv $@.tmp $@

# constraints of each mode as written out on the routed block
$(VIEWS_OUT)/limay_pce_%.sdc: constraints/limay_pce_%.sdc $(VIEWS_RESULTS)/6_final.odb \
		$(VIEWS_RESULTS)/6_final.spef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(corner).libs) \
		$(VIEWS_SCRIPTS)/handoff_sdc.tcl
	@$(call views_run,sdc_$*,VIEWS_LIB_FILES_SS="$$(cat $(VIEWS_WORK)/SS.libs)" \
		VIEWS_LIB_FILES_TT="$$(cat $(VIEWS_WORK)/TT.libs)" VIEWS_LIB_FILES_FF="$$(cat $(VIEWS_WORK)/FF.libs)" \
		VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb \
		VIEWS_SPEF=$(VIEWS_RESULTS)/6_final.spef VIEWS_SDC=$< VIEWS_SDC_OUT=$@.tmp \
		openroad -exit -no_splash -threads 1 $(VIEWS_SCRIPTS)/handoff_sdc.tcl)
	mv $@.tmp $@
