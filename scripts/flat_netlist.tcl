# ============================================================================
# flat_netlist.tcl     Netlist of one placed level, for flat timing
# ============================================================================

# Inputs by environment: FLAT_LEFS, FLAT_DEF, FLAT_NETLIST
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
read_def $::env(FLAT_DEF)
write_verilog $::env(FLAT_NETLIST)
exit
