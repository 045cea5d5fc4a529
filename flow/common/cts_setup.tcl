# Clock wires estimated on M5 and M6, where the tree is routed
set_wire_rc -clock -layers {M5 M6}
source [file join [file dirname [info script]] lock_port_buffers.tcl]
