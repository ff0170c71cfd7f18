# ============================================================================
# flat_timing.tcl      Slow-corner timing of both levels linked as one
# ============================================================================

# Inputs by environment: FLAT_LEFS, FLAT_LIBERTY, FLAT_NETLISTS, FLAT_REPORT. The top's
# partitions are linked to the partition's own netlist, so that paths across
# the partition pins are timed from register to register. At placement no
# parasitics are extracted and the clock is ideal, so the figures leave out
# wire delay and skew.

foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design caliban_dsk
read_sdc constraints/caliban_dsk.func.sdc

set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report

# The timer keeps times in seconds.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "flat timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $tns $hold]
exit
