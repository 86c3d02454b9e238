# Release 1.1 of the top: a functional ECO on release 1.0's routed top
#
# Release 1.0's sources and scripts stay in place, and the ordinary rules
# (tools/tools.mk, tools/layout.mk) build its partition and routed top in
# build/converter and build/halibut. The change of the sources is held in eco/
# as patches, which make applies to a copy in build/halibut_1_1/src; release
# 1.1's synthesis, benches and design description read that copy. The ECO's
# stages start from release 1.0's routed top and write to build/halibut_1_1
# only, never over their start.

ECO_TOP := build/halibut_1_1
ECO_SRC := $(ECO_TOP)/src
ECO := $(ECO_TOP)/eco
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/design.patch
ECO_COPIED := rtl model tb designs
ECO_SOURCE_SUMS := eco/sources.sha256
ECO_DESIGN := $(ECO_TOP)/halibut.json
ECO_NETLIST := $(ECO_TOP)/synth/halibut.v
START_SUMS := runs/release-1.0.sha256
START_VERIFIED := build/release-1.0.txt
ECO_START_ODB := build/halibut/final.odb

# $(call compare_frozen,COMMITTED,PATCH): the committed exceptions of the
# frozen check against those that the patch gives
compare_frozen = (diff -u $1 $2 && echo "check-frozen-list: the committed exceptions are the patch's" \
  || { echo "check-frozen-list: FAIL, $1 differs from the patch's $2"; exit 1; })

# $(call apply_patches,FOLDER,PATCHES): each patch in turn on FOLDER, and none
# may fail or need an offset or fuzz
apply_patches = (for patch in $2; do \
    status=0; \
    (cd $1 && patch -p1 -F0 -N --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch) > $1.patch.log 2>&1 || status=1; \
    sed "s|^|$$patch: |" $1.patch.log; \
    if [ $$status -ne 0 ] || grep -q -i -E 'offset|fuzz|fail|reject|reversed|ignor' $1.patch.log; then \
        echo "$$patch does not apply cleanly"; exit 1; \
    fi; \
done)

# $(call compare_sums,LIST,FOLDER): every file of a checksum list, taken in FOLDER
compare_sums = grep -v '^\#' $1 | (cd $2 && sha256sum --check --strict)

# Release 1.0 as built from the checkout
# Its routed layouts and views must match the committed checksums, or no
# stage of the ECO runs.
$(START_VERIFIED): $(START_SUMS) build/converter/final.odb build/converter/abstract/converter.lef \
    build/halibut/final.odb build/halibut/abstract/halibut.lef
	$(call compare_sums,$(START_SUMS),.) > $@.new \
	    || { cat $@.new; echo "release 1.0 as built differs from $(START_SUMS)"; exit 1; }
	mv $@.new $@
	cat $@

# Release 1.1's sources: release 1.0's, patched
# Each patch must apply without offset or fuzz, and the copy must then hold
# exactly the files of the committed list, with their checksums.
$(ECO_TOP)/src.sha256: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) $(ECO_SOURCE_SUMS) $(sort $(shell find $(ECO_COPIED) -type f)),patch -p1 -F0)

$(ECO_TOP)/src.txt: $(ECO_TOP)/src.sha256
	@rm -rf $(ECO_SRC) $(ECO_SRC).new $@
	@mkdir -p $(ECO_SRC).new
	@cp -r $(ECO_COPIED) $(ECO_SRC).new/
	@$(call apply_patches,$(ECO_SRC).new,$(ECO_PATCHES))
	@$(call compare_sums,$(ECO_SOURCE_SUMS),$(ECO_SRC).new) > $@.new \
	    || { grep -v ': OK$$' $@.new; echo "the patched sources differ from $(ECO_SOURCE_SUMS)"; exit 1; }
	@listed=$$(grep -c -v '^#' $(ECO_SOURCE_SUMS)); held=$$(cd $(ECO_SRC).new && find . -type f | wc -l); \
	    [ $$listed -eq $$held ] || { echo "the patched copy holds $$held files, $(ECO_SOURCE_SUMS) lists $$listed"; exit 1; }
	@mv $(ECO_SRC).new $(ECO_SRC)
	@mv $@.new $@
	@echo "$(ECO_SRC): release 1.0's sources with $(words $(ECO_PATCHES)) patches, $$(wc -l < $@) files as listed"

# The copy's design description with the copy's paths, for the sign-off
# and the checks of our own
$(ECO_DESIGN): $(ECO_TOP)/src.txt scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_SRC) > $@.new
	mv $@.new $@

# Synthesis of release 1.1, as for release 1.0
$(ECO_TOP)/synth/inputs.sha256: FORCE $(CELLS)/dont_use.txt $(ECO_DESIGN)
	$(call content_stamp,$@,tools/synth.tcl constraints/halibut_func.sdc $(CELLS)/dont_use.txt \
	    $(call design_list,$(ECO_DESIGN),files),$(SYNTH) $(halibut_synth_words))

$(ECO_NETLIST): $(ECO_TOP)/synth/inputs.sha256
	$(call synthesize,$(halibut_synth_words),$(call design_list,$(ECO_DESIGN),files))

# Layout flow of the top, run only for the ECO's detailed route and final views
eco_WORK := $(abspath $(ECO_TOP)/flow)
eco_RESULTS := $(eco_WORK)/results/ihp-sg13g2/halibut/base
eco_REPORTS := $(eco_WORK)/reports/ihp-sg13g2/halibut/base
eco_OBJECTS := $(eco_WORK)/objects/ihp-sg13g2/halibut/base
eco_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/halibut/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(eco_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) CTS_TOOL_ARGS="$(LAYPNR_CTS_ARGS)" \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) SDC_FILE=$(abspath $(HALIBUT_SDC)) \
  LAYOUT_SDC=$(abspath $(HALIBUT_SDC)) CONVERTER_VIEWS=$(CONVERTER_VIEWS) \
  -o $(eco_RESULTS)/1_2_yosys.v -o $(eco_RESULTS)/1_2_yosys.sdc

$(ECO_TOP)/vars.sh: $(ECO_NETLIST) flow/halibut/config.mk flow/common.mk
	mkdir -p $(@D)
	$(eco_FLOW) vars
	cp $(eco_OBJECTS)/vars.sh $@

ECO_PNR = bash -c ". $(ECO_TOP)/vars.sh 2>/dev/null && $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) $1" \
  > $(ECO)/$(basename $(notdir $1)).log 2>&1 || { tail -30 $(ECO)/$(basename $(notdir $1)).log; exit 1; }
ECO_ENV = ECO_DIR=$(abspath $(ECO)) ECO_THREADS=$(LAYOUT_THREADS) LAYOUT_SDC=$(abspath $(HALIBUT_SDC))

# Stamps of the ECO's stages
$(ECO)/target.sum: layout-force $(START_VERIFIED) $(ECO_NETLIST)
	$(call stamp,$(START_SUMS) $(ECO_NETLIST) flow/eco/scan_target.py flow/eco/netlist.py)
$(ECO)/edit.sum: layout-force $(ECO)/target.sum
	$(call stamp,$(ECO)/target.sum flow/eco/edit.tcl flow/eco/eco_util.tcl flow/scan_util.tcl flow/place_util.tcl \
	  tools/eco_patch.tcl)
$(ECO)/repair.sum: layout-force $(ECO)/edit.sum
	$(call stamp,$(ECO)/edit.sum flow/eco/repair.tcl flow/stage_report.tcl $(HALIBUT_SDC))
$(ECO)/final.sum: layout-force $(ECO)/repair.sum build/converter/final.sum
	$(call stamp,$(ECO)/repair.sum flow/halibut/config.mk flow/common.mk flow/post_final.tcl build/converter/final.gds \
	  build/halibut/final.sdc)

# Target netlist: the synthesized change with the start's scan connections
$(ECO)/target.v: $(ECO)/target.sum
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(ECO_START_ODB)) $(abspath $(ECO)/start.v) > $(ECO)/start.tcl
	$(LAYPNR) -exit -no_init $(ECO)/start.tcl > $(ECO)/start.log 2>&1
	python3 flow/eco/scan_target.py --start $(ECO)/start.v --synth $(ECO_NETLIST) \
	    --liberty $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --top halibut \
	    --out $@.new --new-flops $(ECO)/new_flops.txt > $(ECO)/target.log
	cat $(ECO)/target.log
	mv $@.new $@

# Patch, scan, clock, placement and global route, each saved as a database
$(ECO)/grt.odb: $(ECO)/edit.sum $(ECO)/target.v $(ECO_TOP)/vars.sh build/converter/abstract/converter.lef
	rm -f $(ECO)/*.odb
	$(ECO_ENV) ECO_START=$(abspath $(ECO_START_ODB)) ECO_TARGET=$(abspath $(ECO)/target.v) \
	  ECO_NEW_FLOPS=$(abspath $(ECO)/new_flops.txt) ECO_PATCH_HOOK=$(abspath tools/eco_patch.tcl) \
	  $(call ECO_PNR,flow/eco/edit.tcl)
	grep -h -E '^\[INFO (ECO|FLW)-' $(ECO)/edit.log | tee $(ECO)/patch.txt

$(ECO)/repaired.odb: $(ECO)/repair.sum $(ECO)/grt.odb build/converter/abstract/converter.lef
	$(ECO_ENV) $(call ECO_PNR,flow/eco/repair.tcl)
	grep -h -E '^\[INFO (RSZ|FLW)-' $(ECO)/repair.log | tee $(ECO)/repair.txt

# Detailed route, fill and the final views by the flow's own steps, as in
# release 1.0, with the constraints as release 1.0's layout wrote them out
# behind its clock tree
$(ECO_TOP)/final.odb: $(ECO)/final.sum $(ECO)/repaired.odb build/converter/final.gds \
    build/converter/abstract/converter.lef build/halibut/final.odb
	rm -rf $(eco_RESULTS)
	mkdir -p $(eco_RESULTS)
	cp $(ECO_NETLIST) $(eco_RESULTS)/1_2_yosys.v
	cp $(HALIBUT_SDC) $(eco_RESULTS)/1_2_yosys.sdc
	cp $(ECO)/repaired.odb $(eco_RESULTS)/5_1_grt.odb
	cp build/halibut/final.sdc $(eco_RESULTS)/5_1_grt.sdc
	$(eco_FLOW) -o $(eco_RESULTS)/5_1_grt.odb -o $(eco_RESULTS)/5_1_grt.sdc route \
	    > $(ECO)/route.log 2>&1 || { tail -30 $(ECO)/route.log; exit 1; }
	$(eco_FLOW) -o $(eco_RESULTS)/5_route.odb -o $(eco_RESULTS)/5_route.sdc finish \
	    > $(ECO)/finish.log 2>&1 || { tail -30 $(ECO)/finish.log; exit 1; }
	cp $(eco_RESULTS)/5_route.odb $(ECO)/routed.odb
	for kind in def v spef gds sdc; do cp $(eco_RESULTS)/6_final.$$kind $(ECO_TOP)/final.$$kind; done
	cp $(eco_REPORTS)/stage_final.rpt $(ECO_TOP)/final_timing.rpt
	cp $(eco_RESULTS)/6_final.odb $@
	head -12 $(ECO_TOP)/final_timing.rpt

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_TOP)/final.gds $(ECO_TOP)/final.sdc: \
    $(ECO_TOP)/final.odb

$(ECO_TOP)/final.png: $(ECO_TOP)/final.odb $(ECO_TOP)/vars.sh flow/picture.tcl
	bash -c ". $(ECO_TOP)/vars.sh && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(ECO_TOP)/final.def) \
	  LAYOUT_PNG=$(abspath $@) \
	  openroad -exit -no_init -gui flow/picture.tcl" > $(ECO_TOP)/final_picture.log 2>&1

# Timing views and abstract of release 1.1's top, one session per corner,
# as for release 1.0's
$(ECO_TOP)/abstract.sum: layout-force $(ECO)/final.sum
	$(call stamp,$(ECO)/final.sum flow/abstract.tcl $(HALIBUT_SDC))

$(ECO_TOP)/abstract/halibut.lef: $(ECO_TOP)/abstract.sum $(ECO_TOP)/final.odb $(ECO_TOP)/vars.sh
	mkdir -p $(@D)
	grep -v set_driving_cell $(HALIBUT_SDC) > $(@D)/views.sdc
	for corner in slow fast typ; do \
	  bash -c ". $(ECO_TOP)/vars.sh && VIEW_CORNER=$$corner LAYOUT_ODB=$(abspath $(ECO_TOP)/final.odb) \
	    LAYOUT_SPEF=$(abspath $(ECO_TOP)/final.spef) \
	    VIEW_SDC=$(abspath $(@D)/views.sdc) VIEW_DIR=$(abspath $(@D)) \
	    $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/abstract.tcl" \
	    > $(@D)/$$corner.log 2>&1 || exit 1; \
	done

# The floorplan of release 1.1 is release 1.0's, checked on the start's
# floorplan database. The placement checks (chains, scan enable tree, keep-outs
# and regions) run on the ECO's final database.
$(ECO_TOP)/check.log: build/halibut/floorplan.odb $(ECO_TOP)/final.odb $(ECO_TOP)/vars.sh flow/floorplan_check.tcl \
    flow/scan_util.tcl
	for stage in floorplan:$(abspath build/halibut/floorplan.odb) placed:$(abspath $(ECO_TOP)/final.odb); do \
	  bash -c ". $(ECO_TOP)/vars.sh 2>/dev/null && CHECK_STAGE=$${stage%%:*} CHECK_ODB=$${stage#*:} \
	    $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/floorplan_check.tcl"; \
	done > $@.new 2>&1 || true
	grep -E '^(PASS|FAIL)' $@.new
	grep -q '^PASS halibut floorplan' $@.new && grep -q '^PASS halibut placed' $@.new \
	  || { mv $@.new $@.failed; exit 1; }
	mv $@.new $@

# Release 1.1 as the ECO built it must be the one signed off in run 10
ECO_SUMS := runs/release-1.1.sha256
ECO_VERIFIED := $(ECO_TOP)/release-1.1.txt

$(ECO_VERIFIED): $(ECO_SUMS) $(ECO_NETLIST) $(ECO_TOP)/final.odb $(ECO_TOP)/abstract/halibut.lef
	$(call compare_sums,$(ECO_SUMS),.) > $@.new \
	    || { cat $@.new; echo "release 1.1 as built differs from $(ECO_SUMS)"; exit 1; }
	mv $@.new $@
	cat $@

# Target names say the release that they build
.PHONY: check-release-1.0 check-release-1.1 final-halibut-1.0 abstract-halibut-1.0 sources-halibut-1.1 synth-halibut-1.1 \
  final-halibut-1.1 abstract-halibut-1.1 check-floorplan-halibut-1.1
check-release-1.0: $(START_VERIFIED)
check-release-1.1: $(ECO_VERIFIED)
final-halibut-1.0: final-halibut
abstract-halibut-1.0: abstract-halibut
sources-halibut-1.1: $(ECO_DESIGN)
synth-halibut-1.1: $(ECO_NETLIST)
final-halibut-1.1: $(ECO_TOP)/final.odb $(ECO_TOP)/final.png
abstract-halibut-1.1: $(ECO_TOP)/abstract/halibut.lef
check-floorplan-halibut-1.1: $(ECO_TOP)/check.log
