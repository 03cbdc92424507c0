# Hand-off views
source flow/open.tcl
set_thread_count 4
set view $::env(VIEW)
set mode $::env(VIEW_MODE)
set views_dir $build_dir/views
file mkdir $views_dir

# Read the final database at one corner for a timing model
# A session with several corners writes the slow clock-to-output into the fast model, so each corner gets its own.
if {$view eq "model"} {
    set corner $::env(VIEW_CORNER)
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macro_names {
        read_lef [macro_view $macro lef]
    }
    read_liberty [dict get $cell_libs $corner]
    foreach macro $macro_names {
        read_liberty [macro_view $macro lib $corner]
    }
    read_db $build_dir/final.odb

    # Extract the wires with the interconnect scaling that sign-off uses at this corner
    # The functional session writes the corner's SPEF and the shift session reads it back.
    set spef $views_dir/${design}_$corner.spef
    if {$mode eq "func"} {
        extract_parasitics -ext_model_file $rcx_rules
        set scale [expr {[dict exists $rc_scale $corner] ? [dict get $rc_scale $corner] : 1.0}]
        adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
        write_spef $spef
    }
    read_spef $spef

    # Constrain the mode without port drivers
    # A driving cell on the clock port would add its own delay to every arc of the model.
    set source [open constraints/${design}_$mode.sdc]
    set text [regsub -all -line {^set_driving_cell .*$} [read $source] ""]
    close $source
    set undriven $build_dir/views_${mode}_${corner}_undriven.sdc
    set file [open $undriven w]
    puts $file $text
    close $file
    set ::clock_tree_built 1
    read_sdc $undriven
    file delete $undriven
    set_propagated_clock [all_clocks]

    # Print the mean register arrival that the port budgets count from
    foreach clock [all_clocks] {
        puts [format "views: %s mode, %s corner, %s mean arrival %.3f ns" $mode $corner [get_name $clock] [mean_clock_arrival $clock]]
    }

    # Write the model
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views_dir/${design}_${mode}_$corner.lib
    puts "views: wrote ${design}_${mode}_$corner.lib and read ${design}_$corner.spef"
}

# Read the final database at both sign-off corners for the constraints
if {$view eq "constraints"} {
    read_views
    read_db $build_dir/final.odb
    foreach corner {slow fast} {
        read_spef -corner $corner $views_dir/${design}_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/${design}_$mode.sdc
    set_propagated_clock [all_clocks]

    # Print the mean register arrival at both corners
    foreach clock [all_clocks] {
        foreach corner {slow fast} {
            puts [format "views: %s mode, %s corner, %s mean arrival %.3f ns" $mode $corner [get_name $clock] [mean_clock_arrival $clock $corner]]
        }
    }

    # Write the mode's constraints as timed on the routed block
    # Port delays refer to the register nearest the mean arrival at both corners.
    write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
    puts "views: wrote ${design}_$mode.sdc"
}

# Write the abstract and both netlists
# The cell Verilog models of the kit have no supply ports, so simulation and timing take the netlist without them.
if {$view eq "constraints" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog -remove_cells {sg13g2_fill_*} $views_dir/$design.v
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $views_dir/${design}_power.v
    puts "views: wrote $design.lef, $design.v and ${design}_power.v"
}
