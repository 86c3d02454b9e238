# Setup slack of a placed top after timing repair, for the placement figure
#
# The stock flow repairs timing only after the clock tree, so the slack that
# placement reports has long unbuffered wires across the die. This session
# repairs a copy of the placed database on the approved cells and reports
# what placement can reach. It writes nothing back.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef build/converter/abstract/converter.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty build/converter/abstract/converter_slow.lib
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl

# approved cells only
set channel [open build/cells/dont_use.txt]
set_dont_use [lsearch -all -inline -not [split [read $channel] \n] ""]
close $channel
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_*}

estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin 0
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3
