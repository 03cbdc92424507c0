# Routing
source flow/open.tcl
source flow/macro_diodes.tcl
open_stage cts 1
unset_dont_use sg13g2_antennanp

# Take the clock tree's non-default rules off
# Antenna repair stops with GRT-0183 (heap underflow) on a clock net that keeps its rule.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Join the macro clock pins' diodes to the tree
join_macro_diodes macro_load_diode
detailed_placement
global_connect
report_macro_diodes cts

# Route globally on Metal2 to Metal5
# Lower capacity on Metal2 and Metal3 keeps pin access open and roughly halves detailed routing time.
# Clock nets start on Metal3, so that their long runs take Metal4 and Metal5 as the clock tree stage estimated
# and none crosses the block on Metal2, which has four times the resistance.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose

# Repair timing on global-route parasitics
estimate_parasitics -global_routing
report_stage global_route
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# Repair what hold buffers broke
# A hold buffer on a macro input can exceed its 0.595 ns transition limit.
repair_design -slew_margin 25 -cap_margin 25
global_route -start_incremental
join_macro_diodes macro_load_diode
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt

# Repair antennas with diodes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
report_macro_diodes route

# Route in detail
detailed_route \
    -output_drc $build_dir/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# Repair the antennas that detailed routing leaves, then route the touched nets again
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $build_dir/route_antennas.rpt

# Save before extraction, which drops the router's patches from the database
save_stage routed
read_extracted routed
report_stage routed
