# The router's own netlist update: registers, macros and ports pair by name
# with the patched netlist, every net that it can prove equal keeps its
# cells and wires, and the rest of each changed cone comes in as new cells
# beside their loads. It sweeps the cells that nothing reads any more.
set changed_nets [update_netlist $::env(ECO_NETLIST)]
puts "netlist update: $changed_nets nets with other pins"
