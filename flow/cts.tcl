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

# Sort loads into compact groups of six or fewer
# Each set is halved at its median across its longer side until it holds six or fewer within 60 um. A cut that
# kept the first half a multiple of eight, with no limit on the spread, left single registers 180 to 250 um
# from their group in run 13, and a gate copy driving eight registers gave clock-pin slews over 150 ps at the
# typical corner.
proc location_groups {iterms} {
    set placed {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend placed [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [bisect $placed]
}

proc bisect {placed} {
    set count [llength $placed]
    set xs [lmap item $placed {lindex $item 1}]
    set ys [lmap item $placed {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || ($count <= 6 && $width + $height <= 60 * $::micron)} { return [list $placed] }
    set placed [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $placed]
    set cut [expr {($count + 1) / 2}]
    return [concat [bisect [lrange $placed 0 [expr {$cut - 1}]]] [bisect [lrange $placed $cut end]]]
}

# Sort loads into groups of at most SIZE by halving at the median, with no limit on the spread
proc count_groups {iterms size} {
    set placed {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend placed [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [bisect_count $placed $size]
}

proc bisect_count {placed size} {
    set count [llength $placed]
    if {$count <= $size} { return [list $placed] }
    set xs [lmap item $placed {lindex $item 1}]
    set ys [lmap item $placed {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set placed [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $placed]
    set cut [expr {($count + 1) / 2}]
    return [concat [bisect_count [lrange $placed 0 [expr {$cut - 1}]] $size] \
        [bisect_count [lrange $placed $cut end] $size]]
}

proc group_centre {group} {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    return [list $x $y]
}

# Find the mute gates
# Every other gate came from synthesis.
set core_mux [$block findInst {u_core_clocks.root_mux.mux_cell}]
set ring_mux [$block findInst {u_ring_clock.mux_cell}]
set mute_gates {}
foreach inst [$block getInsts] {
    if {[string match {u_core_clocks.gate*mute_gate.gate_cell} [$inst getName]]} { lappend mute_gates $inst }
}
puts "cts: [llength $mute_gates] mute gates"

# Clone synthesized gates down to the leaves
# A synthesized gate above a subtree is clocked about 1.3 ns before its registers, and its enable loses that time.
# Each gate is copied until every copy drives at most six registers, and each copy is placed among its own
# registers. The copies then stand at the leaf level of the mute gate's tree, a gate delay ahead of their registers.
set cloned 0
set synthesized 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || [lsearch -exact $mute_gates $inst] >= 0} continue
    incr synthesized
    set gated_net [output_net $inst]
    set groups [location_groups [input_loads $gated_net]]
    lassign [group_centre [lindex $groups 0]] x y
    $inst setLocation $x $y
    foreach group [lrange $groups 1 end] {
        set name [$inst getName]_copy_$cloned
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        foreach pin {CLK GATE SCE} {
            set pin_net [[$inst findITerm $pin] getNet]
            if {$pin_net ne "NULL"} { [$copy findITerm $pin] connect $pin_net }
        }
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [group_centre $group] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr cloned
    }
}
detailed_placement
puts "cts: $synthesized synthesized clock gates, $cloned copies added"

# Register and macro clock pins below a net, through gates
proc leaf_pins {net} {
    set pins {}
    foreach iterm [input_loads $net] {
        if {[is_clock_gate [$iterm getInst]]} {
            lappend pins {*}[leaf_pins [output_net [$iterm getInst]]]
        } else {
            lappend pins [pin_of $iterm]
        }
    }
    return $pins
}

# Centre of a set of clock pins, in database units
proc pin_centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {int($x / [llength $pins])}] [expr {int($y / [llength $pins])}]]
}

proc in_microns {location} {
    lmap value $location {expr {$value / double($::micron)}}
}

# Place the mute gates at the centre of the core_clk sinks
# Buffer the scan clock at its port
# The port drives both clock muxes, and a port that switches needs a buffer of its own. buffer_ports leaves
# clock ports alone, and sign-off found scan_clk unbuffered in run 13.
set scan_clk_net [[$block findBTerm scan_clk] getNet]
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$scan_clk_net getName]] \
    -location [in_microns [$core_mux getLocation]] -buffer_name scan_clk_buffer -net_name scan_clk_buffered

# The mux stays beside the clock port and drives one trunk buffer beside it, which carries the clock to the
# gates. The gates stand in a row there, every tree starts at the centre, and the mux drives no long wire.
set centre [pin_centre [leaf_pins [output_net $core_mux]]]
set offset 0
foreach gate $mute_gates {
    $gate setLocation [expr {[lindex $centre 0] + $offset}] [lindex $centre 1]
    incr offset [expr {12 * $micron}]
}
detailed_placement

set trunk [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [pin_of [$core_mux findITerm X]]] \
    -location [in_microns [$core_mux getLocation]] -buffer_name clock_trunk -net_name clock_trunk_net]
set trunk_net [output_net [sta::sta_to_db_inst $trunk]]
set free {}
foreach iterm [input_loads $trunk_net] {
    if {[lsearch -exact $mute_gates [$iterm getInst]] < 0} { lappend free $iterm }
}
set spoke [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$trunk_net getName]] \
    -load_pins [lmap iterm $free {pin_of $iterm}] -buffer_name clock_spoke -net_name clock_spoke_net]
set free_spoke [sta::sta_to_db_inst $spoke]
$free_spoke setLocation {*}$centre
detailed_placement
puts [format "cts: mute gates at %.1f %.1f um, the centre of the core_clk sinks" {*}[in_microns $centre]]

# Give every mute gate and the free registers of each mux a branch buffer
# A gate's output is weak, so its branch buffer abuts it and drives the way out to the tree. The tree builder
# moves a net's driver to the centre of the sinks, so gate and buffer are held FIRM while it runs. The branch
# buffer is a size that the tree builder does not use, since it skips a net that one of its own drives. Clock
# nets are renamed, because the tree builder finds no listed net whose name has escaped brackets.
set branches {}
set trees {}
set held {}
set split 0
foreach driver [concat [list $free_spoke $ring_mux] $mute_gates] {
    set net [output_net $driver]
    set loads [input_loads $net]
    set name "clock_branch_$split"
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [pin_of [lindex $loads 0]]] \
        -load_pins [lmap iterm $loads {pin_of $iterm}] -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $buffer]
    if {[lsearch -exact $mute_gates $driver] >= 0} {
        $inst setLocation [[$driver getBBox] xMax] [[$driver getBBox] yMin]
        $inst setOrient [$driver getOrient]
        lappend held $driver $inst
    } else {
        $inst setLocation {*}[pin_centre [lmap iterm $loads {pin_of $iterm}]]
    }
    set branch [output_net $inst]
    $branch rename ${name}_net
    if {$driver ne $ring_mux} {
        dict set branches ${name}_net [leaf_pins $branch]
    }
    lappend trees ${name}_net
    incr split
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus FIRM
}
puts "cts: $split branch buffers, [llength $trees] nets to build"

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
foreach inst $held {
    $inst setPlacementStatus PLACED
}
detailed_placement

# Split clock buffers that drive more than eight loads
# With trunk buffers 600 um apart, a small tree's root drives every leaf buffer of its branch directly.
# Each compact group of loads goes behind a buffer at its centre. Where that leaves the buffer more than eight
# groups (15 in run 14, which sign-off's fanout item failed), the group buffers are halved again by count and
# location behind buffers of their own, until the buffer drives eight or fewer.
set regrouped 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [lsearch -exact $trees [$net getName]] < 0 && ![string match clkbuf* [$inst getName]]} continue
    set loads [input_loads $net]
    if {[llength $loads] <= 8} continue
    set groups [location_groups $loads]
    set cell sg13g2_buf_8
    while {[llength $groups] > 1} {
        foreach group $groups {
            if {[llength $group] == 1 && $cell ne "sg13g2_buf_8"} continue
            lassign [group_centre $group] x y
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
                -load_pins [lmap item $group {pin_of [lindex $item 0]}] \
                -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
                -buffer_name clock_group_$regrouped -net_name clock_group_${regrouped}_net
            incr regrouped
        }
        set loads [input_loads $net]
        if {[llength $loads] <= 8} break
        set groups [count_groups $loads 8]
        set cell sg13g2_buf_16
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

# Delay early branches to the target
# The target is the mean arrival of all core_clk sinks, so the deepest branch sets no one's insertion.
# A delay cell goes between the branch's root driver and its tree, chosen by the gap left, until every
# branch is within 60 ps of the target. Four cells at most go on one branch.
proc sink_mean {branches means} {
    set total 0.0
    set count 0
    dict for {net mean} $means {
        set sinks [llength [dict get $branches $net]]
        set total [expr {$total + $mean * $sinks}]
        incr count $sinks
    }
    return [expr {$total / $count}]
}

# Each cell's delay is as measured at the root of a branch at the slow corner.
set delays {sg13g2_dlygate4sd3_1 0.80 sg13g2_dlygate4sd1_1 0.50 sg13g2_buf_4 0.14}
set padded 0
set counts {}
set means [branch_arrivals $branches]
set target [sink_mean $branches $means]
puts [format "cts: balancing core_clk branches to %.3f ns at the slow corner" $target]
for {set round 0} {$round < 8} {incr round} {
    set means [branch_arrivals $branches]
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
set latest [tcl::mathfunc::max {*}[dict values $means]]
set earliest [tcl::mathfunc::min {*}[dict values $means]]
dict for {net mean} $means {
    puts [format "cts: branch %-24s %4d sinks, mean arrival %.3f ns at the slow corner" $net [llength [dict get $branches $net]] $mean]
}
puts [format "cts: %d delay cells, branch means %.3f to %.3f ns at the slow corner" $padded $earliest $latest]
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
repair_design
detailed_placement
check_placement -verbose
global_connect

report_stage cts
save_stage cts
