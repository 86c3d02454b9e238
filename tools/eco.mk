# Release 1.1 of the top: release 1.0's routed top, rebuilt from its commit,
# with the functional change patched in by the layout tool

RELEASE_1_0 := d0aafcc
START := build/release-1.0
START_TREE := $(START)/tree
START_SUMS := runs/release-1.0.sha256
ECO := build/halibut/eco

# $(call compare_frozen,COMMITTED,PATCH): the committed exceptions of the
# frozen check against those that the patch gives
compare_frozen = (diff -u $1 $2 && echo "check-frozen-list: the committed exceptions are the patch's" \
  || { echo "check-frozen-list: FAIL, $1 differs from the patch's $2"; exit 1; })

# $(call compare_sums,LIST,FOLDER): every file of a checksum list, taken in FOLDER
compare_sums = grep -v '^\#' $1 | (cd $2 && sha256sum --check --strict)

# Release 1.0 from the repository's history
# The whole tree of the release commit is built in a folder of its own, and
# the routed layouts and views must match the committed checksums, or
# nothing after this step runs.
$(START)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(START_SUMS),$(RELEASE_1_0) $(SYNTH) $(PNR))

$(START)/verified.txt: $(START)/inputs.sha256
	rm -rf $(START_TREE) $@
	mkdir -p $(START_TREE)
	git archive $(RELEASE_1_0) | tar -x -C $(START_TREE)
	$(MAKE) --no-print-directory -C $(START_TREE) final-converter final-halibut abstract-halibut \
	    > $(START)/build.log 2>&1 || { tail -30 $(START)/build.log; exit 1; }
	$(call compare_sums,$(START_SUMS),$(START_TREE)) > $@.new \
	    || { cat $@.new; echo "release 1.0 rebuilt differs from $(START_SUMS)"; exit 1; }
	mv $@.new $@

# The partition of release 1.1 is release 1.0's, bit for bit
build/converter/release-1.0.txt: build/converter/final.odb build/converter/abstract/converter.lef $(START_SUMS)
	grep ' build/converter/' $(START_SUMS) > $(@D)/release-1.0.sha256
	$(call compare_sums,$(abspath $(@D)/release-1.0.sha256),.) > $@.new \
	    || { cat $@.new; echo "the partition differs from release 1.0's"; exit 1; }
	mv $@.new $@

# Layout flow of the top, run only for its detailed route and final views
halibut_WORK := $(abspath $(ECO)/flow)
halibut_RESULTS := $(halibut_WORK)/results/ihp-sg13g2/halibut/base
halibut_REPORTS := $(halibut_WORK)/reports/ihp-sg13g2/halibut/base
halibut_OBJECTS := $(halibut_WORK)/objects/ihp-sg13g2/halibut/base
halibut_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/halibut/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(halibut_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) CTS_TOOL_ARGS="$(LAYPNR_CTS_ARGS)" \
  SYNTH_NETLIST_FILES=$(abspath $(HALIBUT_NETLIST)) SDC_FILE=$(abspath $(HALIBUT_SDC)) \
  LAYOUT_SDC=$(abspath $(HALIBUT_SDC)) CONVERTER_VIEWS=$(CONVERTER_VIEWS) \
  -o $(halibut_RESULTS)/1_2_yosys.v -o $(halibut_RESULTS)/1_2_yosys.sdc

build/halibut/vars.sh: $(HALIBUT_NETLIST) flow/halibut/config.mk flow/common.mk
	mkdir -p $(@D)
	$(halibut_FLOW) vars
	cp $(halibut_OBJECTS)/vars.sh $@

ECO_PNR = bash -c ". build/halibut/vars.sh 2>/dev/null && $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) $1" \
  > $(ECO)/$(basename $(notdir $1)).log 2>&1 || { tail -30 $(ECO)/$(basename $(notdir $1)).log; exit 1; }
ECO_ENV = ECO_DIR=$(abspath $(ECO)) ECO_THREADS=$(LAYOUT_THREADS) LAYOUT_SDC=$(abspath $(HALIBUT_SDC))
ECO_START_ODB := $(START_TREE)/build/halibut/final.odb

# Stamps of the ECO's stages
$(ECO)/target.sum: layout-force $(START)/verified.txt $(HALIBUT_NETLIST)
	$(call stamp,$(START)/verified.txt $(HALIBUT_NETLIST) flow/eco/scan_target.py flow/eco/netlist.py)
$(ECO)/edit.sum: layout-force $(ECO)/target.sum
	$(call stamp,$(ECO)/target.sum flow/eco/edit.tcl flow/eco/eco_util.tcl flow/scan_util.tcl flow/place_util.tcl \
	  tools/eco_patch.tcl)
$(ECO)/repair.sum: layout-force $(ECO)/edit.sum
	$(call stamp,$(ECO)/edit.sum flow/eco/repair.tcl flow/stage_report.tcl $(HALIBUT_SDC))
$(ECO)/final.sum: layout-force $(ECO)/repair.sum build/converter/final.sum
	$(call stamp,$(ECO)/repair.sum flow/halibut/config.mk flow/common.mk flow/post_final.tcl build/converter/final.gds \
	  $(START_TREE)/build/halibut/final.sdc)

# Target netlist: the synthesized change with the start's scan connections
$(ECO)/target.v: $(ECO)/target.sum
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(ECO_START_ODB)) $(abspath $(ECO)/start.v) > $(ECO)/start.tcl
	$(LAYPNR) -exit -no_init $(ECO)/start.tcl > $(ECO)/start.log 2>&1
	python3 flow/eco/scan_target.py --start $(ECO)/start.v --synth $(HALIBUT_NETLIST) \
	    --liberty $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --top halibut \
	    --out $@.new --new-flops $(ECO)/new_flops.txt > $(ECO)/target.log
	cat $(ECO)/target.log
	mv $@.new $@

# Patch, scan, clock, placement and global route, each saved as a database
$(ECO)/grt.odb: $(ECO)/edit.sum $(ECO)/target.v build/halibut/vars.sh build/converter/abstract/converter.lef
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
build/halibut/final.odb: $(ECO)/final.sum $(ECO)/repaired.odb build/converter/final.gds \
    build/converter/abstract/converter.lef
	rm -rf $(halibut_RESULTS)
	mkdir -p $(halibut_RESULTS)
	cp $(HALIBUT_NETLIST) $(halibut_RESULTS)/1_2_yosys.v
	cp $(HALIBUT_SDC) $(halibut_RESULTS)/1_2_yosys.sdc
	cp $(ECO)/repaired.odb $(halibut_RESULTS)/5_1_grt.odb
	cp $(START_TREE)/build/halibut/final.sdc $(halibut_RESULTS)/5_1_grt.sdc
	$(halibut_FLOW) -o $(halibut_RESULTS)/5_1_grt.odb -o $(halibut_RESULTS)/5_1_grt.sdc route \
	    > $(ECO)/route.log 2>&1 || { tail -30 $(ECO)/route.log; exit 1; }
	$(halibut_FLOW) -o $(halibut_RESULTS)/5_route.odb -o $(halibut_RESULTS)/5_route.sdc finish \
	    > $(ECO)/finish.log 2>&1 || { tail -30 $(ECO)/finish.log; exit 1; }
	cp $(halibut_RESULTS)/5_route.odb $(ECO)/routed.odb
	for kind in def v spef gds sdc; do cp $(halibut_RESULTS)/6_final.$$kind build/halibut/final.$$kind; done
	cp $(halibut_REPORTS)/stage_final.rpt build/halibut/final_timing.rpt
	cp $(halibut_RESULTS)/6_final.odb $@
	cp $(ECO)/final.sum build/halibut/final.sum
	head -12 build/halibut/final_timing.rpt

build/halibut/final.def build/halibut/final.v build/halibut/final.spef build/halibut/final.gds: build/halibut/final.odb

build/halibut/final.png: build/halibut/final.odb build/halibut/vars.sh flow/picture.tcl
	bash -c ". build/halibut/vars.sh && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath build/halibut/final.def) \
	  LAYOUT_PNG=$(abspath $@) \
	  openroad -exit -no_init -gui flow/picture.tcl" > build/halibut/final_picture.log 2>&1

# The floorplan of release 1.1 is release 1.0's, checked on the start's
# floorplan database. The placement checks (chains, scan enable tree, keep-outs
# and regions) run on the ECO's final database.
build/halibut/check.log: $(START)/verified.txt build/halibut/final.odb build/halibut/vars.sh flow/floorplan_check.tcl \
    flow/scan_util.tcl
	for stage in floorplan:$(abspath $(START_TREE))/build/halibut/floorplan.odb placed:$(abspath build/halibut/final.odb); do \
	  bash -c ". build/halibut/vars.sh 2>/dev/null && CHECK_STAGE=$${stage%%:*} CHECK_ODB=$${stage#*:} \
	    $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/floorplan_check.tcl"; \
	done > $@.new 2>&1 || true
	grep -E '^(PASS|FAIL)' $@.new
	grep -q '^PASS halibut floorplan' $@.new && grep -q '^PASS halibut placed' $@.new \
	  || { mv $@.new $@.failed; exit 1; }
	mv $@.new $@

.PHONY: release-1.0 eco-halibut final-halibut check-floorplan-halibut check-partition-1.0
release-1.0: $(START)/verified.txt
eco-halibut: build/halibut/final.odb
final-halibut: build/halibut/final.odb build/halibut/final.png
check-floorplan-halibut: build/halibut/check.log
check-partition-1.0: build/converter/release-1.0.txt
