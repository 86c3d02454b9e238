# Layout of the converter partition and the top: the stock flow on laypnr
#
# The layout is built at clk's period for the faster grade, LAYOUT_PERIOD (set
# in the Makefile), which every step that reads the functional constraints
# gets as CLK_PERIOD.

LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# laypnr's own options for the clock tree: buffers alone, and no copies of
# the clock gates
LAYPNR_CTS_ARGS := -no_inverters -no_gate_clones

CONVERTER_NETLIST ?= build/converter/synth/converter.v
CONVERTER_SDC ?= constraints/converter_func.sdc
HALIBUT_NETLIST ?= build/halibut/synth/halibut.v
HALIBUT_SDC ?= constraints/halibut_func.sdc

CONVERTER_VIEWS := $(abspath build/converter/abstract)

# Memory views
# The flow platform's copy of the memories' Liberty gives the read data a load
# limit of "6.4e-14" in a library whose unit is the picofarad, which no wire
# meets, so repair buffers every read bit. The kit's reference Liberty and
# these copies state it as 0.064 pF.
MEMORY_VIEWS := build/memory_views
MEMORY_LIBS := $(foreach macro,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
  $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(MEMORY_VIEWS)/$(macro)_$(corner).lib))

$(MEMORY_VIEWS)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.new
	grep -q 'max_capacitance : 0.064' $@.new
	mv $@.new $@

# Stage inputs, by level
FLOORPLAN_SCRIPTS := flow/common.mk flow/tracks.tcl flow/fastroute.tcl flow/rows.tcl flow/scan_replace.tcl flow/pin_places.tcl \
  $(MEMORY_LIBS)
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/pin_registers.tcl flow/spare_cells.tcl flow/scan_util.tcl flow/place_report.tcl flow/stage_report.tcl
converter_FLOORPLAN_INPUTS = $(CONVERTER_NETLIST) $(CONVERTER_SDC) flow/converter/config.mk \
  $(FLOORPLAN_SCRIPTS) $(addprefix flow/converter/,size.tcl pins.tcl pins.txt macros.tcl pdn.tcl)
converter_PLACE_INPUTS = build/converter/floorplan.sum $(PLACE_SCRIPTS) flow/converter/regions.tcl
halibut_FLOORPLAN_INPUTS = $(HALIBUT_NETLIST) $(HALIBUT_SDC) flow/halibut/config.mk \
  $(FLOORPLAN_SCRIPTS) $(addprefix flow/halibut/,pre_floorplan.tcl size.tcl geometry.tcl pins.tcl pins.txt macros.tcl pdn.tcl sources.tcl) \
  build/converter/abstract.sum
halibut_PLACE_INPUTS = build/halibut/floorplan.sum $(PLACE_SCRIPTS) flow/halibut/regions.tcl
CTS_SCRIPTS := flow/pre_cts.tcl flow/post_cts.tcl flow/spare_clock.tcl flow/early_clock.tcl flow/place_util.tcl flow/stage_report.tcl
converter_CTS_INPUTS = build/converter/place.sum $(CTS_SCRIPTS)
halibut_CTS_INPUTS = build/halibut/place.sum $(CTS_SCRIPTS)
converter_CTS_SETTINGS = $(LAYPNR_CTS_ARGS)
halibut_CTS_SETTINGS = $(LAYPNR_CTS_ARGS)
converter_GRT_INPUTS = build/converter/cts.sum flow/post_grt.tcl
halibut_GRT_INPUTS = build/halibut/cts.sum flow/post_grt.tcl flow/port_buffers.tcl flow/halibut/antennas.tcl flow/place_util.tcl \
  flow/shift_repair.tcl constraints/halibut_shift.sdc
converter_ROUTE_INPUTS = build/converter/grt.sum
halibut_ROUTE_INPUTS = build/halibut/grt.sum
converter_FINAL_INPUTS = build/converter/route.sum flow/post_final.tcl scripts/gds_fixed_time.py
halibut_FINAL_INPUTS = build/halibut/route.sum flow/post_final.tcl scripts/gds_fixed_time.py build/converter/final.gds

converter_NETLIST = $(CONVERTER_NETLIST)
converter_SDC = $(CONVERTER_SDC)
halibut_NETLIST = $(HALIBUT_NETLIST)
halibut_SHIFT_SDC = constraints/halibut_shift.sdc
halibut_SDC = $(HALIBUT_SDC)
# The top's picture shows the pass-through stages over the cells
halibut_PICTURE_HIGHLIGHT = u_pass_through.*

# A stamp holds the checksums of a stage's inputs, and any settings given,
# and is rewritten only when they change, so stages follow content, not dates.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { md5sum $(1); echo '$(strip $(2))'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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
$(1)_FLOW = CLK_PERIOD=$(LAYOUT_PERIOD) $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$$($(1)_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) CTS_TOOL_ARGS="$(LAYPNR_CTS_ARGS)" \
  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) SDC_FILE=$$(abspath $$($(1)_SDC)) \
  LAYOUT_SDC=$$(abspath $$($(1)_SDC)) CONVERTER_VIEWS=$(CONVERTER_VIEWS) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

build/$(1)/floorplan.sum: layout-force $$($(1)_NETLIST) $(MEMORY_LIBS)
	$$(call stamp,$$($(1)_FLOORPLAN_INPUTS),CLK_PERIOD=$(LAYOUT_PERIOD))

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
	$$(call timed_stage,$(1),place,$$($(1)_FLOW) -o $$($(1)_RESULTS)/2_floorplan.odb -o $$($(1)_RESULTS)/2_floorplan.sdc place)
	cp $$($(1)_RESULTS)/3_place.odb $$@
	cp $$($(1)_REPORTS)/3_place_timing.rpt $$($(1)_REPORTS)/scan_chains.rpt build/$(1)/
	cp $$($(1)_REPORTS)/stage_place.rpt build/$(1)/place_timing.rpt
	LAYOUT_ODB=$$(abspath $$@) LAYOUT_DEF=$$(abspath build/$(1)/placed.def) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/def.tcl > build/$(1)/placed_def.log
	$$(call progress,$(1),place,build/$(1)/place_timing.rpt,)

# Clock tree, global route, detailed route with fill, and the final views.
# Each stage starts from the database that the one before saved, and its
# figures go to layout_progress.txt.
build/$(1)/cts.sum build/$(1)/grt.sum build/$(1)/route.sum build/$(1)/final.sum: layout-force
	$$(call stamp,$$($(1)_$$(call stage_key,$$(@F))_INPUTS),$$($(1)_$$(call stage_key,$$(@F))_SETTINGS))

build/$(1)/cts.odb: build/$(1)/cts.sum build/$(1)/placed.odb
	rm -f $$($(1)_RESULTS)/4_* $$($(1)_RESULTS)/5_* $$($(1)_RESULTS)/6_*
	cp build/$(1)/placed.odb $$($(1)_RESULTS)/3_place.odb
	$$(call timed_stage,$(1),cts,$$($(1)_FLOW) -o $$($(1)_RESULTS)/3_place.odb -o $$($(1)_RESULTS)/3_place.sdc cts)
	cp $$($(1)_RESULTS)/4_cts.odb $$@
	cp $$($(1)_REPORTS)/stage_cts.rpt build/$(1)/cts_timing.rpt
	$$(call progress,$(1),cts,build/$(1)/cts_timing.rpt,)

# A level with shift constraints for layout gets a setup repair in shift
# after the flow's own repair, on the same global route.
build/$(1)/grt.odb: build/$(1)/grt.sum build/$(1)/cts.odb | build/$(1)/vars.sh
	rm -f $$($(1)_RESULTS)/5_* $$($(1)_RESULTS)/6_*
	cp build/$(1)/cts.odb $$($(1)_RESULTS)/4_cts.odb
	$$(call timed_stage,$(1),grt,$$($(1)_FLOW) -o $$($(1)_RESULTS)/4_cts.odb -o $$($(1)_RESULTS)/4_cts.sdc grt)
	$$(if $$($(1)_SHIFT_SDC),cp $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_RESULTS)/5_1_grt_func.odb)
	$$(if $$($(1)_SHIFT_SDC),bash -c "export CLK_PERIOD=$(LAYOUT_PERIOD) && . build/$(1)/vars.sh && SHIFT_ODB=$$($(1)_RESULTS)/5_1_grt.odb \
	  SHIFT_SDC=$$(abspath $$($(1)_SHIFT_SDC)) SHIFT_REPORT=$$(abspath build/$(1)/shift_timing.rpt) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/shift_repair.tcl" > build/$(1)/shift_repair.log 2>&1 \
	  || { tail -20 build/$(1)/shift_repair.log; exit 1; })
	cp $$($(1)_RESULTS)/5_1_grt.odb $$@
	cp $$($(1)_REPORTS)/stage_grt.rpt build/$(1)/grt_timing.rpt
	$$(call progress,$(1),grt,build/$(1)/grt_timing.rpt,$$(call overflow,$(1)))

build/$(1)/routed.odb: build/$(1)/route.sum build/$(1)/grt.odb
	rm -f $$($(1)_RESULTS)/5_2_* $$($(1)_RESULTS)/5_3_* $$($(1)_RESULTS)/5_route.* $$($(1)_RESULTS)/6_*
	cp build/$(1)/grt.odb $$($(1)_RESULTS)/5_1_grt.odb
	$$(call timed_stage,$(1),route,$$($(1)_FLOW) -o $$($(1)_RESULTS)/5_1_grt.odb -o $$($(1)_RESULTS)/5_1_grt.sdc route)
	cp $$($(1)_RESULTS)/5_route.odb $$@
	$$(call progress,$(1),route,,$$(call router_markers,$(1)))

build/$(1)/final.odb: build/$(1)/final.sum build/$(1)/routed.odb
	rm -f $$($(1)_RESULTS)/6_*
	cp build/$(1)/routed.odb $$($(1)_RESULTS)/5_route.odb
	$$(call timed_stage,$(1),final,$$($(1)_FLOW) -o $$($(1)_RESULTS)/5_route.odb -o $$($(1)_RESULTS)/5_route.sdc finish)
	for kind in def v spef gds sdc; do cp $$($(1)_RESULTS)/6_final.$$$$kind build/$(1)/final.$$$$kind; done
	python3 scripts/gds_fixed_time.py build/$(1)/final.gds
	cp $$($(1)_REPORTS)/stage_final.rpt build/$(1)/final_timing.rpt
	cp $$($(1)_RESULTS)/6_final.odb $$@
	$$(call progress,$(1),final,build/$(1)/final_timing.rpt,)

build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.gds: build/$(1)/final.odb

build/$(1)/vars.sh: build/$(1)/floorplan.sum
	$$($(1)_FLOW) vars
	cp $$($(1)_OBJECTS)/vars.sh $$@

# Both stages must run to their last line and pass
build/$(1)/check.log: build/$(1)/placed.odb build/$(1)/vars.sh flow/floorplan_check.tcl flow/scan_util.tcl
	for stage in floorplan placed; do \
	  bash -c "export CLK_PERIOD=$(LAYOUT_PERIOD) && . build/$(1)/vars.sh 2>/dev/null && CHECK_STAGE=$$$$stage CHECK_ODB=$$(abspath build/$(1))/$$$$stage.odb \
	    $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/floorplan_check.tcl"; \
	done > $$@.new 2>&1 || true
	grep -E '^(PASS|FAIL)' $$@.new
	grep -q '^PASS $(1) floorplan' $$@.new && grep -q '^PASS $(1) placed' $$@.new \
	  || { mv $$@.new $$@.failed; exit 1; }
	mv $$@.new $$@

build/$(1)/placed.png: build/$(1)/placed.odb build/$(1)/vars.sh flow/picture.tcl
	bash -c "export CLK_PERIOD=$(LAYOUT_PERIOD) && . build/$(1)/vars.sh && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$(abspath build/$(1)/placed.def) \
	  LAYOUT_PNG=$$(abspath $$@) \
	  openroad -exit -no_init -gui flow/picture.tcl" > build/$(1)/picture.log 2>&1

build/$(1)/final.png: build/$(1)/final.odb build/$(1)/vars.sh flow/picture.tcl
	bash -c "export CLK_PERIOD=$(LAYOUT_PERIOD) && . build/$(1)/vars.sh && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$(abspath build/$(1)/final.def) \
	  LAYOUT_PNG=$$(abspath $$@) PICTURE_HIGHLIGHT='$$($(1)_PICTURE_HIGHLIGHT)' \
	  openroad -exit -no_init -gui flow/picture.tcl" > build/$(1)/final_picture.log 2>&1

.PHONY: floorplan-$(1) place-$(1) picture-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1)
floorplan-$(1): build/$(1)/floorplan.odb
place-$(1): build/$(1)/placed.odb
picture-$(1): build/$(1)/placed.png
cts-$(1): build/$(1)/cts.odb
grt-$(1): build/$(1)/grt.odb
route-$(1): build/$(1)/routed.odb
final-$(1): build/$(1)/final.odb build/$(1)/final.png
endef

stage_key = $(patsubst cts.sum,CTS,$(patsubst grt.sum,GRT,$(patsubst route.sum,ROUTE,$(patsubst final.sum,FINAL,$(1)))))

# Figures of a stage
PROGRESS := build/layout_progress.txt

# $(call timed_stage,LEVEL,STAGE,COMMAND)
define timed_stage
	start=$$(date +%s); $(3); echo $$(( $$(date +%s) - start )) > build/$(1)/$(2).seconds
endef

# $(call progress,LEVEL,STAGE,REPORT,EXTRA)
define progress
	{ printf '%s %s: ' $(1) $(2); \
	  if [ -n "$(3)" ]; then awk '$$1 ~ /_(ns|pct|um2)$$|^hold_buffers$$/ {printf "%s %s, ", $$1, $$2}' $(3); fi; \
	  printf '%s run %s s\n' "$(4)" "$$(cat build/$(1)/$(2).seconds)"; } >> $(PROGRESS)
endef

overflow = overflow $$(grep -h -A40 'Final congestion report' $($(1)_WORK)/logs/ihp-sg13g2/$(1)/base/5_1_grt.log \
  | awk '$$1 == "Total" {print $$NF; exit}'),
router_markers = router markers $$(grep -h 'Number of violations' $($(1)_WORK)/logs/ihp-sg13g2/$(1)/base/5_2_route.log \
  | tail -1 | awk '{sub(/\.$$/, "", $$NF); print $$NF}'),

$(eval $(call level_rules,converter))
$(eval $(call level_rules,halibut))

# Timing views and abstracts of a level, one session per corner
# The partition's serve the top's layout, the top's go to the chip.
define view_rules
build/$(1)/abstract.sum: layout-force
	$$(call stamp,build/$(1)/final.sum flow/abstract.tcl $(2),CLK_PERIOD=$(LAYOUT_PERIOD))

build/$(1)/abstract/$(1).lef: build/$(1)/abstract.sum build/$(1)/final.odb build/$(1)/vars.sh
	mkdir -p $$(@D)
	grep -v set_driving_cell $(2) > $$(@D)/views.sdc
	for corner in slow fast typ; do \
	  bash -c "export CLK_PERIOD=$(LAYOUT_PERIOD) && . build/$(1)/vars.sh && VIEW_CORNER=$$$$corner LAYOUT_ODB=$$(abspath build/$(1)/final.odb) \
	    LAYOUT_SPEF=$$(abspath build/$(1)/final.spef) \
	    VIEW_SDC=$$(abspath $$(@D)/views.sdc) VIEW_DIR=$$(abspath $$(@D)) \
	    $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/abstract.tcl" \
	    > $$(@D)/$$$$corner.log 2>&1 || exit 1; \
	done
endef

$(eval $(call view_rules,converter,$(CONVERTER_SDC)))
$(eval $(call view_rules,halibut,$(HALIBUT_SDC)))

# Each grade's functional constraints, resolved on the final database at its
# period, for the hand-off
GRADE_PERIODS := 100MHz:$(PERIOD_100) 125MHz:$(PERIOD_125)

define grade_sdc_rules
build/$(1)/grades.sum: layout-force
	$$(call stamp,build/$(1)/final.sum flow/grade_sdc.tcl $(2),$(GRADE_PERIODS))

build/$(1)/grades/$(1)_100MHz.sdc build/$(1)/grades/$(1)_125MHz.sdc &: build/$(1)/grades.sum build/$(1)/final.odb build/$(1)/vars.sh
	mkdir -p $$(@D)
	for grade in $(GRADE_PERIODS); do \
	  name=$$$${grade%%:*}; period=$$$${grade#*:}; \
	  bash -c "export CLK_PERIOD=$$$$period && . build/$(1)/vars.sh && LAYOUT_ODB=$$(abspath build/$(1)/final.odb) \
	    LAYOUT_SPEF=$$(abspath build/$(1)/final.spef) GRADE_SDC=$$(abspath $(2)) \
	    GRADE_OUT=$$(abspath $$(@D))/$(1)_$$$$name.sdc \
	    $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/grade_sdc.tcl" \
	    > $$(@D)/$(1)_$$$$name.log 2>&1 || { tail -20 $$(@D)/$(1)_$$$$name.log; exit 1; }; \
	done
endef

$(eval $(call grade_sdc_rules,converter,$(CONVERTER_SDC)))
$(eval $(call grade_sdc_rules,halibut,$(HALIBUT_SDC)))
build/converter/grades.sum: build/converter/final.sum
build/halibut/grades.sum: build/halibut/final.sum

build/halibut/floorplan.odb: build/converter/abstract/converter.lef

# The top's supply feed points, as the pdn step chose them
build/halibut/power_sources.toml: build/halibut/floorplan.odb
	cp $(halibut_REPORTS)/power_sources.toml $@

floorplan-halibut: build/halibut/power_sources.toml

# Stamps that read other stamps come after them
build/converter/place.sum: build/converter/floorplan.sum
build/converter/cts.sum: build/converter/place.sum
build/converter/grt.sum: build/converter/cts.sum
build/converter/route.sum: build/converter/grt.sum
build/converter/final.sum: build/converter/route.sum
build/converter/abstract.sum: build/converter/final.sum
build/halibut/abstract.sum: build/halibut/final.sum
build/halibut/floorplan.sum: build/converter/abstract.sum
build/halibut/place.sum: build/halibut/floorplan.sum
build/halibut/cts.sum: build/halibut/place.sum
build/halibut/grt.sum: build/halibut/cts.sum
build/halibut/route.sum: build/halibut/grt.sum
build/halibut/final.sum: build/halibut/route.sum build/converter/final.odb

# The floorplan check must fail on a floorplan with known faults, and on
# exactly those
build/converter/check_test.log: build/converter/floorplan.odb build/converter/vars.sh \
    flow/floorplan_check.tcl flow/break_floorplan.tcl
	bash -c "export CLK_PERIOD=$(LAYOUT_PERIOD) && . build/converter/vars.sh 2>/dev/null && CHECK_SOURCE=$(abspath build/converter/floorplan.odb) \
	  CHECK_ODB=$(abspath build/converter/broken.odb) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/break_floorplan.tcl" > $@.new 2>&1
	bash -c "export CLK_PERIOD=$(LAYOUT_PERIOD) && . build/converter/vars.sh 2>/dev/null && CHECK_STAGE=floorplan CHECK_ODB=$(abspath build/converter/broken.odb) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/floorplan_check.tcl" >> $@.new 2>&1 \
	  && { echo "the check passed a broken floorplan"; exit 1; } || true
	grep -E '^FAIL' $@.new
	test "$$(grep -c '^FAIL' $@.new)" = 3 && grep -q '^FAIL bank 2:' $@.new && grep -q '^FAIL pins \*:' $@.new
	mv $@.new $@

.PHONY: abstract-converter abstract-halibut check-floorplan check-floorplan-converter check-floorplan-halibut \
  test-floorplan-check pictures layout
abstract-converter: build/converter/abstract/converter.lef
abstract-halibut: build/halibut/abstract/halibut.lef
check-floorplan: check-floorplan-converter check-floorplan-halibut
check-floorplan-converter: build/converter/check.log
check-floorplan-halibut: build/halibut/check.log
test-floorplan-check: build/converter/check_test.log
pictures: build/converter/placed.png build/halibut/placed.png
layout: build/converter/final.png build/halibut/final.png
