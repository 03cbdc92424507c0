# OpenROAD stage procedures

source flow/setup.tcl
set_thread_count $threads

# Read the kit and macro views for every corner
proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach macro $::macro_names {
        read_lef [macro_view $macro lef]
    }
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner [dict get $::cell_libs $corner]
        foreach macro $::macro_names {
            read_liberty -corner $corner [macro_view $macro lib $corner]
        }
    }
}

# Open the database of an earlier stage with the flow constraints
# Once the clock tree is built, the SDC times the ports from its mean arrival and clocks are propagated.
proc open_stage {stage {tree_built 0}} {
    read_views
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built $tree_built
    read_flow_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc read_flow_constraints {} {
    read_sdc constraints/tralee_ics_flow.sdc
    source $::platform_dir/setRC.tcl
    # Metal5 capacitance fitted to run 9's extracted nets (0.174 fF/um over 14,580 nets longer than 50 um).
    # The platform's value is half of that, so the estimates missed slew and capacitance on long Metal5 runs.
    # The resistance is given again, since set_layer_rc writes zero for a value that it is not given.
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.74E-04
    set_dont_use $::dont_use
}

# Extract the routed wires and time them at both corners
# Sign-off reads the slow corner with maximum and the fast one with minimum interconnect, the nominal rules' capacitance
# times 1.12 and 0.88, so the extracted values are scaled for each corner's SPEF. Each adjust_rc scales the extraction
# itself, not the previous adjustment, so every corner takes its own factor.
set rc_scale {slow 1.12 fast 0.88}

proc read_extracted {stage} {
    extract_parasitics -ext_model_file $::rcx_rules
    foreach {corner scale} $::rc_scale {
        adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
        write_spef $::build_dir/${stage}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/${stage}_$corner.spef
    }
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    puts "$stage: wrote $::build_dir/$stage.odb"
}

# Print the figures that every stage records
# Before placement the nets are unbuffered and slack means little, so those stages leave it out.
proc report_stage {stage {timing 1}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron / 1e6}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore] && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set cell_area [expr {$cell_area / 1e6}]
    set macro_area [expr {$macro_area / 1e6}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "%s: cell area %.4f mm2, macro area %.4f mm2, core %.4f mm2, utilization %.1f%%" \
        $stage $cell_area $macro_area $core_area $utilization]
    if {!$timing} return
    foreach corner {slow fast} {
        puts [format "%s: %s corner, setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" \
            $stage $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}
