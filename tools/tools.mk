# Tool commands and the recipes that call them, included by the root Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
LEC := eqcheck

SYNTH_THREADS := 4
LEC_THREADS := 4
LEC_BUDGET_S := 1200

COMMA := ,
STDCELL_SLOW_LIB := $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_slow_lib = $(KIT)/libs.ref/sg13g2_sram/lib/$1_slow_1p08V_125C.lib

# The database reader of the cell check: the tool that wrote the layout
CHECK_CELLS_READER := $(PNR)

.PHONY: tools
tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(LEC); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	    $$tool --version | head -1; \
	done

# Synthesis
# Each level is synthesized on its own, with the partitions as black boxes at
# the top, at the layout's period of clk (LAYOUT_PERIOD, set in the Makefile).

CONVERTER_SYNTH := build/converter/synth
HALIBUT_SYNTH := build/halibut/synth

converter_synth_words = -top converter -sdc constraints/converter_func.sdc -reset rst_n \
    -macro $(BANK_MACRO) -threads $(SYNTH_THREADS)
halibut_synth_words = -top halibut -sdc constraints/halibut_func.sdc -reset rst_n -reset ring_rst_n \
    -blackbox converter -macro $(ROW_STORE_MACRO) -keep_ports revision_bit -threads $(SYNTH_THREADS)

$(CONVERTER_SYNTH)/inputs.sha256: FORCE $(CELLS)/dont_use.txt
	$(call content_stamp,$@,tools/synth.tcl constraints/converter_func.sdc $(CELLS)/dont_use.txt $(CONVERTER_RTL),$(SYNTH) $(converter_synth_words) CLK_PERIOD=$(LAYOUT_PERIOD))

$(HALIBUT_SYNTH)/inputs.sha256: FORCE $(CELLS)/dont_use.txt
	$(call content_stamp,$@,tools/synth.tcl constraints/halibut_func.sdc $(CELLS)/dont_use.txt $(HALIBUT_RTL),$(SYNTH) $(halibut_synth_words) CLK_PERIOD=$(LAYOUT_PERIOD))

$(CONVERTER_SYNTH)/converter.v: $(CONVERTER_SYNTH)/inputs.sha256
	$(call synthesize,$(converter_synth_words),$(CONVERTER_RTL))

$(HALIBUT_SYNTH)/halibut.v: $(HALIBUT_SYNTH)/inputs.sha256
	$(call synthesize,$(halibut_synth_words),$(HALIBUT_RTL))

# The SDC procedures that the constraints source for port budgets live with the sign-off command.
define synthesize
@echo "synthesis of $(notdir $(basename $@))"
@rm -f $@.next
@CLK_PERIOD=$(LAYOUT_PERIOD) $(SYNTH) tools/synth.tcl $1 -out $(@D) -- $2 > $(@D)/synth.log 2>&1 \
    || { tail -30 $(@D)/synth.log; exit 1; }
@mv $@.next $@
@grep -h -E '^Note: \[FLOW-04[0-4]\]' $(@D)/synth.log | sed 's/^Note: //' > $(@D)/estimate.txt
@cat $(@D)/counts.txt $(@D)/estimate.txt
endef

# Equivalence
# The reference is the RTL as written. A netlist from the layout has its scan chains
# stitched, so the scan outputs are taken off both designs. LEC_NETLIST (partition)
# and LEC_TOP_NETLIST (top) may name a gate netlist or a database of the layout,
# which is written out as Verilog first.

LEC_NETLIST ?= $(CONVERTER_SYNTH)/converter.v
LEC_TOP_NETLIST ?= $(HALIBUT_SYNTH)/halibut.v

# $(call equivalence_rules,LEVEL,NETLIST,RTL,LIBERTY,CLOCKS,REFERENCE_WORDS,JOB_RULES,SYNTH_FOLDER)
define equivalence_rules
$(8)/lec/inputs.sha256: FORCE $(2) $(8)/$(1).v
	$$(call content_stamp,$$@,$(2) $(8)/$(1).v tools/eqcheck_job.yaml tools/strip_port.tcl $(3),$(LEC) $(2) $(5) $(7) $(LEC_THREADS) $(LEC_BUDGET_S))

$(8)/lec/verdict.txt: $(8)/lec/inputs.sha256
	@rm -rf $$(@D)/in $$@
	@mkdir -p $$(@D)/in
	@cp -r $(8)/stages $$(@D)/in/stages
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(4)) $(6) --remove-port scan_out \
	    -o $$(@D)/in/reference.v $(3) > $$(@D)/reference.log 2>&1 \
	    || { tail -20 $$(@D)/reference.log; exit 1; }
	@case $(2) in \
	*.odb) printf 'read_db %s\nwrite_verilog %s\n' $$(abspath $(2)) $$(abspath $$(@D))/layout.v > $$(@D)/write_netlist.tcl; \
	    $(PNR) -exit -no_init -no_splash $$(@D)/write_netlist.tcl > $$(@D)/write_netlist.log 2>&1 \
	        || { tail -20 $$(@D)/write_netlist.log; exit 1; }; \
	    tclsh tools/strip_port.tcl $(1) scan_out $$(@D)/layout.v $$(@D)/in/netlist.v ;; \
	*) tclsh tools/strip_port.tcl $(1) scan_out $(2) $$(@D)/in/netlist.v ;; \
	esac
	@sed -e 's|@TOP@|$(1)|' -e 's|@CLOCKS@|$(5)|' -e 's|@RULES@|$(7)|' \
	    -e "s|@LIBERTY@|$(patsubst %,'%',$(4))|" -e 's|'"' '"'|'"', '"'|g' \
	    -e 's|@THREADS@|$(LEC_THREADS)|' -e 's|@BUDGET@|$(LEC_BUDGET_S)|' tools/eqcheck_job.yaml > $$(@D)/job.yaml
	@echo "equivalence of $(2) with the RTL"
	@cd "$$$$(realpath $$(@D))"; status=0; $(LEC) --config job.yaml > run.log 2>&1 || status=$$$$?; \
	    grep -h 'Verdict' run.log | sed 's/.*Verdict: //' > verdict.txt || true; cat verdict.txt; \
	    if [ $$$$status -ne 0 ]; then rm -f verdict.txt; echo "eqcheck exit $$$$status, see $$(@D)/run.log"; exit 1; fi
endef

# The top has two clocks, so the rule against new pulses on clocks and resets is off
# there and the crossings rest on the sign-off's own check.
$(eval $(call equivalence_rules,converter,$(LEC_NETLIST),$(CONVERTER_RTL),$(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(BANK_MACRO)),clk,,,$(CONVERTER_SYNTH)))
$(eval $(call equivalence_rules,halibut,$(LEC_TOP_NETLIST),$(HALIBUT_RTL),$(STDCELL_SLOW_LIB) $(call sram_slow_lib,$(ROW_STORE_MACRO)),clk$(COMMA) ring_clk,--blackbox converter,control_rule: off,$(HALIBUT_SYNTH)))
