# Release 2.3: the metal-only change on release 2.2's routed top, on laypnr
#
# The change's connections (flow/eco/spare_eco.tcl) and the routing of the
# changed nets alone (flow/eco/route_changed.tcl) run on release 2.2's final
# database. The routed nets are spliced into the change's DEF, and the stock
# flow's final stage then writes the views, SPEF and GDS as for release 2.2.
# That stage reads the constraints as the flow left them in release 2.2
# (final.sdc), with the layout's own exceptions for scan; the patch changes the
# functional constraints only under sign-off.

ECO23 := build/halibut_2_3
ECO23_SDC ?= $(ECO23)/src/constraints/halibut_func.sdc
ECO23_THREADS ?= $(LAYOUT_THREADS)
ECO23_WORK := $(abspath $(ECO23)/flow)
ECO23_RESULTS := $(ECO23_WORK)/results/ihp-sg13g2/halibut/base
ECO23_REPORTS := $(ECO23_WORK)/reports/ihp-sg13g2/halibut/base
ECO23_INPUTS := build/halibut/final.odb build/halibut/final.sdc $(ECO23_SDC) flow/eco/spare_eco.tcl flow/eco/route_changed.tcl \
  flow/eco/load.tcl scripts/eco_splice.py flow/halibut/config.mk flow/post_final.tcl scripts/gds_fixed_time.py \
  build/converter/final.gds

ECO23_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/halibut/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ECO23_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO23_THREADS) CTS_TOOL_ARGS="$(LAYPNR_CTS_ARGS)" \
  SDC_FILE=$(abspath $(ECO23_SDC)) LAYOUT_SDC=$(abspath $(ECO23_SDC)) CONVERTER_VIEWS=$(CONVERTER_VIEWS)

# $(call eco23_step,SCRIPT,LOG,SETTINGS)
define eco23_step
	bash -c ". build/halibut/vars.sh 2>/dev/null && ECO_DIR=$(abspath $(ECO23)/eco) ECO_THREADS=$(ECO23_THREADS) $(3) \
	  $(LAYPNR) -exit -no_init -threads $(ECO23_THREADS) $(1)" > $(ECO23)/eco/$(2) 2>&1 \
	  || { tail -20 $(ECO23)/eco/$(2); exit 1; }
endef

# The stamp reads the inputs, so they are made first
$(ECO23)/eco.sum: layout-force build/halibut/final.odb $(ECO23_SDC) build/converter/final.gds
	$(call stamp,$(ECO23_INPUTS),$(ECO23_THREADS))

# The router must leave no marker and the changed nets no antenna violation
$(ECO23)/final.odb: $(ECO23)/eco.sum build/halibut/final.odb $(ECO23_SDC) build/halibut/vars.sh
	rm -rf $(ECO23)/eco $(ECO23_WORK)
	mkdir -p $(ECO23)/eco $(ECO23_RESULTS)
	$(call eco23_step,flow/eco/spare_eco.tcl,edit.log,ECO_START_ODB=$(abspath build/halibut/final.odb))
	$(call eco23_step,flow/eco/route_changed.tcl,route.log,)
	test -f $(ECO23)/eco/route_drc.rpt && test ! -s $(ECO23)/eco/route_drc.rpt
	grep -q 'Found 0 net violations' $(ECO23)/eco/route.log
	python3 scripts/eco_splice.py $(ECO23)/eco/edited.def $(ECO23)/eco/routed_changed.def \
	  $(ECO23)/eco/changed_nets.txt $(ECO23)/eco/routed.def > $(ECO23)/eco/splice.log
	$(call eco23_step,flow/eco/load.tcl,load.log,ECO_DEF=$(abspath $(ECO23)/eco/routed.def) ECO_ODB=$(ECO23_RESULTS)/5_route.odb)
	cp build/halibut/final.sdc $(ECO23_RESULTS)/5_route.sdc
	$(ECO23_FLOW) -o $(ECO23_RESULTS)/5_route.odb -o $(ECO23_RESULTS)/5_route.sdc finish > $(ECO23)/eco/finish.log 2>&1 \
	  || { tail -20 $(ECO23)/eco/finish.log; exit 1; }
	for kind in def v spef gds sdc; do cp $(ECO23_RESULTS)/6_final.$$kind $(ECO23)/final.$$kind; done
	python3 scripts/gds_fixed_time.py $(ECO23)/final.gds
	cp $(ECO23_REPORTS)/stage_final.rpt $(ECO23)/final_timing.rpt
	cp $(ECO23_RESULTS)/6_final.odb $@

$(ECO23)/final.def $(ECO23)/final.v $(ECO23)/final.spef $(ECO23)/final.gds $(ECO23)/eco/used_spares.txt \
  $(ECO23)/eco/mapping.txt $(ECO23)/eco/changed_nets.txt: $(ECO23)/final.odb

# Picture of the rerouted nets around the ring node and the three groups that
# the change uses
ECO23_PICTURE_AREA := 1640 1300 2300 1960

$(ECO23)/change.png: $(ECO23)/final.odb flow/eco/picture.tcl build/halibut/vars.sh
	bash -c ". build/halibut/vars.sh && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(ECO23)/final.def) \
	  ECO_NETS=$(abspath $(ECO23)/eco/changed_nets.txt) PICTURE_AREA='$(ECO23_PICTURE_AREA)' LAYOUT_PNG=$(abspath $@) \
	  openroad -exit -no_init -gui flow/eco/picture.tcl" > $(ECO23)/change_picture.log 2>&1

.PHONY: final-halibut-2.3
final-halibut-2.3: $(ECO23)/final.odb $(ECO23)/change.png
