# ============================================================================
# setup.tcl          Libraries, constraints and stage databases
# ============================================================================

set block      $::env(FLOW_BLOCK)
set build_dir  [file join build $block]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries and technology
# ----------------------------------------------------------------------------

proc read_libraries {{corner SS}} {
    foreach lib $::env(LIBERTY_$corner) { read_liberty $lib }
    foreach lib $::env(MACRO_LIBERTY) { read_liberty $lib }
    if {[info exists ::env(BLOCK_LIBERTY_$corner)]} {
        foreach lib $::env(BLOCK_LIBERTY_$corner) { read_liberty $lib }
    }
}

# Slow and fast corners in one run, for clock tree and routing repair.
# Sign-off and the timing views read one corner at a time.
proc read_corner_libraries {} {
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib $::env(LIBERTY_$corner) { read_liberty -corner $corner $lib }
        foreach lib $::env(MACRO_LIBERTY) { read_liberty -corner $corner $lib }
        if {[info exists ::env(BLOCK_LIBERTY_$corner)]} {
            foreach lib $::env(BLOCK_LIBERTY_$corner) { read_liberty -corner $corner $lib }
        }
    }
}

proc read_technology {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) { read_lef $lef }
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    if {[info exists ::env(BLOCK_LEFS)]} {
        foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
    }
}

proc set_wire_parasitics {} {
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
}

proc bar_cells {} {
    set_dont_use $::env(DONT_USE)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow times the functional SDC with scan_en left free, so that repair
# also sees the shift paths at the core clock. Sign-off holds it by case
# analysis in each mode. test_mode stays at 0, since its synchronizer bypass
# would otherwise join the two clocks.
proc read_constraints {} {
    read_sdc [file join constraints $::block.func.sdc]
    unset_case_analysis [get_ports scan_en]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc load_netlist {} {
    read_technology
    read_libraries
    read_verilog [file join $::build_dir synth.v]
    link_design $::block
    bar_cells
    set_wire_parasitics
}

proc load_stage {stage {corners SS}} {
    if {$corners eq "SS"} {
        read_libraries
    } else {
        read_corner_libraries
    }
    read_db [file join $::build_dir $stage.odb]
    bar_cells
    set_wire_parasitics
}

proc save_stage {stage} {
    write_db  [file join $::build_dir $stage.odb]
    write_def [file join $::build_dir $stage.def]
}

# Flow hooks for commands of the router's own, kept apart from these scripts.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} { source $hook }
}

# Options of the router's own for hold repair, which the setup hook sets.
set hold_repair_options {}
run_hook setup

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

proc report_stage_timing {stage} {
    set file [file join $::report_dir $stage.timing.rpt]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    set setup_wns [worst_slack -max]
    set hold_wns  [worst_slack -min]
    set setup_tns [total_negative_slack -max]
    set hold_tns  [total_negative_slack -min]
    set area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        incr cells
    }
    set line [format "%s,%s,%.1f,%.1f,%.1f,%.1f,%d,%.1f" $::block $stage $setup_wns $setup_tns $hold_wns $hold_tns $cells $area]
    puts "stage summary: block,stage,setup_slack_ps,setup_tns_ps,hold_slack_ps,hold_tns_ps,cells,cell_area_um2"
    puts "stage summary: $line"
    set handle [open [file join $::report_dir $stage.summary.csv] w]
    puts $handle "block,stage,setup_slack_ps,setup_tns_ps,hold_slack_ps,hold_tns_ps,cells,cell_area_um2"
    puts $handle $line
    close $handle
}
