# Halibut-DSC build: cell list, synthesis, equivalence and the CI checks
#
# The tool commands and the recipes that call them are in tools/tools.mk, the
# layout stages in tools/layout.mk and the checks of our own in tools/checks.mk.
# The sources in place are release 2.0's. An earlier release is rebuilt from an
# export of its own commit (README, Releases).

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
-include tools/checks.mk

CONVERTER_PLACED_ODB ?= build/converter/placed.odb
CONVERTER_PLACED_DEF ?= build/converter/placed.def

.PHONY: help cells synth-converter synth-halibut lec-converter lec-halibut check-cells early ci-bench test-cells ci signoff \
    handoff release

help:
	@echo "build: cells synth-converter synth-halibut lec-converter lec-halibut final-converter abstract-converter final-halibut abstract-halibut"
	@echo "checks: check-cells early ci-bench test-cells test-checks ci own-checks signoff-whole signoff-release signoff-extra-rules signoff release handoff"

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
    build/converter/*.def build/converter/*.odb build/halibut/*.def build/halibut/*.odb)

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

# Design description, testbench, coverage and mutants on the RTL of both levels, side by side
CI_BENCH_CONFIGS := converter halibut

ci-bench:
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
# reads the partition's verdict, so the partition goes first.
SIGNOFF_WHOLE_CORES := 8
SIGNOFF_TOP_CORES := 7
SIGNOFF_FLAGS ?=
BUILT := final-converter final-halibut abstract-halibut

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

.PHONY: signoff-whole signoff-release signoff-extra-rules own-checks

signoff-whole: $(BUILT)
	@mkdir -p build/signoff
	$(call signoff_levels,,$(SIGNOFF_FLAGS),halibut)

# The release bars
signoff-release: $(BUILT)
	@mkdir -p build/signoff
	$(call signoff_levels,.release,--release $(SIGNOFF_FLAGS),halibut)

# Checks of our own: the cell check over every netlist and database, the
# floorplan checks, then the top's checks
OWN_CHECKS := check-cells check-floorplan-converter check-floorplan-halibut check-scan check-xprop check-hold-area \
    check-tm2 check-flat-timing check-clocks check-antenna check-spares check-spare-power

own-checks: $(BUILT)
	@status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Each step runs even when one before it fails, and the target fails at the end
signoff: $(BUILT)
	@status=0; \
	for step in signoff-whole own-checks; do \
	    $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

# The top's final GDS with the kit's extra DRC rules as well, once a release,
# by the drc check alone in a folder of its own. Whole runs leave the extra
# rules out at the top (signoff/halibut.toml), so the configuration is that
# file with them switched on.
EXTRA_RULES := build/signoff/halibut.extra_rules

signoff-extra-rules: $(BUILT)
	@mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/halibut.toml > build/signoff/halibut_extra_rules.toml
	grep -q '^extra_rules = true$$' build/signoff/halibut_extra_rules.toml
	$(SIGNOFF) run build/signoff/halibut_extra_rules.toml --only drc --out $(EXTRA_RULES) -j $(SIGNOFF_TOP_CORES) \
	    -D partition_run=build/signoff/converter

# A release signs off both levels whole and under the release bars, runs the
# checks of our own and writes the hand-off.
RELEASE_STEPS := signoff-whole signoff-release own-checks handoff

release: $(BUILT)
	@status=0; \
	for step in $(RELEASE_STEPS); do \
	    $(MAKE) --no-print-directory $$step || { echo "release: $$step failed"; status=1; }; \
	done; \
	exit $$status

# The views that chip integration takes from each level, with their checksums.
# LEVEL.sdc is the functional constraints as the layout wrote them out, with
# every command resolved. The mode files are the sources of both modes. The
# cell check covers every netlist and layout database of the level, the routed
# one with its fill, antenna diodes and hold buffers. spares.tsv lists every
# spare cell with its kind and place, and the revision's tie cells.
HANDOFF := build/handoff
HANDOFF_STAGES := floorplan placed cts grt routed final
handoff_folder_converter := build/converter
handoff_folder_halibut := build/halibut

handoff: build/converter/abstract/converter.lef build/halibut/abstract/halibut.lef $(CELLS)/approved.txt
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
	    tclsh scripts/check_cells.tcl -list $(CELLS)/approved.txt -clock $(CELLS)/clock_cells.txt \
	        -allow 'RM_IHPSG13_*' -allow converter -reader $(CHECK_CELLS_READER) \
	        $$folder/synth/$$level.v $$folder/final.v $$layouts > $(HANDOFF)/$$level/cell_check.txt \
	        || { cat $(HANDOFF)/$$level/cell_check.txt; exit 1; }; \
	done
	$(foreach level,converter halibut,python3 scripts/checks/spare_cells.py $(handoff_folder_$(level))/final.def \
	    $(SPARES_WORDS_$(level)) --list $(HANDOFF)/$(level)/spares.tsv > $(HANDOFF)/$(level)/spare_check.txt \
	    || { cat $(HANDOFF)/$(level)/spare_check.txt; exit 1; };)
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@awk '{print $$2}' $(HANDOFF)/SHA256SUMS

# The README's pictures, made from the routed levels' pictures
doc/halibut_layout.png: build/halibut/final.png
	convert $< -resize 640x -colors 64 $@

doc/converter_layout.png: build/converter/final.png
	convert $< -resize 480x -colors 64 $@

# Everything that CI runs, in order; the first failure stops it
# The flow runs through the partition's placement; the tops' floorplans wait
# for the routed partition's abstract, so make signoff checks them.
CI_STEPS := tools test-cells test-checks ci-bench synth-converter synth-halibut \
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
