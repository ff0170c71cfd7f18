# ============================================================================
# sim_netlist.tcl    Netlist of one level for gate-level simulation
# ============================================================================

# Inputs by environment: NETLIST_BLOCK, NETLIST_OUT, and either
# NETLIST_DATABASE (a stage database) or NETLIST_VERILOG (a netlist, read
# with the kit's LEF and Liberty, and with the partition's views at the top).
# NETLIST_EDIT names a bad case under tests/cases, sourced before writing.

if {[info exists ::env(NETLIST_DATABASE)] && $::env(NETLIST_DATABASE) ne ""} {
    read_db $::env(NETLIST_DATABASE)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    foreach lib [concat $::env(LIBERTY_SS) $::env(MACRO_LIBERTY)] { read_liberty $lib }
    if {[info exists ::env(BLOCK_LEFS)]} {
        foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
        read_liberty $::env(BLOCK_LIBERTY_SS)
    }
    read_verilog $::env(NETLIST_VERILOG)
    link_design $::env(NETLIST_BLOCK)
}

if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
    source $::env(NETLIST_EDIT)
}

write_verilog $::env(NETLIST_OUT)
