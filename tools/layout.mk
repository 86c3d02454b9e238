# Layout of the converter partition and the top: the stock flow on laypnr

LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

CONVERTER_NETLIST ?= build/converter/synth/converter.v
CONVERTER_SDC ?= constraints/converter_func.sdc
HALIBUT_NETLIST ?= build/halibut/synth/halibut.v
HALIBUT_SDC ?= constraints/halibut_func.sdc

CONVERTER_VIEWS := $(abspath build/converter/abstract)

# Stage inputs, by level
FLOORPLAN_SCRIPTS := flow/common.mk flow/tracks.tcl flow/fastroute.tcl flow/rows.tcl flow/scan_replace.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/scan_util.tcl flow/place_report.tcl
converter_FLOORPLAN_INPUTS = $(CONVERTER_NETLIST) $(CONVERTER_SDC) flow/converter/config.mk \
  $(FLOORPLAN_SCRIPTS) $(addprefix flow/converter/,size.tcl pins.tcl macros.tcl pdn.tcl)
converter_PLACE_INPUTS = build/converter/floorplan.sum $(PLACE_SCRIPTS) flow/converter/regions.tcl
halibut_FLOORPLAN_INPUTS = $(HALIBUT_NETLIST) $(HALIBUT_SDC) flow/halibut/config.mk \
  $(FLOORPLAN_SCRIPTS) $(addprefix flow/halibut/,size.tcl geometry.tcl pins.tcl macros.tcl pdn.tcl sources.tcl) \
  build/converter/abstract.sum
halibut_PLACE_INPUTS = build/halibut/floorplan.sum $(PLACE_SCRIPTS) flow/halibut/regions.tcl
converter_ABSTRACT_INPUTS = build/converter/place.sum flow/abstract.tcl $(CONVERTER_SDC)

converter_NETLIST = $(CONVERTER_NETLIST)
converter_SDC = $(CONVERTER_SDC)
halibut_NETLIST = $(HALIBUT_NETLIST)
halibut_SDC = $(HALIBUT_SDC)

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so stages follow content, not dates.
define stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: layout-force
layout-force:

define level_rules
$(1)_WORK := $(abspath build/$(1)/flow)
$(1)_RESULTS := $$($(1)_WORK)/results/ihp-sg13g2/$(1)/base
$(1)_REPORTS := $$($(1)_WORK)/reports/ihp-sg13g2/$(1)/base
$(1)_OBJECTS := $$($(1)_WORK)/objects/ihp-sg13g2/$(1)/base

# The synthesized netlist is copied in, and -o keeps the flow from running
# its own synthesis over it.
$(1)_FLOW = $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$$($(1)_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) SDC_FILE=$$(abspath $$($(1)_SDC)) \
  LAYOUT_SDC=$$(abspath $$($(1)_SDC)) CONVERTER_VIEWS=$(CONVERTER_VIEWS) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

build/$(1)/floorplan.sum: layout-force $$($(1)_NETLIST)
	$$(call stamp,$$($(1)_FLOORPLAN_INPUTS))

build/$(1)/place.sum: layout-force
	$$(call stamp,$$($(1)_PLACE_INPUTS))

build/$(1)/floorplan.odb: build/$(1)/floorplan.sum
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	rm -f $$($(1)_RESULTS)/1_synth.* $$($(1)_RESULTS)/2_* $$($(1)_RESULTS)/3_*
	$$($(1)_FLOW) floorplan
	cp $$($(1)_RESULTS)/2_floorplan.odb $$@
	LAYOUT_ODB=$$(abspath $$@) LAYOUT_DEF=$$(abspath build/$(1)/floorplan.def) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/def.tcl > build/$(1)/floorplan_def.log

build/$(1)/placed.odb: build/$(1)/place.sum build/$(1)/floorplan.odb
	rm -f $$($(1)_RESULTS)/3_*
	$$($(1)_FLOW) -o $$($(1)_RESULTS)/2_floorplan.odb -o $$($(1)_RESULTS)/2_floorplan.sdc place
	cp $$($(1)_RESULTS)/3_place.odb $$@
	cp $$($(1)_REPORTS)/3_place_timing.rpt $$($(1)_REPORTS)/scan_chains.rpt build/$(1)/
	LAYOUT_ODB=$$(abspath $$@) LAYOUT_DEF=$$(abspath build/$(1)/placed.def) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/def.tcl > build/$(1)/placed_def.log

build/$(1)/vars.sh: build/$(1)/floorplan.sum
	$$($(1)_FLOW) vars
	cp $$($(1)_OBJECTS)/vars.sh $$@

# Both stages must run to their last line and pass
build/$(1)/check.log: build/$(1)/placed.odb build/$(1)/vars.sh flow/floorplan_check.tcl flow/scan_util.tcl
	for stage in floorplan placed; do \
	  bash -c ". build/$(1)/vars.sh 2>/dev/null && CHECK_STAGE=$$$$stage CHECK_ODB=$$(abspath build/$(1))/$$$$stage.odb \
	    $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/floorplan_check.tcl"; \
	done > $$@.new 2>&1 || true
	grep -E '^(PASS|FAIL)' $$@.new
	grep -q '^PASS $(1) floorplan' $$@.new && grep -q '^PASS $(1) placed' $$@.new \
	  || { mv $$@.new $$@.failed; exit 1; }
	mv $$@.new $$@

build/$(1)/placed.png: build/$(1)/placed.odb build/$(1)/vars.sh flow/picture.tcl
	bash -c ". build/$(1)/vars.sh && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$(abspath build/$(1)/placed.def) \
	  LAYOUT_PNG=$$(abspath $$@) \
	  openroad -exit -no_init -gui flow/picture.tcl" > build/$(1)/picture.log 2>&1

.PHONY: floorplan-$(1) place-$(1) picture-$(1)
floorplan-$(1): build/$(1)/floorplan.odb
place-$(1): build/$(1)/placed.odb
picture-$(1): build/$(1)/placed.png
endef

$(eval $(call level_rules,converter))
$(eval $(call level_rules,halibut))

# Partition views for the top, one session per corner
build/converter/abstract.sum: layout-force
	$(call stamp,$(converter_ABSTRACT_INPUTS))

build/converter/abstract/converter.lef: build/converter/abstract.sum build/converter/placed.odb
	mkdir -p $(@D)
	grep -v set_driving_cell $(CONVERTER_SDC) > $(@D)/views.sdc
	for corner in slow fast typ; do \
	  bash -c ". build/converter/vars.sh && VIEW_CORNER=$$corner LAYOUT_ODB=$(abspath build/converter/placed.odb) \
	    VIEW_SDC=$(abspath $(@D)/views.sdc) VIEW_DIR=$(abspath $(@D)) \
	    $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/abstract.tcl" \
	    > $(@D)/$$corner.log 2>&1 || exit 1; \
	done

build/halibut/floorplan.odb: build/converter/abstract/converter.lef

# The top's supply feed points, as the pdn step chose them
build/halibut/power_sources.toml: build/halibut/floorplan.odb
	cp $(halibut_REPORTS)/power_sources.toml $@

floorplan-halibut: build/halibut/power_sources.toml
build/converter/abstract/converter.lef: build/converter/vars.sh

# Stamps that read other stamps come after them
build/converter/place.sum: build/converter/floorplan.sum
build/converter/abstract.sum: build/converter/place.sum
build/halibut/floorplan.sum: build/converter/abstract.sum
build/halibut/place.sum: build/halibut/floorplan.sum

# The floorplan check must fail on a floorplan with known faults, and on
# exactly those
build/converter/check_test.log: build/converter/floorplan.odb build/converter/vars.sh \
    flow/floorplan_check.tcl flow/break_floorplan.tcl
	bash -c ". build/converter/vars.sh 2>/dev/null && CHECK_SOURCE=$(abspath build/converter/floorplan.odb) \
	  CHECK_ODB=$(abspath build/converter/broken.odb) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/break_floorplan.tcl" > $@.new 2>&1
	bash -c ". build/converter/vars.sh 2>/dev/null && CHECK_STAGE=floorplan CHECK_ODB=$(abspath build/converter/broken.odb) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/floorplan_check.tcl" >> $@.new 2>&1 \
	  && { echo "the check passed a broken floorplan"; exit 1; } || true
	grep -E '^FAIL' $@.new
	test "$$(grep -c '^FAIL' $@.new)" = 3 && grep -q '^FAIL bank 2:' $@.new && grep -q '^FAIL pins \*:' $@.new
	mv $@.new $@

.PHONY: abstract-converter check-floorplan check-floorplan-converter check-floorplan-halibut \
  test-floorplan-check pictures
abstract-converter: build/converter/abstract/converter.lef
check-floorplan: check-floorplan-converter check-floorplan-halibut
check-floorplan-converter: build/converter/check.log
check-floorplan-halibut: build/halibut/check.log
test-floorplan-check: build/converter/check_test.log
pictures: build/converter/placed.png build/halibut/placed.png
