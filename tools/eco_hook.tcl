# sourced by the ECO's layout script; laypnr's own commands for a functional ECO

# the routed design takes on a patched netlist with update_layout, which keeps the cells and wires that still
# serve, places the new cells and routes them globally; -skip_repair leaves timing to the flow's ECO stage,
# which repairs only where a path misses. The fillers come out, and the layout script puts them back after
# detailed routing.
proc take_netlist {netlist} {
  update_layout -skip_repair $netlist
}
