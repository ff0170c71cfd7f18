# ============================================================================
# reset_x_unreset_valid.tcl   Bad case: out_valid register without reset
# ============================================================================
# block: deskew_lane

# Feeds the register behind out_valid from its own output, so that it keeps
# toggling the unknown value that it starts with.
set block [ord::get_db_block]
set net [[$block findBTerm out_valid] getNet]
for {set depth 0} {$depth < 8} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFFHQN|SDFH)} $master]} break
    if {![regexp {^(BUF|INV)} $master]} { error "reset_x_unreset_valid: out_valid comes from $master" }
    set net [[$driver findITerm A] getNet]
}
set data [$driver findITerm D]
$data disconnect
$data connect [[$driver findITerm QN] getNet]
puts "reset_x_unreset_valid: [$driver getName] fed from its own output"
