# ============================================================================
# check_supplies_floating.tcl   Bad input: one supply pin taken off its net
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/place.tcl

load_stage place

# The supply check runs global_connect first, so the pin is taken off after
# the rules are cleared; the check must then stop.
clear_global_connect
set inst [lindex [[ord::get_db_block] getInsts] 0]
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
    }
}

if {[catch {check_supplies} message]} {
    puts "check_supplies failed as it must: $message"
    exit 0
}
puts "check_supplies passed a floating supply pin"
exit 1
