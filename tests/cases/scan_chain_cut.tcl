# ============================================================================
# scan_chain_cut.tcl      Bad case: a partition chain cut in two
# ============================================================================
# block: deskew_lane

# Parks the scan input of the hundredth flop of chain 1 on the scan enable,
# as it was before stitching.
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[1]}] getNet]
for {set step 0} {$step < 100} {incr step} {
    set flop ""
    while {$flop eq ""} {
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
        if {$flop eq ""} {
            if {$next eq ""} { error "scan_chain_cut: chain 1 ends after $step flops" }
            set net $next
        }
    }
    set net [[$flop findITerm QN] getNet]
}
set si [$flop findITerm SI]
$si disconnect
$si connect [[$flop findITerm SE] getNet]
puts "scan_chain_cut: SI of [$flop getName] parked on the scan enable"
