# ============================================================================
# views.tcl          deskew_lane abstract and timing model of one corner
# ============================================================================

source flow/lib/setup.tcl

# One corner a run: with several loaded, every model would take the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir [file join $build_dir views]
file mkdir $view_dir

read_libraries $corner
read_db [file join $build_dir final.odb]
set ::clock_tree_built 1
read_constraints
read_spef [file join $build_dir final.spef]

# The model would add the driving cells of the slow corner's library to
# every arc, and the top drives these pins with its own cells.
set_drive 0 [all_inputs]

write_timing_model -library_name ${block}_$corner -cell_name $block [file join $view_dir ${block}_$corner.lib]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The obstructions on the given layers are replaced by one rectangle over
# the die less an edge band, in which the shapes are kept as drawn so that
# the pins at the edge stay open. Drawn shape by shape, the partition's
# 380,000 obstructions slowed every check of the top's wires and left gaps
# over the partition that the top's router used. A drawn shape that lies on
# a pin and runs straight on from it into the partition is the pin's own
# wire, and is left out: kept, it stood in the end-of-line keep-out of every
# top wire that lands on the pin.
proc cover_obstructions {file layers margin} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} { error "abstract: no SIZE in $file" }
    set x2 [expr {$width - $margin}]
    set y2 [expr {$height - $margin}]

    set pins {}
    set section ""
    foreach line [split $text \n] {
        set word [string trim $line]
        if {[regexp {^PIN } $word]} { set section pin }
        if {$word eq "OBS"} { set section obs }
        if {$section eq "pin" && [regexp {^LAYER (\S+) ;} $word -> layer]} continue
        if {$section eq "pin" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $word -> left bottom right top]} {
            lappend pins [list $layer $left $bottom $right $top]
        }
    }

    set lines {}
    set inside 0
    set layer ""
    array set done {}
    set covered 0
    set kept 0
    set pin_wires 0
    foreach line [split $text \n] {
        set word [string trim $line]
        if {$word eq "OBS"} { set inside 1 }
        if {$inside && $word eq "END"} { set inside 0 }
        if {$inside && [regexp {^LAYER (\S+) ;} $word -> layer]} {
            lappend lines $line
            if {$layer in $layers && ![info exists done($layer)]} {
                lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" $margin $margin $x2 $y2]
                set done($layer) 1
            }
            continue
        }
        if {$inside && $layer in $layers && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $word -> left bottom right top]} {
            if {$left >= $margin && $bottom >= $margin && $right <= $x2 && $top <= $y2} {
                incr covered
                continue
            }
            if {[pin_wire $pins $layer $left $bottom $right $top]} {
                incr pin_wires
                continue
            }
            incr kept
        }
        lappend lines $line
    }
    if {[array size done] != [llength $layers]} { error "abstract: obstructions found on [array names done] of $layers" }

    set channel [open $file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts "abstract: $covered obstructions on $layers covered by one rectangle each, $pin_wires pin wires left out, $kept kept in the ${margin} um edge band"
}

# Whether a shape overlaps a pin of its layer and stays within the pin's
# width across the direction in which it leaves the pin.
proc pin_wire {pins layer left bottom right top} {
    foreach pin $pins {
        lassign $pin pin_layer pin_left pin_bottom pin_right pin_top
        if {$pin_layer ne $layer} continue
        if {$left > $pin_right || $right < $pin_left || $bottom > $pin_top || $top < $pin_bottom} continue
        if {$left >= $pin_left && $right <= $pin_right} { return 1 }
        if {$bottom >= $pin_bottom && $top <= $pin_top} { return 1 }
    }
    return 0
}

if {$corner eq "SS"} {
    # Shapes are not grown into one another: merged, they closed the gaps
    # between the M5 pins at the edge, and the top's wires into the pins
    # then broke spacing to the obstruction. M6 keeps its drawn shapes, so
    # that its reserved tracks stay free across the partition. Every pin is
    # on M5, so M1 to M4 are covered to the edge: with an edge band there,
    # the top's router landed M4 to M5 vias on the north pins beside the
    # partition's own V4 cuts, which the abstract does not show.
    write_abstract_lef -bloat_factor 0 [file join $view_dir $block.lef]
    cover_obstructions [file join $view_dir $block.lef] {M1 M2 M3 M4} 0.0
    cover_obstructions [file join $view_dir $block.lef] {M5} 0.3
    write_verilog [file join $view_dir $block.v]
    save_stage views
}
