# Clock tree and timing repair
source flow/open.tcl
open_stage placed

# Estimate clock wires on Metal4 and Metal5
# The platform's clock resistance (2.5 ohm/um) is about that of Metal2, against 0.7 ohm/um on Metal4 and Metal5.
# The estimate holds only while routing keeps the clock trunks on those two layers.
set_wire_rc -clock -layers {Metal4 Metal5}

# Build the clock trees
# The Liberty fanout limit of 8 binds clock nets too, so leaf clusters hold at most eight sinks.
# The tree starts behind the clock muxes and passes through the mute gates that the RTL places.
# A leaf cluster of 100 um takes the 798 sinks of the largest gate into 110 clusters, where 60 um made 120.
# Trunk buffers stand 250 um apart, where 100 um put two or three buffers into each upper H-tree level.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -distance_between_buffers 250 \
    -repair_clock_nets
detailed_placement

# Time the ports against the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/tralee_ics_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage clock_tree
foreach corner {slow fast} {
    puts [format "cts: mean core_clk insertion %.3f ns at the %s corner" [mean_clock_arrival core_clk $corner] $corner]
}

# Repair setup at the slow corner and hold at both corners
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

report_stage cts
save_stage cts
