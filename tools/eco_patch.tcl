# ECO patch: the layout tool's own netlist update, which keeps every cell that
# still serves the target netlist and adds the rest near its loads
update_netlist $::env(ECO_TARGET)
