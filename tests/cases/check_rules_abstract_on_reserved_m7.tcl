# ============================================================================
# check_rules_abstract_on_reserved_m7.tcl  Bad case: abstract blocks an M7 track
# ============================================================================
# block: caliban_dsk
# expect: abstract M7

# Writes a copy of the top's abstract with an M7 obstruction over the full
# height on track 400, a reserved one, and has the check read the copy.
set block [ord::get_db_block]
if {[$block getName] ne "caliban_dsk"} return
set unit  [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set layer [[ord::get_db_tech] findLayer M7]
set x     [expr {[lindex [[$block findTrackGrid $layer] getGridX] 400] / $unit}]
set top   [expr {[[$block getDieArea] yMax] / $unit}]

set channel [open $::env(CHECK_ABSTRACT)]
set text [read $channel]
close $channel
set obstructions [string first "\n  OBS" $text]
set m7 [string first "LAYER M7 ;" $text $obstructions]
if {$obstructions < 0 || $m7 < 0} { error "no M7 obstructions in $::env(CHECK_ABSTRACT)" }
set at [string first "\n" $text $m7]
set strap [format "\n     RECT  %.3f 0.000 %.3f %.3f ;" [expr {$x - 0.016}] [expr {$x + 0.016}] $top]

file mkdir build/checks
set bad build/checks/check_rules_abstract_on_reserved_m7.lef
set channel [open $bad w]
puts -nonewline $channel "[string range $text 0 [expr {$at - 1}]]$strap[string range $text $at end]"
close $channel
set ::env(CHECK_ABSTRACT) $bad
