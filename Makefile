# Halibut-DSC build: cell list, synthesis, equivalence, release 2.3's ECO and the CI checks
#
# The tool commands and the recipes that call them are in tools/: tools.mk
# (synthesis, equivalence), layout.mk (layout stages), eco.mk (release 2.3's
# synthesis, equivalence, views and placement check), eco_layout.mk (the ECO
# stage) and checks.mk (checks of our own).
#
# The sources and scripts in place are release 2.2's, and the ordinary rules
# build its partition and top in build/converter and build/halibut. Release 2.3
# changes the top alone, by a metal-only ECO on release 2.2's routed top. Its
# change of the sources is held as patches in eco/2.3, which make applies to a
# copy in build/halibut_2_3/src. An earlier release is rebuilt from an export of
# its own commit (README, Releases).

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

# Release 2.3's top, from release 2.2's sources with the patches of eco/2.3
# The copy's description names its RTL only once the copy is made.
ECO_TOP := build/halibut_2_3
ECO_SRC := $(ECO_TOP)/src
ECO_PATCHES := $(sort $(wildcard eco/2.3/*.patch))
ECO_COPIED := rtl tb model constraints designs
ECO_DESIGN := $(ECO_TOP)/halibut.json
ECO_SDC := $(ECO_SRC)/constraints/halibut_func.sdc
ECO_NETLIST := $(ECO_TOP)/synth/halibut.v
ECO_RTL = $(call design_list,$(ECO_DESIGN),files)

# Lists that the ECO stage writes beside the top's final views
ECO_USED := $(ECO_TOP)/eco/used_spares.txt
ECO_MAPPING := $(ECO_TOP)/eco/mapping.txt
ECO_CHANGED_NETS := $(ECO_TOP)/eco/changed_nets.txt

# Masks that the metal change may touch
ECO_MASKS := Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3

include tools/tools.mk
-include tools/layout.mk
-include tools/eco.mk
-include tools/eco_layout.mk
-include tools/checks.mk

CONVERTER_PLACED_ODB ?= build/converter/placed.odb
CONVERTER_PLACED_DEF ?= build/converter/placed.def

.PHONY: help cells synth-converter synth-halibut lec-converter lec-halibut check-cells early ci-bench test-cells ci signoff \
    handoff release sources-halibut-2.3 test-eco-patches check-release-2.2 check-release-2.3

help:
	@echo "release 2.2: cells synth-converter synth-halibut lec-converter lec-halibut final-converter abstract-converter"
	@echo "    final-halibut abstract-halibut check-release-2.2"
	@echo "release 2.3: sources-halibut-2.3 synth-halibut-2.3 lec-halibut-2.3 final-halibut-2.3 abstract-halibut-2.3"
	@echo "    check-floorplan-halibut-2.3 check-spares-2.3 check-spare-power-2.3 check-mask-list check-rerouted-nets"
	@echo "    check-release-2.3"
	@echo "checks: check-cells early ci-bench test-cells test-checks test-eco-patches ci own-checks own-checks-2.2"
	@echo "    own-checks-2.3 signoff-whole signoff-release signoff-extra-rules signoff"
	@echo "release: release handoff"

# Approved cells
CELL_SOURCES := scripts/approved_cells.tcl $(sort $(wildcard $(KIT)/libs.ref/sg13g2_stdcell/lib/*.lib)) \
    $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

$(CELLS)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(CELL_SOURCES),$(KIT))

$(CELLS)/approved.txt $(CELLS)/dont_use.txt $(CELLS)/clock_cells.txt &: $(CELLS)/inputs.sha256
	@tclsh scripts/approved_cells.tcl -kit $(KIT) -out $(CELLS)

cells: $(CELLS)/approved.txt

# Release 2.3's sources
# Each patch must apply to the copy as it stands, and a failure, an offset or
# fuzz stops the copy.
# $(call apply_patches,FOLDER,PATCHES)
apply_patches = (for patch in $2; do \
    status=0; \
    (cd $1 && patch -p1 -F0 -N --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch) > $1.patch.log 2>&1 || status=1; \
    sed "s|^|$$patch: |" $1.patch.log; \
    if [ $$status -ne 0 ] || grep -q -i -E 'offset|fuzz|fail|reject|reversed|ignor' $1.patch.log; then \
        echo "$$patch does not apply cleanly"; exit 1; \
    fi; \
done)

$(ECO_TOP)/src.sha256: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) scripts/eco_design.py $(sort $(shell find $(ECO_COPIED) -type f)),patch -p1 -F0)

# The sign-off reads a design description's paths from the project's root, so
# the copy's description is written again with the copy's paths.
$(ECO_DESIGN): $(ECO_TOP)/src.sha256
	@rm -rf $(ECO_SRC) $(ECO_SRC).new $(ECO_TOP)/patches.log $@
	@mkdir -p $(ECO_SRC).new
	@cp -r $(ECO_COPIED) $(ECO_SRC).new/
	@$(call apply_patches,$(ECO_SRC).new,$(ECO_PATCHES))
	@mv $(ECO_SRC).new $(ECO_SRC)
	@mv $(ECO_SRC).new.patch.log $(ECO_TOP)/patches.log
	@python3 scripts/eco_design.py $(ECO_SRC) > $@.new
	@mv $@.new $@

# The copy's constraints come with its description
$(ECO_SDC): $(ECO_DESIGN)

sources-halibut-2.3: $(ECO_DESIGN)

# Patch application on a small tree
ECO_CASES := tests/eco_patch

# $(call eco_patch_case,NAME,PATCH)
eco_patch_case = (rm -rf $(TESTS)/$1 && mkdir -p $(TESTS)/$1 && cp -r $(ECO_CASES)/tree/. $(TESTS)/$1/ \
    && $(call apply_patches,$(TESTS)/$1,$(ECO_CASES)/$2.patch))
# $(call eco_design_case,COPY,COMMAND BEFORE)
eco_design_case = ($2 python3 scripts/eco_design.py $(TESTS)/$1 > $(TESTS)/$1.json)

test-eco-patches:
	@mkdir -p $(TESTS); passed=0; failed=0; \
	$(call expect,eco_patch_good,pass,patching file rtl/unit.sv,$(call eco_patch_case,eco_patch_good,patch_good)) \
	$(call expect,eco_patch_offset,fail,patch_offset.patch does not apply cleanly,$(call eco_patch_case,eco_patch_offset,patch_offset)) \
	$(call expect,eco_patch_fuzz,fail,patch_fuzz.patch does not apply cleanly,$(call eco_patch_case,eco_patch_fuzz,patch_fuzz)) \
	$(call expect,eco_design_good,pass,2 paths into,$(call eco_design_case,eco_patch_good,)) \
	$(call expect,eco_design_missing,fail,the copy holds no rtl/unit.sv,$(call eco_design_case,eco_patch_good,rm $(TESTS)/eco_patch_good/rtl/unit.sv &&)) \
	echo "test-eco-patches: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Synthesis and equivalence
synth-converter: $(CONVERTER_SYNTH)/converter.v

synth-halibut: $(HALIBUT_SYNTH)/halibut.v

lec-converter: build/converter/synth/lec/verdict.txt

lec-halibut: build/halibut/synth/lec/verdict.txt

# Cell check of every netlist and layout built so far
CHECK_CELLS_FILES = $(wildcard $(CONVERTER_SYNTH)/converter.v $(HALIBUT_SYNTH)/halibut.v \
    build/converter/*.def build/converter/*.odb build/halibut/*.def build/halibut/*.odb \
    $(ECO_NETLIST) $(ECO_TOP)/*.def $(ECO_TOP)/*.odb $(ECO_TOP)/eco/*.def $(ECO_TOP)/eco/*.odb)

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
# release 2.2's top and release 2.3's top (the patched copy), side by side
CI_BENCH_CONFIGS := converter halibut halibut_2_3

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
# reads the partition's verdict, so the partition goes first. The tops then run
# side by side, or one after the other when they write the record.
SIGNOFF_WHOLE_CORES := 8
SIGNOFF_TOP_CORES := 7
SIGNOFF_FLAGS ?=
BUILT := final-converter final-halibut abstract-halibut sources-halibut-2.3 synth-halibut-2.3 final-halibut-2.3 \
    abstract-halibut-2.3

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

.PHONY: signoff-whole signoff-release signoff-extra-rules own-checks own-checks-2.2 own-checks-2.3 \
    check-spares-2.3 check-spare-power-2.3 check-mask-list check-rerouted-nets

# Whole runs of the partition, release 2.2's top and release 2.3's top
signoff-whole: $(BUILT)
	@mkdir -p build/signoff
	$(call signoff_levels,,$(SIGNOFF_FLAGS),halibut halibut_2_3)

# The release bars on what ships: the partition and release 2.3's top
signoff-release: $(BUILT)
	@mkdir -p build/signoff
	$(call signoff_levels,.release,--release $(SIGNOFF_FLAGS),halibut_2_3)

# Checks of our own
# The cell check over every netlist and database of both releases and the
# floorplan checks come first, then each top's checks on its own databases, the
# two tops side by side in check folders of their own. Only the first part
# reads the layout's stage stamps, so the parallel part cannot race on them.
OWN_CHECKS_LAYOUT := check-cells check-floorplan-converter check-floorplan-halibut check-floorplan-halibut-2.3
OWN_CHECKS_TOP := check-scan check-xprop check-hold-area check-tm2 check-flat-timing check-clocks check-antenna
OWN_CHECKS_2.2 := $(OWN_CHECKS_TOP) check-spares check-spare-power
OWN_CHECKS_2.3 := $(OWN_CHECKS_TOP) check-spares-2.3 check-spare-power-2.3 check-spare-monitor check-mask-list \
    check-rerouted-nets
own_check_words_2.2 :=
ECO_CHECKS := build/checks/halibut_2_3
own_check_words_2.3 := CHECK_TOP=halibut_2_3 CHECKS=$(ECO_CHECKS) XPROP_DESIGN=$(ECO_DESIGN) \
    CHECK_TOP_SDC=$(ECO_SDC) SPARE_USED=$(ECO_USED) MONITOR_DESIGN=$(ECO_DESIGN) MONITOR_NETLIST=$(ECO_TOP)/final.v \
    MONITOR_SOURCE=$(ECO_SRC)/tb/spare_monitor.sv

# One top's checks on what is built, for use alone
own-checks-2.2 own-checks-2.3:
	@status=0; \
	for check in $(OWN_CHECKS_$(subst own-checks-,,$@)); do \
	    $(MAKE) --no-print-directory $$check $(own_check_words_$(subst own-checks-,,$@)) \
	        || { echo "$@: $$check failed"; status=1; }; \
	done; \
	exit $$status

own-checks: $(BUILT)
	@mkdir -p build/checks
	@status=0; \
	for check in $(OWN_CHECKS_LAYOUT); do \
	    $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory own-checks-2.2 > build/checks/own-checks-2.2.log 2>&1 & release_2_2=$$!; \
	$(MAKE) --no-print-directory own-checks-2.3 > build/checks/own-checks-2.3.log 2>&1 & release_2_3=$$!; \
	wait $$release_2_2 || { echo "own-checks: release 2.2's top failed"; status=1; }; \
	wait $$release_2_3 || { echo "own-checks: release 2.3's top failed"; status=1; }; \
	echo "== release 2.2's top"; cat build/checks/own-checks-2.2.log; \
	echo "== release 2.3's top"; cat build/checks/own-checks-2.3.log; \
	exit $$status

# Spare cells of release 2.3's top
# The used spares are held to having left their ties and the others to
# release 2.2's rules. The revision given last takes the place of the one in
# the top's own words.
SPARES_WORDS_2.3 = $(SPARES_WORDS_halibut) --revision 0x23 --used $(ECO_USED)

check-spares-2.3:
	@mkdir -p $(ECO_CHECKS)
	@echo "spare cells of $(ECO_TOP)/final.def"
	@python3 scripts/checks/spare_cells.py $(ECO_TOP)/final.def $(SPARES_WORDS_2.3) --list $(ECO_CHECKS)/spares_halibut.tsv

check-spare-power-2.3:
	@echo "spare power of $(ECO_TOP)/final.def from $(SPARE_POWER_RUN)/halibut_2_3"
	@python3 scripts/spare_power.py $(SPARE_POWER_RUN)/halibut_2_3/power/instances.tsv $(ECO_TOP)/final.def \
	    --used $(ECO_USED) --limit $(SPARE_POWER_LIMIT) --name halibut_2_3

# The goal on rerouted nets in signoff/halibut_2_3.toml must be the ECO's own
# count of the nets that it routes again
check-rerouted-nets:
	@python3 -c 'import sys, tomllib; \
	    goals = tomllib.load(open(sys.argv[1], "rb"))["goal"]; \
	    bound = next(goal["max"] for goal in goals if goal["figure"] == "nets_rerouted"); \
	    nets = [line for line in open(sys.argv[2]) if line.strip() and not line.startswith("#")]; \
	    print(f"check-rerouted-nets: {len(nets)} nets in {sys.argv[2]}, goal of at most {bound} in {sys.argv[1]}"); \
	    sys.exit(len(nets) != bound)' signoff/halibut_2_3.toml $(ECO_CHANGED_NETS)

# Release 2.3's top GDS against release 2.2's, layer by layer
check-mask-list:
	@echo "masks of $(ECO_TOP)/final.gds against build/halibut/final.gds"
	@$(PYTHON_EXE) scripts/checks/mask_list.py build/halibut/final.gds $(ECO_TOP)/final.gds --allowed $(ECO_MASKS) --labels 2.2,2.3

# Each step runs even when one before it fails, and the target fails at the end
signoff: $(BUILT)
	@status=0; \
	for step in signoff-whole own-checks; do \
	    $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

# Release 2.3's top GDS with the kit's extra DRC rules as well, once a release,
# by the drc check alone in a folder of its own. Whole runs leave the extra
# rules out at the top, so the configuration is the top's with them switched on.
EXTRA_RULES_CONFIG := halibut_2_3
EXTRA_RULES := build/signoff/$(EXTRA_RULES_CONFIG).extra_rules

signoff-extra-rules: $(BUILT)
	@mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(EXTRA_RULES_CONFIG).toml \
	    > build/signoff/$(EXTRA_RULES_CONFIG)_extra_rules.toml
	grep -q '^extra_rules = true$$' build/signoff/$(EXTRA_RULES_CONFIG)_extra_rules.toml
	$(SIGNOFF) run build/signoff/$(EXTRA_RULES_CONFIG)_extra_rules.toml --only drc --out $(EXTRA_RULES) \
	    -j $(SIGNOFF_TOP_CORES) -D partition_run=build/signoff/converter

# A release shows release 2.2 rebuilt as it was handed off and runs the ECO on
# it, which stops the release on a failure. Then both tops are signed off whole,
# the partition and release 2.3's top under the release bars, the checks of our
# own run and release 2.3's hand-off is written, each step even when one before
# it fails.
RELEASE_BUILD := check-release-2.2 final-halibut-2.3 abstract-halibut-2.3
RELEASE_STEPS := signoff-whole signoff-release own-checks handoff

release:
	@for step in $(RELEASE_BUILD); do \
	    $(MAKE) --no-print-directory $$step || { echo "release: stopped at $$step"; exit 1; }; \
	done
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

# $(call handoff_level,LEVEL,FOLDER,CONSTRAINTS,SPARE WORDS,MORE LAYOUTS)
define handoff_level
mkdir -p $(HANDOFF)/$1
for kind in gds odb v spef sdc; do cp $2/final.$$kind $(HANDOFF)/$1/$1.$$kind; done
cp $2/abstract/$1.lef $2/abstract/$1_*.lib $(HANDOFF)/$1/
cp $3/$1_func.sdc $3/$1_shift.sdc $(HANDOFF)/$1/
layouts=""; \
for stage in $(HANDOFF_STAGES); do for kind in def odb; do \
    [ ! -e $2/$$stage.$$kind ] || layouts="$$layouts $2/$$stage.$$kind"; \
done; done; \
tclsh scripts/check_cells.tcl -list $(CELLS)/approved.txt -clock $(CELLS)/clock_cells.txt \
    -allow 'RM_IHPSG13_*' -allow converter -reader $(CHECK_CELLS_READER) \
    $2/synth/$1.v $2/final.v $$layouts $5 > $(HANDOFF)/$1/cell_check.txt \
    || { cat $(HANDOFF)/$1/cell_check.txt; exit 1; }
python3 scripts/checks/spare_cells.py $2/final.def $4 --list $(HANDOFF)/$1/spares.tsv > $(HANDOFF)/$1/spare_check.txt \
    || { cat $(HANDOFF)/$1/spare_check.txt; exit 1; }
endef

# In release 2.3's hand-off the partition's files are release 2.2's and must
# equal its record. The top's files are the ECO's, with the patched constraints,
# the list of used spares, the ECO's mapping of the change onto them and the
# list of masks that differ from release 2.2's.
RELEASE_2_2_SUMS := runs/release-2.2-handoff.sha256
RELEASE_2_3_SUMS := runs/release-2.3-handoff.sha256
SHARED_FILES := (cells|converter)/
ECO_LAYOUTS = $(sort $(wildcard $(ECO_TOP)/eco/*.def $(ECO_TOP)/eco/*.odb))

handoff: build/converter/abstract/converter.lef $(ECO_TOP)/abstract/halibut.lef $(ECO_NETLIST) $(CELLS)/approved.txt
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/cells
	cp scripts/approved_cells.tcl scripts/check_cells.tcl $(CELLS)/approved.txt $(CELLS)/dont_use.txt \
	    $(CELLS)/clock_cells.txt $(CELLS)/report.txt $(HANDOFF)/cells/
	$(call handoff_level,converter,build/converter,constraints,$(SPARES_WORDS_converter),)
	$(call handoff_level,halibut,$(ECO_TOP),$(ECO_SRC)/constraints,$(SPARES_WORDS_2.3),$(ECO_LAYOUTS))
	cp $(ECO_USED) $(HANDOFF)/halibut/used_spares.txt
	cp $(ECO_MAPPING) $(HANDOFF)/halibut/eco_mapping.txt
	$(PYTHON_EXE) scripts/checks/mask_list.py build/halibut/final.gds $(ECO_TOP)/final.gds --allowed $(ECO_MASKS) --labels 2.2,2.3 \
	    > $(HANDOFF)/halibut/mask_list.txt || { cat $(HANDOFF)/halibut/mask_list.txt; exit 1; }
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	diff <(grep -E '  $(SHARED_FILES)' $(RELEASE_2_2_SUMS)) <(grep -E '  $(SHARED_FILES)' $(HANDOFF)/SHA256SUMS) \
	    || { echo "handoff: the partition's files differ from $(RELEASE_2_2_SUMS)"; exit 1; }
	@awk '{print $$2}' $(HANDOFF)/SHA256SUMS

# Release 2.2 rebuilt from the checkout must give the hand-off of its record.
# The spare check's report names the path of its list, so the hand-off is
# written where the record's was, in build/handoff, in place of any hand-off
# there, and then moved aside.
RELEASE_2_2 := build/release-2.2

check-release-2.2: build/converter/abstract/converter.lef build/halibut/abstract/halibut.lef $(CELLS)/approved.txt
	rm -rf $(HANDOFF) $(RELEASE_2_2)
	mkdir -p $(HANDOFF)/cells $(RELEASE_2_2)
	cp scripts/approved_cells.tcl scripts/check_cells.tcl $(CELLS)/approved.txt $(CELLS)/dont_use.txt \
	    $(CELLS)/clock_cells.txt $(CELLS)/report.txt $(HANDOFF)/cells/
	$(call handoff_level,converter,build/converter,constraints,$(SPARES_WORDS_converter),)
	$(call handoff_level,halibut,build/halibut,constraints,$(SPARES_WORDS_halibut),)
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	mv $(HANDOFF) $(RELEASE_2_2)/handoff
	@diff <(grep -v '^#' $(RELEASE_2_2_SUMS)) $(RELEASE_2_2)/handoff/SHA256SUMS \
	    && echo "check-release-2.2: $$(wc -l < $(RELEASE_2_2)/handoff/SHA256SUMS) files equal $(RELEASE_2_2_SUMS)" \
	    || { echo "check-release-2.2: FAIL, the hand-off differs from $(RELEASE_2_2_SUMS)"; exit 1; }

# Release 2.3's hand-off built again must equal its record
check-release-2.3:
	@test -f $(RELEASE_2_3_SUMS) || { echo "check-release-2.3: FAIL, no record $(RELEASE_2_3_SUMS)"; exit 1; }
	@diff <(grep -v '^#' $(RELEASE_2_3_SUMS)) $(HANDOFF)/SHA256SUMS \
	    && echo "check-release-2.3: $$(wc -l < $(HANDOFF)/SHA256SUMS) files equal $(RELEASE_2_3_SUMS)" \
	    || { echo "check-release-2.3: FAIL, the hand-off differs from $(RELEASE_2_3_SUMS)"; exit 1; }

# The README's pictures, made from the routed levels' pictures
doc/halibut_layout.png: build/halibut/final.png
	convert $< -resize 640x -colors 64 $@

doc/converter_layout.png: build/converter/final.png
	convert $< -resize 480x -colors 64 $@

doc/halibut_2_3_change.png: build/halibut_2_3/change.png
	convert $< -resize 560x -colors 64 $@

# Everything that CI runs, in order; the first failure stops it
# The flow runs through the partition's placement. The tops' floorplans wait
# for the routed partition's abstract, so make signoff checks them, and CI has
# no ECO of the top.
CI_STEPS := tools test-cells test-checks test-eco-patches sources-halibut-2.3 ci-bench synth-converter synth-halibut \
    synth-halibut-2.3 lec-halibut-2.3 place-converter lec-placed check-cells early-placed check-floorplan-converter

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
