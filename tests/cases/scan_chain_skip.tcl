# ============================================================================
# scan_chain_skip.tcl     Bad case: one flop left out of a top chain
# ============================================================================
# block: caliban_dsk

# Joins the scan input of the 201st flop of the cfg_clk chain (chain 15) to
# the net in front of the 200th, so that the chain is one flop short.
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[15]}] getNet]
set flops {}
while {[llength $flops] < 201} {
    set flop ""
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            set flop $inst
        } elseif {[regexp {^BUF} $master]} {
            set next [[$inst findITerm Y] getNet]
        }
    }
    if {$flop ne ""} {
        lappend flops [list $flop [[$flop findITerm SI] getNet]]
        set net [[$flop findITerm QN] getNet]
    } elseif {$next ne ""} {
        set net $next
    } else {
        error "scan_chain_skip: chain 15 ends after [llength $flops] flops"
    }
}
lassign [lindex $flops 199] skipped skipped_input
set si [[lindex [lindex $flops 200] 0] findITerm SI]
$si disconnect
$si connect $skipped_input
puts "scan_chain_skip: [$skipped getName] left out of chain 15"
