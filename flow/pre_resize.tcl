source $::env(FLOW_SCRIPTS)/port_buffers.tcl
source $::env(FLOW_SCRIPTS)/bist_trunks.tcl
source $::env(FLOW_SCRIPTS)/write_drivers.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
