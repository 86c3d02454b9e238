# Release 2.3's top: synthesis, equivalence, views and placement check of the patched copy

# Synthesis
# The top's script and settings, on the copy's RTL and its functional constraints
eco_synth_words = $(patsubst $(HALIBUT_SDC),$(ECO_SDC),$(halibut_synth_words))

$(ECO_TOP)/synth/inputs.sha256: FORCE $(CELLS)/dont_use.txt $(ECO_DESIGN)
	$(call content_stamp,$@,tools/synth.tcl $(ECO_SDC) $(CELLS)/dont_use.txt $(ECO_RTL),$(SYNTH) $(eco_synth_words))

$(ECO_NETLIST): $(ECO_TOP)/synth/inputs.sha256
	$(call synthesize,$(eco_synth_words),$(ECO_RTL))

# Equivalence with the patched RTL, as for release 2.2's top
# The copy's RTL is listed only once the copy exists, so the rules take its name.
ECO_LEC_NETLIST ?= $(ECO_NETLIST)

$(eval $(call equivalence_rules,halibut,$(ECO_LEC_NETLIST),$$(ECO_RTL),$(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(ROW_STORE_MACRO)),clk$(COMMA) ring_clk,--blackbox converter,control_rule: off,$(ECO_TOP)/synth))

# Timing views and abstract of the top, one session per corner, as for
# release 2.2's. The views read the patched constraints outside the sign-off,
# where they need no list of used spares.
$(ECO_TOP)/abstract.sha256: FORCE $(ECO_TOP)/final.odb | build/halibut/vars.sh
	$(call content_stamp,$@,$(ECO_TOP)/final.odb $(ECO_TOP)/final.spef flow/abstract.tcl $(ECO_SDC) build/halibut/vars.sh,$(LAYPNR) $(LAYOUT_THREADS))

$(ECO_TOP)/abstract/halibut.lef: $(ECO_TOP)/abstract.sha256
	mkdir -p $(@D)
	grep -v set_driving_cell $(ECO_SDC) > $(@D)/views.sdc
	for corner in slow fast typ; do \
	  bash -c ". build/halibut/vars.sh && VIEW_CORNER=$$corner LAYOUT_ODB=$(abspath $(ECO_TOP)/final.odb) \
	    LAYOUT_SPEF=$(abspath $(ECO_TOP)/final.spef) VIEW_SDC=$(abspath $(@D)/views.sdc) VIEW_DIR=$(abspath $(@D)) \
	    $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/abstract.tcl" \
	    > $(@D)/$$corner.log 2>&1 || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done

# Placement checks on the ECO's final database
# The floorplan is release 2.2's, which check-floorplan-halibut checks.
$(ECO_TOP)/check.sha256: FORCE $(ECO_TOP)/final.odb | build/halibut/vars.sh
	$(call content_stamp,$@,$(ECO_TOP)/final.odb flow/floorplan_check.tcl flow/scan_util.tcl build/halibut/vars.sh,$(LAYPNR))

$(ECO_TOP)/check.log: $(ECO_TOP)/check.sha256
	bash -c ". build/halibut/vars.sh 2>/dev/null && CHECK_STAGE=placed CHECK_ODB=$(abspath $(ECO_TOP)/final.odb) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/floorplan_check.tcl" > $@.new 2>&1 || true
	grep -E '^(PASS|FAIL)' $@.new
	grep -q '^PASS halibut placed' $@.new || { mv $@.new $@.failed; exit 1; }
	mv $@.new $@

.PHONY: synth-halibut-2.3 lec-halibut-2.3 abstract-halibut-2.3 check-floorplan-halibut-2.3
synth-halibut-2.3: $(ECO_NETLIST)
lec-halibut-2.3: $(ECO_TOP)/synth/lec/verdict.txt
abstract-halibut-2.3: $(ECO_TOP)/abstract/halibut.lef
check-floorplan-halibut-2.3: $(ECO_TOP)/check.log
