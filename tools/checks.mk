# Checks of our own beside the sign-off command, with the tool command lines they need

KIT ?= $(PDK_ROOT)/ihp-sg13g2
SIM ?= poppy
PYTHON_EXE ?= python3
PNR ?= laypnr

# The top's build folder and the folder of the checks' own files
CHECK_TOP ?= halibut
CHECKS ?= build/checks
XPROP_DESIGN ?= designs/halibut.json
CHECK_TOP_SDC ?= constraints/halibut_func.sdc
# clk's functional period for the checks that read the functional constraints:
# the 100 MHz grade's unless a grade's own checks give theirs
CHECK_PERIOD ?= $(PERIOD_100)
CHECK_THREADS := 2

# Tool command lines
SCAN_SIMULATE := $(SIM) sim --top scan_tb --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f
# -nospecify leaves out the timing checks of the kit's cell models, which mean
# nothing in a run without delays.
XPROP_SIMULATE := $(SIM) sim --top xprop_tb --seed 1 -nospecify --threads $(CHECK_THREADS) \
    --build-threads $(CHECK_THREADS) -f
CHECK_PNR := $(PNR) -exit -no_init -threads $(CHECK_THREADS)

# Kit views
CHECK_STDCELL := $(KIT)/libs.ref/sg13g2_stdcell
CHECK_SRAM := $(KIT)/libs.ref/sg13g2_sram
CHECK_BANK := RM_IHPSG13_1P_1024x64_c2_bm_bist
CHECK_STORE := RM_IHPSG13_1P_256x64_c2_bm_bist
CHECK_TYP_LIB := $(CHECK_STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_SLOW_LIBS := $(CHECK_STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(CHECK_SRAM)/lib/$(CHECK_BANK)_slow_1p08V_125C.lib $(CHECK_SRAM)/lib/$(CHECK_STORE)_slow_1p08V_125C.lib
CHECK_FAST_LIBS := $(CHECK_STDCELL)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(CHECK_SRAM)/lib/$(CHECK_BANK)_fast_1p32V_m55C.lib $(CHECK_SRAM)/lib/$(CHECK_STORE)_fast_1p32V_m55C.lib
CHECK_TECH_LEFS := $(CHECK_STDCELL)/lef/sg13g2_tech.lef $(CHECK_STDCELL)/lef/sg13g2_stdcell.lef

# Layout databases, latest stage first
# $(call latest_layout,LEVEL,STAGES,FLOW_STAGES)
latest_layout = $(firstword $(wildcard $(foreach stage,$2,build/$1/$(stage).odb) \
    $(foreach stage,$3,build/$1/flow/results/ihp-sg13g2/$1/base/$(stage).odb)))
placed_layout = $(call latest_layout,$1,final routed cts placed,6_final 5_route 4_cts 3_place)
repaired_layout = $(call latest_layout,$1,final routed cts,6_final 5_route 4_cts)
routed_layout = $(call latest_layout,$1,final routed,6_final 5_route)

SCAN_CONVERTER_DB ?= $(call placed_layout,converter)
SCAN_HALIBUT_DB ?= $(call placed_layout,$(CHECK_TOP))
HOLD_CONVERTER_DB ?= $(call repaired_layout,converter)
HOLD_HALIBUT_DB ?= $(call repaired_layout,$(CHECK_TOP))
FLAT_CONVERTER_DB ?= $(call routed_layout,converter)
FLAT_HALIBUT_DB ?= $(call routed_layout,$(CHECK_TOP))
FLAT_CONVERTER_SPEF ?= $(firstword $(wildcard build/converter/final.spef \
    build/converter/flow/results/ihp-sg13g2/converter/base/6_final.spef))
FLAT_HALIBUT_SPEF ?= $(firstword $(wildcard build/$(CHECK_TOP)/final.spef \
    build/$(CHECK_TOP)/flow/results/ihp-sg13g2/halibut/base/6_final.spef))
TM2_LAYOUT ?= $(firstword $(wildcard build/$(CHECK_TOP)/final.gds build/$(CHECK_TOP)/flow/results/ihp-sg13g2/halibut/base/6_final.gds \
    build/$(CHECK_TOP)/final.def build/$(CHECK_TOP)/routed.def build/$(CHECK_TOP)/cts.def build/$(CHECK_TOP)/placed.def))
TM2_LEFS ?= $(CHECK_TECH_LEFS) $(CHECK_SRAM)/lef/$(CHECK_STORE).lef build/converter/abstract/converter.lef

# A layout database written out as Verilog
# $(call write_netlist,DATABASE,NETLIST)
define write_netlist
@test -n "$1" || { echo "$@: FAIL, no layout database of $(basename $(notdir $2))"; exit 1; }
@mkdir -p $(dir $2)
@printf 'read_db %s\nwrite_verilog %s\n' $(abspath $1) $(abspath $2) > $(basename $2).tcl
@$(CHECK_PNR) $(basename $2).tcl > $(basename $2).log 2>&1 || { tail -20 $(basename $2).log; exit 1; }
endef


.PHONY: check-spare-monitor
.PHONY: check-scan check-xprop check-hold-area check-tm2 check-flat-timing check-clocks check-antenna check-spares \
    check-spare-power test-checks

check-scan:
	$(call write_netlist,$(SCAN_CONVERTER_DB),$(CHECKS)/scan/converter.v)
	$(call write_netlist,$(SCAN_HALIBUT_DB),$(CHECKS)/scan/halibut.v)
	@echo "scan chains of $(SCAN_HALIBUT_DB) with $(SCAN_CONVERTER_DB)"
	@python3 scripts/checks/scan_chains.py --top halibut \
	    --netlist $(CHECKS)/scan/halibut.v --netlist $(CHECKS)/scan/converter.v \
	    --liberty $(CHECK_TYP_LIB) --memory-models $(CHECK_SRAM)/verilog \
	    --simulate "$(SCAN_SIMULATE)" --work $(CHECKS)/scan/run

check-xprop:
	@tclsh scripts/checks/xprop.tcl -simulate "$(XPROP_SIMULATE)" -work $(CHECKS)/xprop -design $(XPROP_DESIGN)

# Spare flip-flops at gate level
# The bench's monitor binds to every sg13g2_sdfrbpq_1 and fails when a spare's
# Q leaves 0 after its reset; a metal change names the spares that it uses in
# SPARE_MONITOR_USED (instance names, separated by commas), which are not
# watched. The sign-off's gate runs flatten the netlist into logic and take no
# bind, so the monitor runs here, with the kit's cell and memory models and the
# partitions as RTL, on the stress run. A spare flip-flop's clock gate has its
# enable on scan_en, so in functional operation no spare is clocked; a copy of
# the netlist with one group's gate enabled from its tie-high and one of its
# flip-flops' D on the same tie-high must fail.
MONITOR_DESIGN ?= designs/halibut.json
MONITOR_NETLIST ?= build/$(CHECK_TOP)/final.v
MONITOR_SOURCE ?= tb/spare_monitor.sv
SPARE_MONITOR_USED ?=
SPARE_MONITOR_SIMULATE := $(SIM) sim --top halibut_tb --seed 1 -nospecify --threads $(CHECK_THREADS) \
    --build-threads $(CHECK_THREADS) +test=stress +seed=1 +period_ns=10 $(if $(SPARE_MONITOR_USED),+spare_used=$(SPARE_MONITOR_USED)) -f
SPARE_MONITOR_MODELS := $(CHECK_STDCELL)/verilog/sg13g2_stdcell.v $(CHECK_STDCELL)/verilog/sg13g2_udp.v \
    $(CHECK_SRAM)/verilog/$(CHECK_BANK).v $(CHECK_SRAM)/verilog/$(CHECK_STORE).v \
    $(CHECK_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SPARE_MONITOR_FAULT ?= spare_0_2_slgcp_1_0/GATE:spare_0_2_tiehi_1_net spare_0_2_sdfrbpq_1_1/D:spare_0_2_tiehi_1_net
SPARE_MONITOR_FLOP = $(firstword $(subst /, ,$(lastword $(SPARE_MONITOR_FAULT))))
SPARE_MONITOR_WORDS = $(MONITOR_DESIGN) $(MONITOR_NETLIST) $(MONITOR_SOURCE) $(addprefix --model ,$(SPARE_MONITOR_MODELS))
# $(call spare_monitor_run,NAME,MORE WORDS)
spare_monitor_run = python3 scripts/checks/spare_monitor_files.py $(SPARE_MONITOR_WORDS) $2 > $(CHECKS)/spare_monitor/$1.f \
    && { $(SPARE_MONITOR_SIMULATE) $(CHECKS)/spare_monitor/$1.f > $(CHECKS)/spare_monitor/$1.log 2>&1 || true; }

check-spare-monitor:
	@test -n "$(MONITOR_DESIGN)" -a -n "$(MONITOR_NETLIST)" -a -n "$(MONITOR_SOURCE)" \
	    || { echo "check-spare-monitor: FAIL, no design, netlist or monitor given"; exit 1; }
	@mkdir -p $(CHECKS)/spare_monitor
	@echo "spare flip-flops of $(MONITOR_NETLIST), stress run"
	@$(call spare_monitor_run,good,) & good=$$!; \
	$(call spare_monitor_run,fault,$(addprefix --fault ,$(SPARE_MONITOR_FAULT)) \
	    --faulty-netlist $(CHECKS)/spare_monitor/fault.v) & fault=$$!; \
	wait $$good; wait $$fault; status=0; \
	if grep -q '^ERROR' $(CHECKS)/spare_monitor/good.log || [ "$$(tail -n 1 $(CHECKS)/spare_monitor/good.log)" != "BENCH PASS" ]; then \
	    grep '^ERROR' $(CHECKS)/spare_monitor/good.log | head -5; tail -3 $(CHECKS)/spare_monitor/good.log; \
	    echo "check-spare-monitor: FAIL, the netlist's run did not pass"; status=1; \
	fi; \
	if ! grep -q "^ERROR.*spare flip-flop dut.$(SPARE_MONITOR_FLOP): Q is 1" $(CHECKS)/spare_monitor/fault.log; then \
	    tail -3 $(CHECKS)/spare_monitor/fault.log; \
	    echo "check-spare-monitor: FAIL, the monitor missed $(SPARE_MONITOR_FAULT)"; status=1; \
	fi; \
	[ $$status -ne 0 ] || echo "check-spare-monitor: PASS, the stress run passed on the netlist, and the monitor \
	found $(SPARE_MONITOR_FLOP) with its gate enabled and a tie-high D"; \
	exit $$status

# Hold repair runs with the tree, so a placed database has nothing to judge
check-hold-area:
	@mkdir -p $(CHECKS); failed=0; \
	for level in converter:converter:$(HOLD_CONVERTER_DB) halibut:$(CHECK_TOP):$(HOLD_HALIBUT_DB); do \
	    name=$${level%%:*}; folder=$${level#*:}; folder=$${folder%%:*}; layout=$${level##*:}; \
	    if [ -z "$$layout" ]; then \
	        echo "check-hold-area: FAIL, no database of $$name after hold repair"; failed=1; continue; \
	    fi; \
	    echo "hold buffers in $$layout"; \
	    status=0; HOLD_LAYOUT=$$layout HOLD_LEFS="$(CHECK_TECH_LEFS)" \
	        HOLD_NETLIST=$$(ls build/$$folder/synth/$$name.v 2> /dev/null || true) \
	        $(CHECK_PNR) scripts/checks/hold_area.tcl > $(CHECKS)/hold_$$name.log 2>&1 || status=$$?; \
	    grep -q '^design ' $(CHECKS)/hold_$$name.log || tail -20 $(CHECKS)/hold_$$name.log; \
	    sed -n '/^design /,$$p' $(CHECKS)/hold_$$name.log; \
	    grep -q '^check-hold-area: PASS' $(CHECKS)/hold_$$name.log && [ $$status -eq 0 ] || failed=1; \
	done; \
	[ $$failed -eq 0 ]

check-tm2:
	@test -n "$(TM2_LAYOUT)" || { echo "check-tm2: FAIL, no GDS or DEF of halibut"; exit 1; }
	@mkdir -p $(CHECKS)
	@echo "TopMetal2 spacing of $(TM2_LAYOUT)"
	@python3 scripts/checks/tm2_spacing.py $(TM2_LAYOUT) \
	    $(if $(filter %.def,$(TM2_LAYOUT)),$(addprefix --lef ,$(wildcard $(TM2_LEFS)))) \
	    --markers $(CHECKS)/tm2_markers.lyrdb

check-flat-timing:
	@test -n "$(FLAT_CONVERTER_SPEF)" || { echo "check-flat-timing: FAIL, no SPEF of converter"; exit 1; }
	@test -n "$(FLAT_HALIBUT_SPEF)" || { echo "check-flat-timing: FAIL, no SPEF of halibut"; exit 1; }
	$(call write_netlist,$(FLAT_CONVERTER_DB),$(CHECKS)/flat/converter.v)
	$(call write_netlist,$(FLAT_HALIBUT_DB),$(CHECKS)/flat/halibut.v)
	@echo "flat timing of $(FLAT_HALIBUT_DB) with $(FLAT_CONVERTER_DB)"
	@echo "clk at $(CHECK_PERIOD) ns"
	@status=0; CLK_PERIOD=$(CHECK_PERIOD) FLAT_TOP=halibut FLAT_NETLISTS="$(CHECKS)/flat/halibut.v $(CHECKS)/flat/converter.v" \
	    FLAT_LIBS_slow="$(CHECK_SLOW_LIBS)" FLAT_LIBS_fast="$(CHECK_FAST_LIBS)" \
	    FLAT_SPEF="halibut $(FLAT_HALIBUT_SPEF) converter $(FLAT_CONVERTER_SPEF)" \
	    FLAT_MODES="func $(CHECK_TOP_SDC) shift constraints/halibut_shift.sdc" $(if $(SPARE_USED),SPARE_USED=$(SPARE_USED)) \
	    FLAT_REPORTS=$(CHECKS)/flat/reports \
	    $(CHECK_PNR) scripts/checks/flat_timing.tcl > $(CHECKS)/flat/timing.log 2>&1 || status=$$?; \
	    grep -E '^(drivers|scene|func|shift|spare|check-flat-timing)|VIOLATED' $(CHECKS)/flat/timing.log || true; \
	    grep -q '^check-flat-timing: PASS' $(CHECKS)/flat/timing.log && [ $$status -eq 0 ]

# Insertion delay and skew at the registers, and the slew at every pin of the
# clock network against the clock-path limit, each level alone and the top with
# its partitions, one corner and mode a session
CLOCK_STDCELL_slow := $(CHECK_STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CLOCK_STDCELL_fast := $(CHECK_STDCELL)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CLOCK_SRAM_slow := slow_1p08V_125C
CLOCK_SRAM_fast := fast_1p32V_m55C
clock_libs = $(CLOCK_STDCELL_$1) $(foreach macro,$(CHECK_BANK) $(CHECK_STORE),$(CHECK_SRAM)/lib/$(macro)_$(CLOCK_SRAM_$1).lib)

CLOCK_SDC_converter_func := constraints/converter_func.sdc
CLOCK_SDC_converter_shift := constraints/converter_shift.sdc
CLOCK_SDC_halibut_func = $(CHECK_TOP_SDC)
CLOCK_SDC_halibut_shift := constraints/halibut_shift.sdc
# The limit on a clock whose constraints set none, for the test cases alone:
# every mode's SDC sets its own set_max_transition -clock_path, and a clock
# with no limit fails.
CLOCK_SLEW_LIMIT ?=

# Only the functional mode's insertion table is shown
# $(call clock_report,LEVEL,CORNER,MODE,NETLISTS,SPEF PAIRS)
define clock_report
CLK_PERIOD=$(CHECK_PERIOD) CLOCK_TOP=$1 CLOCK_NETLISTS="$4" CLOCK_SPEF="$5" CLOCK_SDC=$(CLOCK_SDC_$1_$3) \
    CLOCK_CORNER=$2 CLOCK_MODE=$3 CLOCK_LIBS="$(call clock_libs,$2)" CLOCK_TABLE=$(CHECKS)/clocks/$1_$2_$3.txt \
    CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
    $(CHECK_PNR) scripts/checks/clock_report.tcl > $(CHECKS)/clocks/$1_$2_$3.log 2>&1 || status=1; \
$(if $(filter func,$3),cat $(CHECKS)/clocks/$1_$2_$3.txt 2> /dev/null || true;) \
grep -E '^(slew|check-clocks)' $(CHECKS)/clocks/$1_$2_$3.log || { tail -5 $(CHECKS)/clocks/$1_$2_$3.log; status=1; };
endef

check-clocks:
	@test -n "$(FLAT_CONVERTER_SPEF)" || { echo "check-clocks: FAIL, no SPEF of converter"; exit 1; }
	@test -n "$(FLAT_HALIBUT_SPEF)" || { echo "check-clocks: FAIL, no SPEF of halibut"; exit 1; }
	$(call write_netlist,$(FLAT_CONVERTER_DB),$(CHECKS)/flat/converter.v)
	$(call write_netlist,$(FLAT_HALIBUT_DB),$(CHECKS)/flat/halibut.v)
	@mkdir -p $(CHECKS)/clocks
	@echo "clock tree of $(FLAT_HALIBUT_DB) with $(FLAT_CONVERTER_DB), clk at $(CHECK_PERIOD) ns"
	@status=0; \
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call clock_report,converter,$(corner),$(mode),\
	    $(CHECKS)/flat/converter.v,converter $(FLAT_CONVERTER_SPEF)))) \
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call clock_report,halibut,$(corner),$(mode),\
	    $(CHECKS)/flat/halibut.v $(CHECKS)/flat/converter.v,halibut $(FLAT_HALIBUT_SPEF) converter $(FLAT_CONVERTER_SPEF)))) \
	exit $$status

# Antennas across the partitions' edges, which the sign-off's check cannot see
# inside an abstract, by a stricter copy of the kit's deck on the top's whole GDS
ANTENNA_GDS ?= build/$(CHECK_TOP)/final.gds

check-antenna:
	@echo "antenna ratios of $(ANTENNA_GDS)"
	@$(PYTHON_EXE) scripts/checks/antenna_strict.py $(ANTENNA_GDS) --top halibut --work $(CHECKS)/antenna

# Spare cells, revision tie cells and the spares' reach in each level's final DEF
SPARES_DEF_converter ?= build/converter/final.def
SPARES_DEF_halibut ?= build/$(CHECK_TOP)/final.def
SPARES_WORDS_converter := --grid 7x3 --reach 200 --area 5.28 354.02 1631.04 1236.98 \
    $(addprefix --lef ,$(CHECK_TECH_LEFS) $(CHECK_SRAM)/lef/$(CHECK_BANK).lef)
SPARES_WORDS_halibut := --grid 3x6 --reach 350 --area 1656.48 11.34 2785.92 3250.80 \
    --revision 0x30 --revision-cell 'u_registers.g_revision[{bit}].u_bit/g_tie.u_cell' $(addprefix --lef ,$(TM2_LEFS))

check-spares:
	@mkdir -p $(CHECKS); failed=0; \
	$(foreach level,converter halibut,echo "spare cells of $(SPARES_DEF_$(level))"; \
	    python3 scripts/checks/spare_cells.py $(SPARES_DEF_$(level)) $(SPARES_WORDS_$(level)) \
	        --list $(CHECKS)/spares_$(level).tsv || failed=1;) \
	[ $$failed -eq 0 ]

# The spares' own power and their share of the clock tree, from each level's
# whole sign-off run of the grade (SPARE_POWER_GRADE: empty for 100 MHz, _125
# for 125 MHz), under 1% of the level's power
SPARE_POWER_RUN ?= build/signoff
SPARE_POWER_GRADE ?=
SPARE_POWER_LIMIT := 1.0

check-spare-power:
	@failed=0; \
	$(foreach level,converter halibut,echo "spare power of $(SPARES_DEF_$(level)) from $(SPARE_POWER_RUN)/$(level)$(SPARE_POWER_GRADE)"; \
	    python3 scripts/spare_power.py $(SPARE_POWER_RUN)/$(level)$(SPARE_POWER_GRADE)/power/instances.tsv $(SPARES_DEF_$(level)) \
	        --limit $(SPARE_POWER_LIMIT) --name $(level)$(SPARE_POWER_GRADE) || failed=1;) \
	[ $$failed -eq 0 ]

# The trunks' rule after a reroute in a metal change's scratch session. A few
# signal nets that run beside ruled trunks lose their routes on a copy of the
# level's final DEF, flow/eco/route_changed.tcl routes them again with every
# other net held, and in the spliced DEF no rerouted wire may run closer to a
# ruled trunk than the rule's spacing. The session routes Metal2 to Metal4, so
# the nets are picked beside trunks on those layers.
TRUNK_RULE_FOLDER ?= build/converter
TRUNK_RULE_DEF ?= $(TRUNK_RULE_FOLDER)/final.def
TRUNK_RULE_NETS := 6
TRUNK_RULE_LAYERS := Metal2,Metal3,Metal4
TRUNK_RULE_SESSION ?= flow/eco/route_changed.tcl
TRUNK_RULE_WORK = $(CHECKS)/trunk_rule
# $(call trunk_rule_check,DEF,LIST OF REROUTED NETS)
trunk_rule_check = python3 scripts/checks/trunk_coupling.py check $1 --nets $2 \
    --lef $(CHECK_STDCELL)/lef/sg13g2_tech.lef --highest-layer Metal4
trunk_rule_case = $(call trunk_rule_check,$(CASES)/trunks/$1.def,$(CASES)/trunks/rerouted.txt)

.PHONY: check-trunk-rule
check-trunk-rule:
	@test -f $(TRUNK_RULE_DEF) -a -f $(TRUNK_RULE_FOLDER)/vars.sh \
	    || { echo "check-trunk-rule: FAIL, no $(TRUNK_RULE_DEF) or $(TRUNK_RULE_FOLDER)/vars.sh"; exit 1; }
	@rm -rf $(TRUNK_RULE_WORK) && mkdir -p $(TRUNK_RULE_WORK)
	@echo "trunk rule after a reroute of $(TRUNK_RULE_NETS) nets in $(TRUNK_RULE_DEF) by $(TRUNK_RULE_SESSION)"
	@python3 scripts/checks/trunk_coupling.py pick $(TRUNK_RULE_DEF) --lef $(CHECK_STDCELL)/lef/sg13g2_tech.lef \
	    --count $(TRUNK_RULE_NETS) --layers $(TRUNK_RULE_LAYERS) \
	    --nets $(TRUNK_RULE_WORK)/changed_nets.txt --edited $(TRUNK_RULE_WORK)/edited.def
	@bash -c ". $(TRUNK_RULE_FOLDER)/vars.sh 2> /dev/null && ECO_DIR=$(abspath $(TRUNK_RULE_WORK)) \
	    ECO_THREADS=$(CHECK_THREADS) $(CHECK_PNR) $(TRUNK_RULE_SESSION)" > $(TRUNK_RULE_WORK)/route.log 2>&1 \
	    || { tail -20 $(TRUNK_RULE_WORK)/route.log; echo "check-trunk-rule: FAIL, the scratch session stopped"; exit 1; }
	@grep -h -E 'FLW-0811|Found [0-9]+ net violations' $(TRUNK_RULE_WORK)/route.log
	@test -f $(TRUNK_RULE_WORK)/route_drc.rpt -a ! -s $(TRUNK_RULE_WORK)/route_drc.rpt \
	    || { echo "check-trunk-rule: FAIL, the router left violations ($(TRUNK_RULE_WORK)/route_drc.rpt)"; exit 1; }
	@python3 scripts/eco_splice.py $(TRUNK_RULE_WORK)/edited.def $(TRUNK_RULE_WORK)/routed_changed.def \
	    $(TRUNK_RULE_WORK)/changed_nets.txt $(TRUNK_RULE_WORK)/routed.def
	@$(call trunk_rule_check,$(TRUNK_RULE_WORK)/routed.def,$(TRUNK_RULE_WORK)/changed_nets.txt)

# Each script on inputs kept for the purpose: the deliberate bad ones must fail
# for the reason they were made for, and the good ones must pass.
CASES := tests/cases
TESTS := $(CHECKS)/tests

scan_case = python3 scripts/checks/scan_chains.py --top scan_case --netlist $(CASES)/$1.v \
    --liberty $(CHECK_TYP_LIB) --simulate "$(SCAN_SIMULATE)" --work $(TESTS)/$1
xprop_case = tclsh scripts/checks/xprop.tcl -simulate "$(XPROP_SIMULATE)" -work $(TESTS)/$1 $2
hold_case = HOLD_LAYOUT=$(CASES)/$1.def HOLD_LEFS="$(CHECK_TECH_LEFS)" $(CHECK_PNR) scripts/checks/hold_area.tcl
tm2_case = python3 scripts/checks/tm2_spacing.py $(CASES)/$1 --lef $(CHECK_STDCELL)/lef/sg13g2_tech.lef
# $(call clock_case,TILE NETLIST,SDC,STAND-IN LIMIT or none,TILE SPEF or none)
clock_case = CLOCK_TOP=flat_top CLOCK_NETLISTS="$(CASES)/flat_timing/top.v $(CASES)/$1" \
    CLOCK_SPEF="flat_top $(CASES)/flat_timing/top.spef $(if $4,tile $(CASES)/$4)" CLOCK_SDC=$(CASES)/$2 \
    CLOCK_CORNER=slow CLOCK_LIBS="$(CLOCK_STDCELL_slow)" CLOCK_TABLE=$(TESTS)/clock.txt CLOCK_SLEW_LIMIT=$3 \
    $(CHECK_PNR) scripts/checks/clock_report.tcl
antenna_case = $(PYTHON_EXE) scripts/checks/antenna_strict.py $(TESTS)/$1.gds --top antenna_case --work $(TESTS)/$1
# $(call spares_case,CASE,REVISION or none for 0x2,USED LIST or none)
spares_case = python3 scripts/checks/spare_cells.py $(TESTS)/spares/$1.def $(addprefix --lef ,$(CHECK_TECH_LEFS)) \
    --grid 2x2 --reach 200 --area 100 10 500 390 --revision $(or $2,0x2) --revision-bits 2 \
    --revision-cell 'u_registers.g_revision[{bit}].u_bit/g_tie.u_cell' $(if $3,--used $(TESTS)/spares/$3.txt)
# $(call spare_power_case,TABLE,DEF or none for spares_good,USED LIST or none)
spare_power_case = python3 scripts/spare_power.py $(TESTS)/spares/$1.tsv $(TESTS)/spares/$(or $2,spares_good).def \
    --limit $(SPARE_POWER_LIMIT) --name case $(if $3,--used $(TESTS)/spares/$3.txt)
# $(call mask_case,CASE,narrow or wide)
CASE_MASKS_narrow := Metal2,Via1
CASE_MASKS_wide := Metal1,Metal2,Via1
mask_case = $(PYTHON_EXE) scripts/checks/mask_list.py $(TESTS)/masks/masks_old.gds $(TESTS)/masks/masks_$1.gds \
    --allowed $(CASE_MASKS_$2)
flat_case = FLAT_TOP=flat_top FLAT_NETLISTS="$(CASES)/flat_timing/top.v $(CASES)/flat_timing/tile_$1.v" \
    FLAT_LIBS_slow="$(CHECK_SLOW_LIBS)" FLAT_LIBS_fast="$(CHECK_FAST_LIBS)" \
    FLAT_SPEF="flat_top $(CASES)/flat_timing/top.spef tile $(CASES)/flat_timing/tile_$1.spef" \
    FLAT_MODES="func $(CASES)/flat_timing/func.sdc" FLAT_REPORTS=$(TESTS)/flat_$1 \
    $(CHECK_PNR) scripts/checks/flat_timing.tcl

# The word hold's bench on a copy of the sources, with a patch applied or
# none: the bench must pass on the RTL as it stands and fail on a hold that
# survives a write or on no hold at all
HOLD_BENCH_SOURCES = $(CONVERTER_RTL) model/halibut_model_pkg.sv tb/halibut_tb_pkg.sv tests/bank_monitor.sv \
    tests/converter_hold_tb.sv
HOLD_BENCH_MODELS := $(CHECK_STDCELL)/verilog/sg13g2_stdcell.v $(CHECK_STDCELL)/verilog/sg13g2_udp.v \
    $(CHECK_SRAM)/verilog/$(CHECK_BANK).v $(CHECK_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
HOLD_SIMULATE := $(SIM) sim --top converter_hold_tb --seed 1 -nospecify --threads $(CHECK_THREADS) \
    --build-threads $(CHECK_THREADS) -f
hold_bench_case = (rm -rf $(TESTS)/$1 && mkdir -p $(TESTS)/$1 && cp -r rtl model tb tests $(TESTS)/$1/ \
    $(if $2,&& patch -d $(TESTS)/$1 -p1 -F0 --batch -i $(CURDIR)/$(CASES)/$2) \
    && { echo +define+FUNCTIONAL; printf '$(TESTS)/$1/%s\n' $(HOLD_BENCH_SOURCES); printf '%s\n' $(HOLD_BENCH_MODELS); } \
        > $(TESTS)/$1.f \
    && $(HOLD_SIMULATE) $(TESTS)/$1.f +test=write_held +seed=1 +period_ns=10)

# $(call expect,NAME,pass or fail,PATTERN IN ITS LOG,COMMAND)
define expect
if $4 > $(TESTS)/$1.log 2>&1; then outcome=pass; else outcome=fail; fi; \
if [ $$outcome = $2 ] && grep -q -E '$3' $(TESTS)/$1.log; then \
    echo "ok   $1 $2ed as expected"; passed=$$((passed + 1)); \
else \
    echo "FAIL $1 should $2 with '$3':"; tail -15 $(TESTS)/$1.log; failed=$$((failed + 1)); \
fi;
endef

test-checks:
	@mkdir -p $(TESTS); passed=0; failed=0; \
	$(call expect,scan_good,pass,check-scan: PASS,$(call scan_case,scan_good)) \
	$(call expect,scan_bad,fail,through .*chain 0 stops after 1 flop,$(call scan_case,scan_bad)) \
	$(call expect,scan_bad_enable,fail,chain 1 of 2 flops failed,$(call scan_case,scan_bad_enable)) \
	$(call expect,xprop_rtl,pass,check-xprop: PASS,$(call xprop_case,xprop_rtl)) \
	$(call expect,xprop_bad,fail,beam_ready is x,$(call xprop_case,xprop_bad,-netlist $(CASES)/xprop_bad_halibut.v)) \
	$(call expect,hold_good,pass,check-hold-area: PASS,$(call hold_case,hold_good)) \
	$(call expect,hold_bad,fail,hold buffers take 43,$(call hold_case,hold_bad)) \
	$(call expect,tm2_good,pass,check-tm2: PASS,$(call tm2_case,tm2_good.def)) \
	$(call expect,tm2_bad_def,fail,gap of 4.000 um,$(call tm2_case,tm2_bad.def)) \
	$(call expect,tm2_bad_gds,fail,gap of 3.000 um,$(call tm2_case,tm2_bad.gds)) \
	$(call expect,flat_good,pass,check-flat-timing: PASS,$(call flat_case,good)) \
	$(call expect,flat_bad,fail,capture_q/D .*VIOLATED,$(call flat_case,bad)) \
	$(call expect,clock_good,pass,slew flat_top slow func: 7 pins.*limit 0.400 ns,\
	    $(call clock_case,clock_tree/tile_buffered.v,clock_tree/func.sdc)) \
	$(call expect,clock_bad,fail,the clock has no tree,$(call clock_case,flat_timing/tile_good.v,clock_tree/func.sdc)) \
	$(call expect,clock_slew_load,fail,2 pins of clk over the clock-path slew limit of 0.400 ns. worst 1.008 ns at u_tile/capture_q/CLK,\
	    $(call clock_case,clock_tree/tile_buffered.v,clock_tree/func.sdc,,clock_tree/tile_long_clock.spef)) \
	$(call expect,clock_slew_unset,fail,the func constraints set no clock-path slew limit on clk,\
	    $(call clock_case,clock_tree/tile_buffered.v,flat_timing/func.sdc)) \
	$(call expect,clock_slew_stand_in,pass,limit 0.400 ns from CLOCK_SLEW_LIMIT,\
	    $(call clock_case,clock_tree/tile_buffered.v,flat_timing/func.sdc,0.4)) \
	$(call expect,clock_slew_no_sinks,fail,stray reaches no register or memory clock pin,\
	    $(call clock_case,clock_tree/tile_buffered.v,clock_tree/stray_clock.sdc)) \
	$(PYTHON_EXE) $(CASES)/antenna/make_case.py $(TESTS); \
	$(call expect,antenna_good,pass,check-antenna: PASS,$(call antenna_case,antenna_good)) \
	$(call expect,antenna_bad,fail,6 markers over a ratio of 220,$(call antenna_case,antenna_bad)) \
	python3 $(CASES)/spares/make_case.py $(TESTS)/spares $(CHECK_STDCELL)/lef/sg13g2_stdcell.lef; \
	$(call expect,spares_good,pass,check-spares: PASS,$(call spares_case,spares_good)) \
	$(call expect,spares_no_group,fail,group spare_1_0 is missing,$(call spares_case,spares_no_group)) \
	$(call expect,spares_open_input,fail,spare_0_1_nand2_2_0 pin B is open,$(call spares_case,spares_open_input)) \
	$(call expect,spares_no_partner,fail,bit 1: partner spare_revision_1 is missing,$(call spares_case,spares_no_partner)) \
	$(call expect,spares_gate_high,fail,spare_0_0_slgcp_1_0 GATE is on spare_0_0_tiehi_1_net. a tie net of spare_0_0. not scan_en,$(call spares_case,spares_gate_high)) \
	$(call expect,spares_flop_ungated,fail,spare_1_1_sdfrbpq_1_0 CLK is on clk_tree. not spare_1_1_slgcp_1_0 GCLK,$(call spares_case,spares_flop_ungated)) \
	$(call expect,spares_drives_logic,fail,unused spare gate spare_0_1_nand2_2_1 output Y drives 1 load on spare_logic,$(call spares_case,spares_drives_logic)) \
	$(call expect,spares_revision_moved,fail,revision bit 0: the load is on spare_revision_0. a sg13g2_tiehi. so the bit reads 1. not 0,$(call spares_case,spares_revision_moved)) \
	$(call expect,spares_used,pass,check-spares: PASS spare_case. 4 groups on a 2x2 grid. 6 used spares. revision 0x03,$(call spares_case,spares_used,0x3,spares_used)) \
	$(call expect,spares_used_unknown,fail,data_q_0 in the used list is not a spare of a group,$(call spares_case,spares_used,0x3,spares_used_unknown)) \
	$(call expect,spares_used_tied,fail,used spare spare_1_1_nor2_2_0 pin A is still on spare_1_1_tiehi_0_net. a tie net of spare_1_1,$(call spares_case,spares_used,0x3,spares_used_tied)) \
	python3 $(CASES)/spares/power_case.py $(TESTS)/spares/spares_good.def $(TESTS)/spares/power_good.tsv 4; \
	python3 $(CASES)/spares/power_case.py $(TESTS)/spares/spares_good.def $(TESTS)/spares/power_bad.tsv 100; \
	python3 $(CASES)/spares/power_case.py $(TESTS)/spares/spares_used.def $(TESTS)/spares/power_used.tsv 4 \
	    $(TESTS)/spares/spares_used.txt; \
	$(call expect,spare_power_good,pass,check-spare-power: PASS,$(call spare_power_case,power_good)) \
	$(call expect,spare_power_bad,fail,9.16%.* not under 1%,$(call spare_power_case,power_bad)) \
	$(call expect,spare_power_used,pass,check-spare-power: PASS case. 84 spare cells .6 used cells left out,$(call spare_power_case,power_used,spares_used,spares_used)) \
	$(call expect,spare_power_used_unlisted,fail,38.55%.* not under 1%,$(call spare_power_case,power_used,spares_used)) \
	$(PYTHON_EXE) $(CASES)/masks/make_case.py $(TESTS)/masks; \
	$(call expect,masks_metal,pass,mask-list: PASS. masks that differ: Metal2. Via1. all within,$(call mask_case,metal,narrow)) \
	$(call expect,masks_base,fail,Activ.drawing .1/0. differs outside the allowed masks,$(call mask_case,base,wide)) \
	$(call expect,masks_child,fail,cell inverter differs in shapes on Metal1.drawing,$(call mask_case,child,wide)) \
	$(call expect,masks_moved,fail,placements of 1 cell other than vias differ: inverter,$(call mask_case,moved,wide)) \
	$(call expect,hold_bench,pass,BENCH PASS,$(call hold_bench_case,hold_bench,)) \
	$(call expect,hold_across_write,fail,not read for a pixel that needs address,$(call hold_bench_case,hold_across_write,hold_across_write.patch)) \
	$(call expect,hold_disabled,fail,read for a pixel whose word,$(call hold_bench_case,hold_disabled,hold_disabled.patch)) \
	$(call expect,trunk_rule_good,pass,check-trunk-rule: PASS,$(call trunk_rule_case,good)) \
	$(call expect,trunk_rule_bad,fail,x_q.6..16. to clknet_4_4__f_clk on Metal4 at 0.280 um,$(call trunk_rule_case,bad)) \
	echo "test-checks: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
