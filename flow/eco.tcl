# Timing repair on the routed block
# The stage runs in rounds, each a session of its own: ECO_FROM names the database that a round reads and
# ECO_TO the one that it writes. A round repairs on placement estimates for its own changes, and run 13's single
# round lost 0.24 ns of setup and 0.1 ns of fast-corner hold once those wires were routed, so a second round
# repairs on the first round's extracted wires.
source flow/open.tcl
source flow/macro_diodes.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "routed"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
# The last round (ECO_FINISH=1) also routes antenna failures again, repairs the clock's fanout and leaf slew,
# and repairs hold with a wider margin.
set eco_finish [expr {[info exists ::env(ECO_FINISH)] && $::env(ECO_FINISH)}]
# ECO_SPEF_DIR names a folder of sign-off's extraction (*slow*.spef, *fast*.spef) for a round to time in place of
# the previous round's own; ECO_HOLD_MARGIN, ECO_SETUP_MARGIN and ECO_SLEW_MARGIN override the margins, and ECO_EXTRA and
# ECO_EXTRA_AFTER name scripts that a round sources ahead of timing repair and after it.
set eco_spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : ($eco_finish ? 0.12 : 0.05)}]
set eco_slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 25}]
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.02}]
proc eco_read_parasitics {} {
    foreach corner {slow fast} {
        if {$::eco_spef_dir eq ""} {
            set spef $::build_dir/${::eco_from}_$corner.spef
        } else {
            set spef [glob -directory $::eco_spef_dir *${corner}*.spef]
            if {[llength $spef] != 1} { error "eco: $::eco_spef_dir holds [llength $spef] SPEF files for the $corner corner" }
            set spef [lindex $spef 0]
        }
        read_spef -corner $corner $spef
    }
}
open_stage $eco_from 1
unset_dont_use sg13g2_antennanp
set block [ord::get_db_block]

# Time the routed wires
eco_read_parasitics
report_stage ${eco_to}_start

# Nets that still break an antenna rule are routed again from scratch
# Run 14's second round ended its antenna rounds with one net failing (ratio 466.51 against 200); routed
# again from scratch in a third round, it passed.
set antenna_nets {}
if {$eco_finish} {
    check_antennas -report_file $build_dir/${eco_to}_antennas_start.rpt
    set report [open $build_dir/${eco_to}_antennas_start.rpt]
    foreach line [split [read $report] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> name]} { lappend antenna_nets $name }
    }
    close $report
    puts "$eco_to: antenna nets to route again: $antenna_nets"
}

# Record the cells and connections before repair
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

# Repair slew and capacitance on global routes
# Against the extracted wires repair_design has no estimate for its own fixes (EST-0027), and run 9 kept 67 of
# its 103 misses. The failing nets detour up to four times their bounding box, which only a global route shows.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# A later round repairs on the extracted wires instead: the global routes that it reads back miss pins of
# cells that the previous round changed, and run 14's second round stopped there (RSZ-0074), also after
# routing every net globally again.
global_route -start_incremental
if {$eco_from eq "routed"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
    eco_read_parasitics
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# Repair setup and hold on the extracted wires
# The resizer goes back to placement estimates for its own changes, because updating the global routes of
# its moves stopped with GRT-0228 after the repair above.
estimate_parasitics -placement
eco_read_parasitics
# Clock fixes on the extracted wires, in the last round
if {$eco_finish} {
    source flow/eco_clock.tcl
}
if {[info exists ::env(ECO_EXTRA)]} {
    source $::env(ECO_EXTRA)
}
if {$eco_setup_margin > 0.02} {
    # Read the extraction again, since the cells that ECO_EXTRA inserts leave the timer on placement estimates for
    # every net (run 22's fifth round then read +0.011 ns where the extraction gave -0.017 ns). Add the margin to the
    # setup uncertainty for the repair, because repair_timing acts only on negative slack (RSZ-0098).
    eco_read_parasitics
    set_clock_uncertainty -setup [expr {0.260 + $eco_setup_margin}] [get_clocks {core_clk scan_clk}]
    repair_timing -setup -repair_tns 100
    set_clock_uncertainty -setup 0.260 [get_clocks {core_clk scan_clk}]
} else {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
}
# Each round lost about 0.08 ns of hold on an SRAM address pin once its own buffers were routed (run 14), so
# the last round repairs hold to 0.12 ns.
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
if {[info exists ::env(ECO_EXTRA_AFTER)]} {
    source $::env(ECO_EXTRA_AFTER)
}

# Protect macro nets that the repair split
join_macro_diodes macro_load_diode

# Legalize only new and resized cells
# Every other cell is locked, so the routed wires of its neighbours stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
report_macro_diodes $eco_to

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
foreach name $antenna_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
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
