# ECO 1 round on the routed block
# ECO1_FROM names the database that a round reads and ECO1_TO the stage that it writes in the build folder.
# ECO1_PATCH names the derived functional patch, which only the first round applies. ECO1_SPEF_SLOW and
# ECO1_SPEF_FAST are the extraction that the round times, and ECO1_FROZEN lists the frozen block's cells and nets,
# which the round may not change.
source flow/open.tcl
source eco/apply_patch.tcl

set eco_to $::env(ECO1_TO)
set frozen_list $::env(ECO1_FROZEN)
set patch [expr {[info exists ::env(ECO1_PATCH)] ? $::env(ECO1_PATCH) : ""}]
set hold_margin [expr {[info exists ::env(ECO1_HOLD_MARGIN)] ? $::env(ECO1_HOLD_MARGIN) : 0.12}]
# Setup is repaired only where the change made it negative: the frozen block keeps its own margin.
set setup_margin [expr {[info exists ::env(ECO1_SETUP_MARGIN)] ? $::env(ECO1_SETUP_MARGIN) : 0.0}]
set slew_margin 25

read_views
read_db $::env(ECO1_FROM)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
unset_dont_use sg13g2_antennanp
set block [ord::get_db_block]

proc read_round_parasitics {} {
    read_spef -corner slow $::env(ECO1_SPEF_SLOW)
    read_spef -corner fast $::env(ECO1_SPEF_FAST)
}
read_round_parasitics
report_stage ${eco_to}_start

# List the frozen cells and nets, in the first round
if {$patch ne ""} {
    set handle [open $frozen_list w]
    foreach inst [$block getInsts] {
        puts $handle "cell [$inst getName]"
    }
    foreach net [$block getNets] {
        puts $handle "net [$net getName]"
    }
    close $handle
}
set frozen_cells {}
set frozen_nets {}
set changed_nets {}
set handle [open $frozen_list]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^cell (.+)$} $line -> name]} { dict set frozen_cells $name 1 }
    if {[regexp {^net (.+)$} $line -> name]} { dict set frozen_nets $name 1 }
    if {[regexp {^changed (.+)$} $line -> name]} { dict set changed_nets $name 1 }
}
close $handle
puts "$eco_to: [dict size $frozen_cells] frozen cells and [dict size $frozen_nets] frozen nets"

# Record the cells and connections before the round
proc net_signature {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
set signatures {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
}

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Apply the functional patch
if {$patch ne ""} {
    eco_apply_patch $patch $build_dir/${eco_to}_patch.rpt
}

# Hold the frozen block
# Repair may buffer only the nets that the patch changed or made, and never a clock net. The first round adds the
# frozen nets that the patch changed to the list, for later rounds. A frozen cell on a changed net is left free,
# since the resizer cannot buffer a net in front of a held cell (RSZ-3006), but repair may only swap it for a
# cell of the same footprint, and legalization locks it, so that it keeps its place.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]
        || ![dict exists $frozen_nets $name]} {
        dict set changed_nets $name 1
    }
}
if {$patch ne ""} {
    set handle [open $frozen_list a]
    foreach name [dict keys $changed_nets] {
        if {[dict exists $frozen_nets $name]} { puts $handle "changed $name" }
    }
    close $handle
}
set held {}
proc hold_object {object} {
    if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend ::held $object
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $frozen_cells [$inst getName]]} continue
    set boundary 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $changed_nets [$net getName]]} { set boundary 1 }
    }
    if {!$boundary} { hold_object $inst }
}
set held_cells [llength $held]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock || ([dict exists $frozen_nets $name] && ![dict exists $changed_nets $name])} { hold_object $net }
}
set held_nets [expr {[llength $held] - $held_cells}]
puts "$eco_to: holding $held_cells cells and $held_nets nets, [dict size $changed_nets] nets changed by the patch"

# Legalize the new cells
# Every cell of the round's start is locked, so that only cells the round adds move, and so is each new register
# that the patch sited beside its clock leaf's driver.
proc legalize_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || (![dict exists $::masters $name] && ![eco_patch_is_sited $inst])} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_new_cells

# Repair the changed nets
# The round that applies the patch routes its new nets globally first and repairs slew and capacitance on those
# routes, since the frozen extraction leaves the new nets without wire for the timer and placement estimates miss
# their detours: run 24's first ECO round, on placement estimates, read -2.39 ns once routed, behind a cone net of
# 300 um bounding box that took 0.27 pF. Timing repair then reads placement estimates for its own changes.
proc repair_parasitics {} {
    estimate_parasitics -placement
    if {$::patch eq ""} { read_round_parasitics }
}
if {$patch ne ""} {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
} else {
    repair_parasitics
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -match_cell_footprint
repair_parasitics
set held_moves {-match_cell_footprint -skip_buffer_removal -skip_gate_cloning -skip_pin_swap}
set fanout_limit 8

# Give a critical frozen net its own loads back in front of a repair buffer
# The last round (ECO1_ISOLATE=1) looks at every path under the setup margin. Where the path passes a buffer that
# an ECO round added between a frozen driver and frozen loads, those loads go back onto the driver's net, and the
# patch's loads on that net go behind the buffer instead, within the fanout limit. Run 24's first ECO round gave
# slot_cycle[2] three cone inputs, and the fanout repair then put seven frozen loads behind a new buffer, which
# cost a frozen path 0.33 ns and left it 0.004 ns short.
proc frozen_iterm {iterm} {
    dict exists $::frozen_cells [[$iterm getInst] getName]
}
if {[info exists ::env(ECO1_ISOLATE)] && $::env(ECO1_ISOLATE)} {
    set swapped {}
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach point [get_property $path points] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
            if {$inst eq "NULL" || [dict exists $frozen_cells [$inst getName]] || [dict exists $swapped [$inst getName]]} continue
            if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} continue
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm X] getNet]
            if {$input eq "NULL" || $output eq "NULL"} continue
            set driver [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
            if {[llength $driver] != 1 || ![frozen_iterm [lindex $driver 0]]} continue
            set frozen_out [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] && [frozen_iterm $iterm] ? $iterm : [continue]}}]
            set patch_in [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] && ![frozen_iterm $iterm] && [$iterm getInst] ne $inst ? $iterm : [continue]}}]
            set frozen_in [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] && [frozen_iterm $iterm] ? $iterm : [continue]}}]
            if {[llength $frozen_out] == 0 || [llength $frozen_in] + [llength $frozen_out] + 1 > $fanout_limit} continue
            foreach iterm $frozen_out {
                $iterm disconnect
                $iterm connect $input
            }
            foreach iterm $patch_in {
                $iterm disconnect
                $iterm connect $output
            }
            dict set swapped [$inst getName] 1
            puts "$eco_to: [llength $frozen_out] frozen loads back on [$input getName], [llength $patch_in] patch loads behind [$inst getName]"
        }
    }
    puts "$eco_to: gave [dict size $swapped] critical frozen nets their loads back"
    repair_parasitics
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$held_moves
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 {*}$held_moves

# Undo each resize of a frozen cell that no longer fits its place, and repair again without it
# Legalization keeps every frozen cell where it is, and run 24's ECO saw a frozen nor2_1 sized up to a nor2_2
# that overlapped its neighbour. The cell is held at its own size for the second repair.
proc undo_unfitting_resizes {} {
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || ![dict exists $::masters [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set undone 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::frozen_cells $name] || ![dict exists $::masters $name]} continue
        set original [dict get $::masters $name]
        if {[[$inst getMaster] getName] eq $original} continue
        set box [$inst getBBox]
        set overlaps 0
        if {![dict exists $rows [$box yMin]]} continue
        foreach item [dict get $rows [$box yMin]] {
            lassign $item x_min x_max other
            if {$other ne $inst && $x_min < [$box xMax] && $x_max > [$box xMin]} { set overlaps 1 }
        }
        if {!$overlaps} continue
        $inst swapMaster [[ord::get_db] findMaster $original]
        hold_object $inst
        puts "$::eco_to: $name keeps $original, since its new size overlaps a neighbour"
        incr undone
    }
    return $undone
}
if {[undo_unfitting_resizes] > 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$held_moves
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 {*}$held_moves
    if {[undo_unfitting_resizes] > 0} {
        puts "$eco_to: the second repair sized a frozen cell past its place again, and that size is undone"
    }
}
legalize_new_cells

# Release the holds before routing, since antenna repair may add a diode to any net that it reroutes
foreach object $held {
    $object setDoNotTouch 0
}

# Take the wires off every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        dict set touched $name $net
    }
}
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "$eco_to: [llength [$block getInsts]] cells, [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental -congestion_report_file $build_dir/${eco_to}_congestion.rpt
global_connect

# Route the touched nets
detailed_route -output_drc $build_dir/${eco_to}_drc.rpt -verbose 1

# Repair the antennas of the new wires
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route -output_drc $build_dir/${eco_to}_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $build_dir/${eco_to}_antennas.rpt

# Save before extraction, which drops the router's patches from the database
save_stage $eco_to
read_extracted $eco_to
report_stage $eco_to
