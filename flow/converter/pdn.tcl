# Partition grid: Metal1 rails, Metal5 over the banks, TopMetal1 straps as pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core
# The TopMetal1 straps are the partition's supply pins. The top meets them
# with TopMetal2 straps, so their pitch only sets the drop inside.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 15.0
# The stack from the rails to each strap is kept to four cuts across. At
# the strap's full width it closed 12 of every 62 vertical tracks on Metal2
# and Metal4, and the global route overflowed beside the straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Banks
# VDD! reaches only 38.8 um into a bank from its pin edge, so a pitch of
# 30 um puts a VDD strap over it in either orientation.
define_pdn_grid -name bank -macro -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
