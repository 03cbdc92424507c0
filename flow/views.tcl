# Hand-off views
source flow/setup.tcl
set corner $::env(VIEW_CORNER)
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir
set_thread_count $threads

# Read the final database at one corner
# Each corner gets a session of its own, since a session with several corners writes the slow clock-to-output into the fast view.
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
extract_parasitics -ext_model_file $rcx_rules
set ::clock_tree_built 1

# Write the timing model from the functional constraints without port drivers
# A driving cell on the clock port would add its own delay to every arc of the model.
if {$view eq "model"} {
    set source [open constraints/${design}_func.sdc]
    set text [regsub -all -line {^set_driving_cell .*$} [read $source] ""]
    close $source
    set undriven $views_dir/${design}_func_undriven.sdc
    set file [open $undriven w]
    puts $file $text
    close $file
    read_sdc $undriven
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
    file delete $undriven
}

# Write each mode's constraints as timed on the routed block
if {$view in {func shift}} {
    read_sdc constraints/${design}_$view.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/${design}_$view.sdc
}

# Write the abstract, netlist and parasitics
if {$view eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $views_dir/$design.v
    write_spef $views_dir/$design.spef
}
puts "views: wrote the $view view at the $corner corner to $views_dir"
