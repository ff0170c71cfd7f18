# ============================================================================
# synth.tcl          Synthesis of one level with gatesyn
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from the make include
# ----------------------------------------------------------------------------

set top        $::env(DESIGN_TOP)
set file_list  $::env(DESIGN_FILE_LIST)
set sdc        $::env(DESIGN_SDC)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
set stage_dir  $::env(SYNTH_STAGES)
set libraries  $::env(SYNTH_LIBERTY)
set macro_libs $::env(SYNTH_MACRO_LIBERTY)
set dont_use   $::env(SYNTH_DONT_USE)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set sdc_dir    [expr {[info exists ::env(SIGNOFF_SDC_DIR)] ? $::env(SIGNOFF_SDC_DIR) : "/opt/signoff"}]

file mkdir $report_dir
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cell libraries come first because the first file sets the time unit (ps).
read_liberty -dont_use $dont_use {*}$libraries
read_liberty {*}$macro_libs

# The clock gates that the RTL instantiates are its own choice.
unset_dont_use ICGx*_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the scan swap, the
# equivalence check and the sign-off register match can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set sources {}
set includes {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} { lappend includes -include [string trimright $dir +]; continue }
    lappend sources $line
}
close $handle

set box_options {}
foreach module $blackboxes { lappend box_options -blackbox $module }
read_rtl -top $top {*}$includes {*}$box_options {*}$sources
link_design $top

# Instantiated clock gates stay where the RTL put them.
set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir $sdc_dir $sdc

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence checker and leave the netlist as it is.
synthesize -effort medium -stages $stage_dir
report_results
report_cell_usage
write_netlist $netlist
write_register_record [file join $report_dir registers.tsv]
