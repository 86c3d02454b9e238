# Functional constraints of one grade, resolved on the final database
#
# The mode's source takes clk's period from CLK_PERIOD and counts its port
# budgets from registers picked on the built tree, so each grade's hand-off
# gets the constraints with every command resolved at its own period.
# SIGNOFF_MODE selects the variant that the sign-off times, with scan_en and
# the spare outputs held and no layout-only margin.

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(GRADE_OUT)
