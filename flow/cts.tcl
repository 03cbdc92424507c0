# Clock tree and timing repair
source flow/open.tcl
open_stage placed
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Estimate clock wires on Metal4 and Metal5
# The platform's clock resistance (2.5 ohm/um) is about that of Metal2, against 0.7 ohm/um on Metal4 and Metal5.
# The estimate holds only while routing keeps the clock trunks on those two layers.
set_wire_rc -clock -layers {Metal4 Metal5}

proc is_clock_gate {inst} {
    string match {sg13g2_*lgcp_1} [[$inst getMaster] getName]
}

proc input_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Separate registers, macros and clock gates on every gated net
# The tree builder pads every shallow branch to the deepest one, which put the free registers 1 ns behind the
# gated leaves. Registers and macros on nets of their own get trees of their own that can be delayed alone.
# The branch buffer is a size that the tree builder does not use, since it skips a net that one of its own drives.
# The nets are renamed first, because the tree builder finds no listed net whose name has escaped brackets.
# A gate with eight sinks or fewer gets a branch buffer too, since the tree builder leaves such a net to the gate.
set roots [list [$block findInst {u_core_clocks.root_mux.mux_cell}] [$block findInst {u_ring_clock.mux_cell}]]
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} { lappend roots $inst }
}
set branches {}
set trees {}
set split 0
set renamed 0
foreach driver $roots {
    set net [output_net $driver]
    $net rename clock_net_$renamed
    incr renamed
    set gates {}
    set kinds {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            lappend gates $iterm
        } else {
            dict lappend kinds [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}] $iterm
        }
    }
    if {[llength $gates] == 0 && [dict size $kinds] == 1 && [llength [lindex [dict values $kinds] 0]] > 8} {
        dict set branches [$net getName] [lmap iterm [lindex [dict values $kinds] 0] {pin_of $iterm}]
        lappend trees [$net getName]
        continue
    }
    dict for {kind sinks} $kinds {
        set name "clock_branch_$split"
        set location [$driver getLocation]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
            -load_pins [lmap iterm $sinks {pin_of $iterm}] \
            -location [list [expr {[lindex $location 0] / double($micron)}] [expr {[lindex $location 1] / double($micron)}]] \
            -buffer_name $name -net_name ${name}_net]
        set branch [output_net [sta::sta_to_db_inst $buffer]]
        $branch rename ${name}_net
        dict set branches ${name}_net [lmap iterm $sinks {pin_of $iterm}]
        lappend trees ${name}_net
        incr split
    }
    if {[llength $gates] + [dict size $kinds] > 8} { lappend trees [$net getName] }
}
puts "cts: $split branch buffers, [dict size $branches] branches, [llength $trees] nets to build"

# Build a tree on each listed net
# The Liberty fanout limit of 8 binds clock nets too, so leaf clusters hold at most eight sinks.
# The nets above (clock muxes, mute gates and their buffers) stay as placed, so nothing pads them.
# Trunk buffers stand 600 um apart. At 150 um the bank branch, which spans the die, had ten in series, and at 400 um
# the mean insertion was 80 ps longer.
clock_tree_synthesis \
    -clk_nets $trees \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -distance_between_buffers 600 \
    -repair_clock_nets
detailed_placement

# Split clock buffers that drive more than eight loads
# With trunk buffers 600 um apart, a small tree's root drives every leaf buffer of its branch directly.
# The loads go into strips by x and groups of eight by y, each behind a buffer at its centre.
set regrouped 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [lsearch -exact $trees [$net getName]] < 0 && ![string match clkbuf* [$inst getName]]} continue
    set loads [input_loads $net]
    if {[llength $loads] <= 8} continue
    set placed {}
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend placed [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set groups [expr {([llength $loads] + 7) / 8}]
    set strips [expr {int(ceil(sqrt($groups)))}]
    set per_strip [expr {int(ceil(double([llength $placed]) / $strips))}]
    set placed [lsort -integer -index 1 $placed]
    for {set first 0} {$first < [llength $placed]} {incr first $per_strip} {
        set strip [lsort -integer -index 2 [lrange $placed $first [expr {$first + $per_strip - 1}]]]
        for {set start 0} {$start < [llength $strip]} {incr start 8} {
            set group [lrange $strip $start [expr {$start + 7}]]
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]) / $micron}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]) / $micron}]
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
                -load_pins [lmap item $group {pin_of [lindex $item 0]}] -location [list $x $y] \
                -buffer_name clock_group_$regrouped -net_name clock_group_${regrouped}_net
            incr regrouped
        }
    }
}
puts "cts: $regrouped buffers added below clock buffers with more than eight loads"
detailed_placement

# Time the tree
set ::clock_tree_built 1
read_sdc constraints/tralee_ics_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean slow-corner arrival of each branch
proc branch_arrivals {branches} {
    sta::worst_slack_cmd max
    set means {}
    dict for {net pins} $branches {
        set times {}
        foreach pin $pins {
            dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
                if {[dict exists $corners slow]} { lappend times [dict get $corners slow] }
            }
        }
        if {[llength $times] == 0} { error "cts: branch $net has no clock arrival" }
        dict set means $net [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
    }
    return $means
}

# Delay early branches to the latest
# A delay cell goes between the branch's root driver and its tree, chosen by the gap left, until every
# branch is within 60 ps of the latest one. Four cells at most go on one branch.
set delays {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_4 0.10}
set padded 0
set counts {}
for {set round 0} {$round < 8} {incr round} {
    set means [branch_arrivals $branches]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set changed 0
    dict for {net mean} $means {
        set gap [expr {$target - $mean}]
        if {$gap < 0.06} continue
        dict incr counts $net
        if {[dict get $counts $net] > 4} continue
        set cell ""
        foreach {master delay} $delays {
            if {$delay <= $gap} { set cell $master; break }
        }
        if {$cell eq ""} continue
        set driver_inst ""
        foreach iterm [[$block findNet $net] getITerms] {
            if {[$iterm isOutputSignal]} { set driver_inst [$iterm getInst] }
        }
        set location [$driver_inst getLocation]
        insert_buffer -buffer_cell $cell -net [get_nets $net] \
            -location [list [expr {[lindex $location 0] / double($micron)}] [expr {[lindex $location 1] / double($micron)}]] \
            -buffer_name clock_delay_$padded -net_name clock_delay_${padded}_net
        # The branch keeps its name on the driver side, so the inserted cell drives a new net
        incr padded
        incr changed
    }
    estimate_parasitics -placement
    if {$changed == 0} break
}
set means [branch_arrivals $branches]
set target [tcl::mathfunc::max {*}[dict values $means]]
set earliest [tcl::mathfunc::min {*}[dict values $means]]
dict for {net mean} $means {
    puts [format "cts: branch %-24s %4d sinks, mean arrival %.3f ns at the slow corner" $net [llength [dict get $branches $net]] $mean]
}
puts [format "cts: %d delay cells, branch means %.3f to %.3f ns at the slow corner" $padded $earliest $target]
detailed_placement

report_stage clock_tree
report_clock_latency -clocks {core_clk ring_clk}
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
