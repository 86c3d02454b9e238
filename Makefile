# Halibut-DSC build: cell list, synthesis, equivalence, layout, sign-off at both grades and the CI checks
#
# The tool commands and the recipes that call them are in tools/: tools.mk
# (synthesis, equivalence), layout.mk (layout stages) and checks.mk (checks of
# our own).
#
# Release 3.0 is one layout that signs off at two grades: at 100 MHz (clk at
# 10.0 ns, signoff/converter.toml and signoff/halibut.toml) and at 125 MHz (clk
# at 8.0 ns, signoff/converter_125.toml and signoff/halibut_125.toml). The
# functional constraints take clk's period from CLK_PERIOD, and synthesis and
# layout are built at the faster grade's period. An earlier release is rebuilt
# from an export of its own commit (README, Releases).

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
# The scratch file has the shell's process number in its name, since the two grades'
# targets may run side by side.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
@mkdir -p $(dir $1)
@next=$1.next.$$$$; { sha256sum $2; echo '$(strip $3)'; } > $$next; \
    if cmp -s $$next $1; then rm $$next; else mv $$next $1; fi
endef

FORCE:

# Constraints that the layout reads
CONVERTER_SDC := constraints/converter_func.sdc
HALIBUT_SDC := constraints/halibut_func.sdc

# Functional periods of clk, in ns: the one layout is built for the faster grade
PERIOD_100 := 10.0
PERIOD_125 := 8.0
LAYOUT_PERIOD := $(PERIOD_125)

include tools/tools.mk
-include tools/layout.mk
-include tools/checks.mk

CONVERTER_PLACED_ODB ?= build/converter/placed.odb
CONVERTER_PLACED_DEF ?= build/converter/placed.def

.PHONY: help cells synth-converter synth-halibut lec-converter lec-halibut check-cells early ci-bench test-cells ci signoff \
    handoff release signoff-125 release-125 check-release-3.0

help:
	@echo "build: cells synth-converter synth-halibut lec-converter lec-halibut final-converter abstract-converter"
	@echo "    final-halibut abstract-halibut"
	@echo "checks: check-cells early ci-bench test-cells test-checks ci own-checks own-checks-125"
	@echo "    signoff-whole signoff-whole-125 signoff-release signoff-release-125 signoff-extra-rules"
	@echo "100 MHz: signoff release handoff check-release-3.0"
	@echo "125 MHz: signoff-125 release-125"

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

# Design descriptions of the 125 MHz grade
# The sign-off gives the bench the period of the description's first clock,
# and its power check wants the workload at the SDC's period, so the grade's
# configurations read a copy of each description with clk at 8.0 ns. The
# generator runs every time and a copy is replaced only when its content
# changes.
GRADE_DESIGNS := build/designs/converter_125.json build/designs/halibut_125.json

build/designs/%_125.json: FORCE
	@mkdir -p $(@D)
	@next=$@.next.$$$$; python3 scripts/grade_design.py designs/$*.json clk $(PERIOD_125) > $$next; \
	    if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi

.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS)

# Sign-off threads, pinned for each machine: a run alone takes 8 threads at
# most, and runs side by side half of the cores each
NPROC := $(shell nproc)
SIGNOFF_ALONE_CORES := $(shell n=$(NPROC); echo $$(( n < 8 ? n : 8 )))
SIGNOFF_PAIR_CORES := $(shell n=$(NPROC); echo $$(( n / 2 > 0 ? n / 2 : 1 )))

# Configurations by grade: 100 for the 100 MHz part, 125 for the 125 MHz grade
# $(call grade_config,LEVEL,GRADE), shell words in, a configuration name out
grade_config = $$(if [ "$2" = 100 ]; then echo "$1"; else echo "$1_$2"; fi)

# Constraints before routing, at both grades, on a placed DEF or else the
# synthesized netlist, the two grades of a level side by side
EARLY_CONVERTER ?= $(CONVERTER_SYNTH)/converter.v
EARLY_HALIBUT ?= $(HALIBUT_SYNTH)/halibut.v

early: $(EARLY_CONVERTER) $(EARLY_HALIBUT) $(GRADE_DESIGNS)
	@mkdir -p build/signoff
	@status=0; \
	for level in converter:$(EARLY_CONVERTER) halibut:$(EARLY_HALIBUT); do \
	    name=$${level%%:*}; layout=$${level#*:}; pids=""; \
	    for grade in 100 125; do \
	        config=$(call grade_config,$${name},$${grade}); \
	        $(SIGNOFF) run signoff/$$config.toml --early $$layout --out build/signoff/$$config.early \
	            -j $(SIGNOFF_PAIR_CORES) > build/signoff/$$config.early.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	    for grade in 100 125; do \
	        config=$(call grade_config,$${name},$${grade}); \
	        echo "== $$config --early $$layout"; tail -n 25 build/signoff/$$config.early.log; \
	    done; \
	done; \
	exit $$status

# Design description, testbench, coverage and mutants on the RTL: the
# partition and the top, side by side
CI_BENCH_CONFIGS := converter halibut

ci-bench:
	mkdir -p build/signoff
	@pids=""; for config in $(CI_BENCH_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml --only lock,design,bench,coverage,mutants --out build/signoff/$$config.bench \
	        -j $(SIGNOFF_PAIR_CORES) > build/signoff/$$config.bench.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(CI_BENCH_CONFIGS); do tail -n 25 build/signoff/$$config.bench.log; done; exit $$status

# Every level from the committed files to GDS, then the whole sign-off and our own checks
# Each step runs even when one before it fails, and the target fails at the end.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv. A top's
# run reads its own grade's partition run, so both partition runs finish before
# either top starts. The grades run side by side, or one after the other when
# they write the record.
SIGNOFF_FLAGS ?=
BUILT := final-converter final-halibut abstract-halibut

# $(call signoff_grades,FOLDER SUFFIX,FLAGS,GRADES)
define signoff_grades
@mkdir -p build/signoff
@status=0; cores=$(if $(and $(word 2,$3),$(if $(filter --record,$2),,pair)),$(SIGNOFF_PAIR_CORES),$(SIGNOFF_ALONE_CORES)); \
for level in converter halibut; do \
    pids=""; \
    for grade in $3; do \
        config=$(call grade_config,$${level},$${grade}); partition=$(call grade_config,converter,$${grade}); \
        macro=""; [ $$level = converter ] || macro="-D partition_run=build/signoff/$$partition$1"; \
        echo "$(SIGNOFF) run signoff/$$config.toml --out build/signoff/$$config$1 -j $$cores $2 $$macro"; \
        $(SIGNOFF) run signoff/$$config.toml --out build/signoff/$$config$1 -j $$cores $2 $$macro \
            > build/signoff/$$config$1.log 2>&1 & pids="$$pids $$!"; \
        $(if $(filter --record,$2),wait $$! || status=1; pids="";) \
    done; \
    for pid in $$pids; do wait $$pid || status=1; done; \
    for grade in $3; do \
        config=$(call grade_config,$${level},$${grade}); echo "== $$config$1"; tail -n 60 build/signoff/$$config$1.log; \
    done; \
done; \
exit $$status
endef

.PHONY: signoff-whole signoff-whole-125 signoff-whole-both signoff-release signoff-release-125 signoff-extra-rules \
    own-checks own-checks-125

# Whole runs of the partition and the top, by grade or both side by side
signoff-whole: $(BUILT)
	$(call signoff_grades,,$(SIGNOFF_FLAGS),100)

signoff-whole-125: $(BUILT) $(GRADE_DESIGNS)
	$(call signoff_grades,,$(SIGNOFF_FLAGS),125)

signoff-whole-both: $(BUILT) $(GRADE_DESIGNS)
	$(call signoff_grades,,$(SIGNOFF_FLAGS),100 125)

# The release bars, by grade
signoff-release: $(BUILT)
	$(call signoff_grades,.release,--release $(SIGNOFF_FLAGS),100)

signoff-release-125: $(BUILT) $(GRADE_DESIGNS)
	$(call signoff_grades,.release,--release $(SIGNOFF_FLAGS),125)

# Checks of our own
# Those that do not depend on clk's period run once and count for both grades.
# Flat timing, the clock tree's slew and the spares' power run at each grade,
# in check folders of their own: own-checks at 10.0 ns, own-checks-125 at 8.0 ns.
OWN_CHECKS_ONCE := check-cells check-floorplan-converter check-floorplan-halibut check-scan check-xprop \
    check-hold-area check-tm2 check-antenna check-spares check-spare-monitor
OWN_CHECKS_PERIOD := check-flat-timing check-clocks check-spare-power
grade_check_words_100 := CHECK_PERIOD=$(PERIOD_100) CHECKS=build/checks SPARE_POWER_GRADE=
grade_check_words_125 := CHECK_PERIOD=$(PERIOD_125) CHECKS=build/checks/grade_125 SPARE_POWER_GRADE=_125

# $(call own_checks,CHECKS,GRADE)
define own_checks
@mkdir -p build/checks
@status=0; \
for check in $1; do \
    $(MAKE) --no-print-directory $$check $(grade_check_words_$2) || { echo "$@: $$check failed"; status=1; }; \
done; \
exit $$status
endef

own-checks: $(BUILT)
	$(call own_checks,$(OWN_CHECKS_ONCE) $(OWN_CHECKS_PERIOD),100)

own-checks-125: $(BUILT)
	$(call own_checks,$(OWN_CHECKS_PERIOD),125)

# Each step runs even when one before it fails, and the target fails at the end
signoff: $(BUILT)
	@status=0; \
	for step in signoff-whole own-checks; do \
	    $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

signoff-125: $(BUILT) $(GRADE_DESIGNS)
	@status=0; \
	for step in signoff-whole-125 own-checks-125; do \
	    $(MAKE) --no-print-directory $$step || { echo "signoff-125: $$step failed"; status=1; }; \
	done; \
	exit $$status

# The top's GDS with the kit's extra DRC rules as well, once a release, by the
# drc check alone in a folder of its own. Whole runs leave the extra rules out
# at the top, so the configuration is the top's with them switched on. The
# layout is the same at both grades.
EXTRA_RULES_CONFIG := halibut
EXTRA_RULES := build/signoff/$(EXTRA_RULES_CONFIG).extra_rules

# The switch stands in the part that both grades share, so the run's
# configuration includes a copy of that part with the switch on.
EXTRA_RULES_COMMON := build/signoff/$(EXTRA_RULES_CONFIG)_extra_rules.common.toml

signoff-extra-rules: $(BUILT)
	@mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(EXTRA_RULES_CONFIG).common.toml > $(EXTRA_RULES_COMMON)
	grep -q '^extra_rules = true$$' $(EXTRA_RULES_COMMON)
	sed 's|"signoff/$(EXTRA_RULES_CONFIG).common.toml"|"$(EXTRA_RULES_COMMON)"|' signoff/$(EXTRA_RULES_CONFIG).toml \
	    > build/signoff/$(EXTRA_RULES_CONFIG)_extra_rules.toml
	grep -q '"$(EXTRA_RULES_COMMON)"' build/signoff/$(EXTRA_RULES_CONFIG)_extra_rules.toml
	$(SIGNOFF) run build/signoff/$(EXTRA_RULES_CONFIG)_extra_rules.toml --only drc --out $(EXTRA_RULES) \
	    -j $(SIGNOFF_ALONE_CORES) -D partition_run=build/signoff/converter

# A release of the 100 MHz part signs off both levels whole and under the
# release bars, runs the checks of our own at 10.0 ns and writes the hand-off;
# the grade's release does the same at 8.0 ns, with the hand-off of the one
# layout left to the first. Each step runs even when one before it fails.
RELEASE_STEPS := signoff-whole signoff-release own-checks handoff
RELEASE_125_STEPS := signoff-whole-125 signoff-release-125 own-checks-125

release release-125:
	@status=0; \
	for step in $(if $(filter release-125,$@),$(RELEASE_125_STEPS),$(RELEASE_STEPS)); do \
	    $(MAKE) --no-print-directory $$step || { echo "$@: $$step failed"; status=1; }; \
	done; \
	exit $$status

# The views that chip integration takes from each level, with their checksums.
# LEVEL_100MHz.sdc and LEVEL_125MHz.sdc are each grade's functional
# constraints, with every command resolved on the final database. The mode
# files are the sources of both modes, which take clk's period from CLK_PERIOD. The cell check
# covers every netlist and layout database of the level, the routed one with its
# fill, antenna diodes and hold buffers. spares.tsv lists every spare cell with
# its kind and place, and the revision's tie cells.
HANDOFF := build/handoff
HANDOFF_STAGES := floorplan placed cts grt routed final

# $(call handoff_level,LEVEL,FOLDER,CONSTRAINTS,SPARE WORDS)
define handoff_level
mkdir -p $(HANDOFF)/$1
for kind in gds odb v spef; do cp $2/final.$$kind $(HANDOFF)/$1/$1.$$kind; done
cp $2/grades/$1_100MHz.sdc $2/grades/$1_125MHz.sdc $(HANDOFF)/$1/
cp $2/abstract/$1.lef $2/abstract/$1_*.lib $(HANDOFF)/$1/
cp $3/$1_func.sdc $3/$1_shift.sdc $(HANDOFF)/$1/
layouts=""; \
for stage in $(HANDOFF_STAGES); do for kind in def odb; do \
    [ ! -e $2/$$stage.$$kind ] || layouts="$$layouts $2/$$stage.$$kind"; \
done; done; \
tclsh scripts/check_cells.tcl -list $(CELLS)/approved.txt -clock $(CELLS)/clock_cells.txt \
    -allow 'RM_IHPSG13_*' -allow converter -reader $(CHECK_CELLS_READER) \
    $2/synth/$1.v $2/final.v $$layouts > $(HANDOFF)/$1/cell_check.txt \
    || { cat $(HANDOFF)/$1/cell_check.txt; exit 1; }
python3 scripts/checks/spare_cells.py $2/final.def $4 --list $(HANDOFF)/$1/spares.tsv > $(HANDOFF)/$1/spare_check.txt \
    || { cat $(HANDOFF)/$1/spare_check.txt; exit 1; }
endef

RELEASE_3_0_SUMS := runs/release-3.0-handoff.sha256

GRADE_SDCS := $(foreach level,converter halibut,build/$(level)/grades/$(level)_100MHz.sdc build/$(level)/grades/$(level)_125MHz.sdc)

handoff: build/converter/abstract/converter.lef build/halibut/abstract/halibut.lef $(GRADE_SDCS) $(CELLS)/approved.txt
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/cells
	cp scripts/approved_cells.tcl scripts/check_cells.tcl $(CELLS)/approved.txt $(CELLS)/dont_use.txt \
	    $(CELLS)/clock_cells.txt $(CELLS)/report.txt $(HANDOFF)/cells/
	$(call handoff_level,converter,build/converter,constraints,$(SPARES_WORDS_converter))
	$(call handoff_level,halibut,build/halibut,constraints,$(SPARES_WORDS_halibut))
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@awk '{print $$2}' $(HANDOFF)/SHA256SUMS

# Release 3.0's hand-off built again must equal its record
check-release-3.0:
	@test -f $(RELEASE_3_0_SUMS) || { echo "check-release-3.0: FAIL, no record $(RELEASE_3_0_SUMS)"; exit 1; }
	@test -f $(HANDOFF)/SHA256SUMS || { echo "check-release-3.0: FAIL, no hand-off in $(HANDOFF); make handoff first"; exit 1; }
	@diff <(grep -v '^#' $(RELEASE_3_0_SUMS)) $(HANDOFF)/SHA256SUMS \
	    && echo "check-release-3.0: $$(wc -l < $(HANDOFF)/SHA256SUMS) files equal $(RELEASE_3_0_SUMS)" \
	    || { echo "check-release-3.0: FAIL, the hand-off differs from $(RELEASE_3_0_SUMS)"; exit 1; }

# The README's pictures, made from the routed levels' pictures
doc/halibut_layout.png: build/halibut/final.png
	convert $< -resize 640x -colors 64 $@

doc/converter_layout.png: build/converter/final.png
	convert $< -resize 480x -colors 64 $@

# Everything that CI runs, in order; the first failure stops it
# The flow runs through the partition's placement at the layout's period of
# 8.0 ns. The tops' floorplans wait for the routed partition's abstract, so make
# signoff checks them. --early runs at both grades, on the placed partition and
# on the top's synthesized netlist.
CI_STEPS := tools test-cells test-checks grade-designs ci-bench synth-converter synth-halibut place-converter \
    lec-placed check-cells early-placed check-floorplan-converter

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
