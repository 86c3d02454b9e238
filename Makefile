# Halibut-DSC build: cell list, synthesis, equivalence and the CI checks
#
# The tool commands and the recipes that call them are in tools/tools.mk, the
# layout stages in tools/layout.mk, release 1.1's ECO in tools/eco.mk and the
# checks of our own in tools/checks.mk.
#
# Release 1.0's sources and scripts are the ones in place: the ordinary rules
# build its partition and top. Release 1.1 changes the top alone, by an ECO on
# release 1.0's routed top, with its change of the sources as patches in eco/
# that make applies to a copy (build/halibut_1_1/src).

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

KIT := $(PDK_ROOT)/ihp-sg13g2
CELLS := build/cells
BANK_MACRO := RM_IHPSG13_1P_1024x64_c2_bm_bist
ROW_STORE_MACRO := RM_IHPSG13_1P_256x64_c2_bm_bist
SIGNOFF := signoff
SIGNOFF_CORES := 4

# RTL, as the design descriptions list it
# A pattern stands for its matches in sorted order, as the sign-off command reads it.
design_list = $(shell python3 -c 'import glob, json, sys; \
    names = json.load(open(sys.argv[1]))[sys.argv[2]]; \
    print(" ".join(f for n in names for f in ([n] if glob.os.path.exists(n) else sorted(glob.glob(n)))))' $1 $2)
CONVERTER_RTL := $(call design_list,designs/converter.json,files)
HALIBUT_RTL := $(call design_list,designs/halibut.json,files)

# Content stamps
# Each stage keeps a sha256 of its inputs and settings beside its outputs, and rewrites
# it only when that changes, so a stage redoes on new content and never on a date alone.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
@mkdir -p $(dir $1)
@{ sha256sum $2; echo '$(strip $3)'; } > $1.next
@if cmp -s $1.next $1; then rm $1.next; else mv $1.next $1; fi
endef

FORCE:

# Constraints that the layout reads
CONVERTER_SDC := constraints/converter_func.sdc
HALIBUT_SDC := constraints/halibut_func.sdc

include tools/tools.mk
-include tools/layout.mk
-include tools/eco.mk
-include tools/checks.mk

CONVERTER_PLACED_ODB ?= build/converter/placed.odb
CONVERTER_PLACED_DEF ?= build/converter/placed.def

.PHONY: help cells synth-converter synth-halibut lec-converter lec-halibut check-cells early ci-bench test-cells ci signoff \
    handoff release

help:
	@echo "release 1.0: cells synth-converter synth-halibut lec-converter lec-halibut final-converter final-halibut-1.0 abstract-halibut-1.0 check-release-1.0"
	@echo "release 1.1: sources-halibut-1.1 synth-halibut-1.1 final-halibut-1.1 abstract-halibut-1.1 check-release-1.1 check-frozen-list"
	@echo "checks: check-cells early ci-bench test-cells test-checks ci own-checks signoff-whole signoff-release signoff release handoff"

# Approved cells
CELL_SOURCES := scripts/approved_cells.tcl $(sort $(wildcard $(KIT)/libs.ref/sg13g2_stdcell/lib/*.lib)) \
    $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

$(CELLS)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(CELL_SOURCES),$(KIT))

$(CELLS)/approved.txt $(CELLS)/dont_use.txt $(CELLS)/clock_cells.txt &: $(CELLS)/inputs.sha256
	@tclsh scripts/approved_cells.tcl -kit $(KIT) -out $(CELLS)

cells: $(CELLS)/approved.txt

# Synthesis and equivalence
synth-converter: $(CONVERTER_SYNTH)/converter.v

synth-halibut: $(HALIBUT_SYNTH)/halibut.v

lec-converter: build/converter/synth/lec/verdict.txt

lec-halibut: build/halibut/synth/lec/verdict.txt

# Cell check of every netlist and layout built so far
CHECK_CELLS_FILES = $(wildcard $(CONVERTER_SYNTH)/converter.v $(HALIBUT_SYNTH)/halibut.v \
    build/converter/*.def build/converter/*.odb build/halibut/*.def build/halibut/*.odb \
    $(ECO_NETLIST) $(ECO_TOP)/*.def $(ECO_TOP)/*.odb $(ECO)/*.odb)

check-cells: $(CELLS)/approved.txt
	@tclsh scripts/check_cells.tcl -list $(CELLS)/approved.txt -clock $(CELLS)/clock_cells.txt \
	    -allow 'RM_IHPSG13_*' -allow converter \
	    -reader $(CHECK_CELLS_READER) $(CHECK_CELLS_FILES)

# Cell check on inputs kept for the purpose, two of them deliberately bad
test-cells: $(CELLS)/approved.txt
	@passed=0; failed=0; \
	if tclsh scripts/check_cells.tcl -list $(CELLS)/approved.txt tests/cases/bad_cells.v > $(CELLS)/test_bad.log; then \
	    echo "FAIL bad_cells.v passed the cell check"; failed=$$((failed + 1)); \
	elif grep -q sg13g2_nand4_1 $(CELLS)/test_bad.log && grep -q sg13g2_dlygate4sd3_1 $(CELLS)/test_bad.log; then \
	    echo "ok   bad_cells.v fails on its four-input NAND and its delay cell"; passed=$$((passed + 1)); \
	else \
	    echo "FAIL bad_cells.v failed for another reason:"; cat $(CELLS)/test_bad.log; failed=$$((failed + 1)); \
	fi; \
	if tclsh scripts/check_cells.tcl -list $(CELLS)/approved.txt tests/cases/bad_clock.def > $(CELLS)/test_clock.log; then \
	    echo "FAIL bad_clock.def passed the cell check"; failed=$$((failed + 1)); \
	elif grep -q 'clock nets hold sg13g2_buf_2 (1)' $(CELLS)/test_clock.log; then \
	    echo "ok   bad_clock.def fails on its drive-2 clock buffer"; passed=$$((passed + 1)); \
	else \
	    echo "FAIL bad_clock.def failed for another reason:"; cat $(CELLS)/test_clock.log; failed=$$((failed + 1)); \
	fi; \
	if tclsh scripts/check_cells.tcl -list $(CELLS)/approved.txt -allow 'RM_IHPSG13_*' tests/cases/good_cells.v; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "test-cells: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Constraints before routing, on a placed DEF or else the synthesized netlist
EARLY_CONVERTER ?= $(CONVERTER_SYNTH)/converter.v
EARLY_HALIBUT ?= $(HALIBUT_SYNTH)/halibut.v

early: $(EARLY_CONVERTER) $(EARLY_HALIBUT)
	$(SIGNOFF) run signoff/converter.toml --early $(EARLY_CONVERTER) -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/halibut.toml --early $(EARLY_HALIBUT) -j $(SIGNOFF_CORES)

# Design description, testbench, coverage and mutants on the RTL: the partition,
# release 1.0's top and release 1.1's top (the patched copy), side by side
CI_BENCH_CONFIGS := converter halibut halibut_1_1

ci-bench: $(ECO_DESIGN)
	mkdir -p build/signoff
	@pids=""; for config in $(CI_BENCH_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml --only lock,design,bench,coverage,mutants --out build/signoff/$$config.bench \
	        -j $(SIGNOFF_CORES) > build/signoff/$$config.bench.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(CI_BENCH_CONFIGS); do tail -n 25 build/signoff/$$config.bench.log; done; exit $$status

# Every level from the committed files to GDS, then the whole sign-off and our own checks
# Each step runs even when one before it fails, and the target fails at the end.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv. A top's run
# reads the partition's verdict, so the partition goes first; the two tops then
# run side by side, or one after the other when they write the record.
SIGNOFF_WHOLE_CORES := 8
SIGNOFF_TOP_CORES := 7
SIGNOFF_FLAGS ?=
BUILT := final-converter final-halibut-1.0 abstract-halibut-1.0 final-halibut-1.1 abstract-halibut-1.1

# $(call signoff_levels,FOLDER SUFFIX,FLAGS,TOP CONFIGURATIONS)
define signoff_levels
@status=0; \
$(SIGNOFF) run signoff/converter.toml --out build/signoff/converter$1 -j $(SIGNOFF_WHOLE_CORES) $2 || status=1; \
pids=""; for config in $3; do \
    $(SIGNOFF) run signoff/$$config.toml --out build/signoff/$$config$1 -j $(SIGNOFF_TOP_CORES) $2 \
        -D partition_run=build/signoff/converter$1 > build/signoff/$$config$1.log 2>&1 \
        $(if $(filter --record,$2),|| status=1;,& pids="$$pids $$!";) \
done; \
for pid in $$pids; do wait $$pid || status=1; done; \
for config in $3; do cat build/signoff/$$config$1.log; done; \
exit $$status
endef

.PHONY: signoff-whole signoff-release own-checks own-checks-1.0 own-checks-1.1 release check-frozen-list

# Whole runs of the partition, release 1.0's top and release 1.1's top
signoff-whole: $(BUILT)
	@mkdir -p build/signoff
	$(call signoff_levels,,$(SIGNOFF_FLAGS),halibut halibut_1_1)

# The release bars on what ships: the partition and release 1.1's top
signoff-release: $(BUILT)
	@mkdir -p build/signoff
	$(call signoff_levels,.release,--release $(SIGNOFF_FLAGS),halibut_1_1)

# Checks of our own: the cell check over every netlist and database of both
# releases and the floorplan checks, then each top's checks on its own
# databases, the two tops side by side in check folders of their own. Only
# the first part reads the layout's stage stamps, so the parallel part cannot
# race on them.
OWN_CHECKS_LAYOUT := check-cells check-floorplan-converter check-floorplan-halibut check-floorplan-halibut-1.1
OWN_CHECKS_TOP := check-scan check-xprop check-hold-area check-tm2 check-flat-timing check-clocks check-antenna
own_check_words_1.0 := CHECK_TOP=halibut CHECKS=build/checks/halibut_1_0 XPROP_DESIGN=designs/halibut.json
own_check_words_1.1 := CHECK_TOP=halibut_1_1 CHECKS=build/checks/halibut_1_1 XPROP_DESIGN=$(ECO_DESIGN)

# $(call run_checks,CHECKS,WORDS,NAME)
define run_checks
@status=0; \
for check in $1; do \
    $(MAKE) --no-print-directory $$check $2 || { echo "$3: $$check failed"; status=1; }; \
done; \
exit $$status
endef

# One top's checks, for use alone
own-checks-1.0: final-converter final-halibut-1.0
	$(call run_checks,check-floorplan-converter check-floorplan-halibut $(OWN_CHECKS_TOP),$(own_check_words_1.0),$@)

own-checks-1.1: final-converter final-halibut-1.1 $(ECO_DESIGN)
	$(call run_checks,check-floorplan-halibut-1.1 $(OWN_CHECKS_TOP),$(own_check_words_1.1),$@)

# The top's checks alone, without the layout's prerequisites
.PHONY: own-checks-top-1.0 own-checks-top-1.1
own-checks-top-1.0 own-checks-top-1.1:
	$(call run_checks,$(OWN_CHECKS_TOP),$(own_check_words_$(subst own-checks-top-,,$@)),$@)

own-checks: $(BUILT) $(ECO_DESIGN)
	@mkdir -p build/checks
	@status=0; \
	for check in $(OWN_CHECKS_LAYOUT); do \
	    $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory own-checks-top-1.0 > build/checks/own-checks-1.0.log 2>&1 & release_1_0=$$!; \
	$(MAKE) --no-print-directory own-checks-top-1.1 > build/checks/own-checks-1.1.log 2>&1 & release_1_1=$$!; \
	wait $$release_1_0 || { echo "own-checks: release 1.0's top failed"; status=1; }; \
	wait $$release_1_1 || { echo "own-checks: release 1.1's top failed"; status=1; }; \
	echo "== release 1.0's top"; cat build/checks/own-checks-1.0.log; \
	echo "== release 1.1's top"; cat build/checks/own-checks-1.1.log; \
	exit $$status

# Each step runs even when one before it fails, and the target fails at the end
signoff: $(BUILT)
	@status=0; \
	for step in check-release-1.0 check-frozen-list signoff-whole own-checks; do \
	    $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

# A release shows release 1.0 rebuilt as released, release 1.1's ECO as
# signed off in run 10, and the frozen check's exceptions as the ECO's patch
# gives them, signs off all three whole, puts
# the partition and release 1.1's top under the release bars, runs the checks
# of our own and writes release 1.1's hand-off.
RELEASE_STEPS := check-release-1.0 check-release-1.1 check-frozen-list signoff-whole signoff-release own-checks handoff

release: $(BUILT)
	@status=0; \
	for step in $(RELEASE_STEPS); do \
	    $(MAKE) --no-print-directory $$step || { echo "release: $$step failed"; status=1; }; \
	done; \
	exit $$status

# Release 1.1's views that chip integration takes from each level, with their
# checksums: the partition's (release 1.0's, unchanged) and the ECO's top.
# LEVEL.sdc is the functional constraints as the layout wrote them out, with
# every command resolved. The mode files are the sources of both modes. The
# cell check covers every netlist and layout database of the level, the routed
# one with its fill, antenna diodes and hold buffers, and the ECO's stages.
HANDOFF := build/handoff
HANDOFF_STAGES := floorplan placed cts grt routed final
handoff_folder_converter := build/converter
handoff_folder_halibut := $(ECO_TOP)

handoff: build/converter/abstract/converter.lef $(ECO_TOP)/abstract/halibut.lef $(CELLS)/approved.txt
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/cells
	cp scripts/approved_cells.tcl scripts/check_cells.tcl $(CELLS)/approved.txt $(CELLS)/dont_use.txt \
	    $(CELLS)/clock_cells.txt $(CELLS)/report.txt $(HANDOFF)/cells/
	for level in converter:$(handoff_folder_converter) halibut:$(handoff_folder_halibut); do \
	    folder=$${level#*:}; level=$${level%%:*}; \
	    mkdir -p $(HANDOFF)/$$level; \
	    for kind in gds odb v spef sdc; do cp $$folder/final.$$kind $(HANDOFF)/$$level/$$level.$$kind; done; \
	    cp $$folder/abstract/$$level.lef $$folder/abstract/$${level}_*.lib $(HANDOFF)/$$level/; \
	    cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/; \
	    layouts=""; \
	    for stage in $(HANDOFF_STAGES); do for kind in def odb; do \
	        [ ! -e $$folder/$$stage.$$kind ] || layouts="$$layouts $$folder/$$stage.$$kind"; \
	    done; done; \
	    layouts="$$layouts $$(ls $$folder/eco/*.odb 2>/dev/null || true)"; \
	    tclsh scripts/check_cells.tcl -list $(CELLS)/approved.txt -clock $(CELLS)/clock_cells.txt \
	        -allow 'RM_IHPSG13_*' -allow converter -reader $(CHECK_CELLS_READER) \
	        $$folder/synth/$$level.v $$folder/final.v $$layouts > $(HANDOFF)/$$level/cell_check.txt \
	        || { cat $(HANDOFF)/$$level/cell_check.txt; exit 1; }; \
	done
	cp $(ECO)/patch.txt $(ECO)/repair.txt $(HANDOFF)/halibut/
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@awk '{print $$2}' $(HANDOFF)/SHA256SUMS

# The frozen check's exceptions are committed, and must be those that the
# ECO's patch gives
check-frozen-list: $(ECO)/grt.odb
	@$(call compare_frozen,signoff/halibut_1_1.frozen.toml,$(ECO)/frozen.toml)

# The README's pictures, made from the routed levels' pictures: release 1.1's top
doc/halibut_layout.png: $(ECO_TOP)/final.png
	convert $< -resize 640x -colors 64 $@

doc/converter_layout.png: build/converter/final.png
	convert $< -resize 480x -colors 64 $@

# Everything that CI runs, in order; the first failure stops it
# The flow runs through the partition's placement; the tops' floorplans wait
# for the routed partition's abstract, so make signoff checks them.
CI_STEPS := tools test-cells test-checks sources-halibut-1.1 ci-bench synth-converter synth-halibut synth-halibut-1.1 \
    place-converter lec-placed check-cells early-placed check-floorplan-converter

ci:
	@done=0; for step in $(CI_STEPS); do \
	    case $$step in \
	    lec-placed) $(MAKE) --no-print-directory lec-converter LEC_NETLIST=$(CONVERTER_PLACED_ODB) ;; \
	    early-placed) $(MAKE) --no-print-directory early EARLY_CONVERTER=$(CONVERTER_PLACED_DEF) ;; \
	    *) $(MAKE) --no-print-directory $$step ;; \
	    esac || { echo "ci: stopped at $$step"; echo "ci: $$done passed, 1 failed"; exit 1; }; \
	    done=$$((done + 1)); \
	done; \
	echo "ci: $$done passed, 0 failed"
