# Clock tree and timing repair
source flow/open.tcl
open_stage placed
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Estimate clock wires as run 18's extraction found them at the slow corner
# Routed clock wires on Metal2 to Metal5 all measured 0.436 to 0.441 ohm/um, and 0.169 fF/um at nominal, which
# the slow corner scales by 1.12. The platform's clock value (2.5 ohm/um) is nearly six times that.
set_wire_rc -clock -resistance 4.4E-04 -capacitance 1.89E-04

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

# Buffer the scan clock at its port
# The port drives both clock muxes, and a port that switches needs a buffer of its own. buffer_ports leaves
# clock ports alone, and sign-off found scan_clk unbuffered in run 13.
set scan_clk_net [[$block findBTerm scan_clk] getNet]
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$scan_clk_net getName]] \
    -location [in_microns [$core_mux getLocation]] -buffer_name scan_clk_buffer -net_name scan_clk_buffered

# Clock buffer or gate placed by this stage, centred on a point given in microns
proc place_clock_cell {name master x y} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    $cell setLocation [expr {int($x * $::micron) - $width / 2}] [expr {int($y * $::micron) - $height / 2}]
    $cell setPlacementStatus PLACED
    return $cell
}

proc clock_buffer {name master x y input} {
    set cell [place_clock_cell $name $master $x $y]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $input
        }
    }
    return $cell
}

# Sort the core_clk sinks by enable and kind
# A sink is a register or macro clock pin, or a synthesized gate copy. The six mute gates on
# datapath_clock_enable form one enable class, the one on output_clock_enable another, and the registers on the
# mux output the free class. Gate copies (kind A) sit one gate delay ahead of their registers, so they get
# local trees apart from the registers (kind B), whose trees are delayed to match. Each macro (kind M) gets a
# net of its own, because the tree builder hangs a macro near the root of a shared tree.
proc sink_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($::micron)}] [expr {$y / double($::micron)}]]
}

proc sink_kind {iterm} {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} { return A }
    if {[[$inst getMaster] isBlock]} { return M }
    return B
}

set gate_pins {}
set enables {}
set sinks {}
foreach gate $mute_gates {
    set enable [[[$gate findITerm GATE] getNet] getName]
    dict lappend enables $enable $gate
    foreach pin {GATE SCE} {
        dict set gate_pins $enable $pin [[$gate findITerm $pin] getNet]
    }
    foreach iterm [input_loads [output_net $gate]] {
        lappend sinks [list $iterm $enable [sink_kind $iterm] {*}[sink_location $iterm]]
    }
}
foreach iterm [input_loads [output_net $core_mux]] {
    if {[lsearch -exact $mute_gates [$iterm getInst]] >= 0} continue
    lappend sinks [list $iterm free [sink_kind $iterm] {*}[sink_location $iterm]]
}
puts "cts: [llength $sinks] core_clk sinks below the mux, [dict size $enables] gate enables"

# Cut the sinks' bounding box into regions
# The middle macros (history, power and error) stand in two rows that block Metal1 to Metal4, so no vertical
# clock wire crosses them, and run 18's tree nets that spanned them were routed 1.5 to 4.8 times their length.
# The region rows therefore end at the macro rows: the lower macro row starts the second region row, the upper
# one ends the third, and the second and third meet midway between them. Four equal columns keep every region
# within about 520 by 290 um on this floorplan.
set xs [lmap sink $sinks {lindex $sink 3}]
set ys [lmap sink $sinks {lindex $sink 4}]
set left [tcl::mathfunc::min {*}$xs]
set right [tcl::mathfunc::max {*}$xs]
set bottom [tcl::mathfunc::min {*}$ys]
set top [tcl::mathfunc::max {*}$ys]
# Macros whose centre lies in the middle three fifths of the core count as middle macros, and the banks on the
# north and south edges do not.
set core [$block getCoreArea]
lassign [in_microns [list [$core yMin] [$core yMax]]] core_low core_high
set middle_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [in_microns [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMax]]] low high east
    set share [expr {(($low + $high) / 2 - $core_low) / ($core_high - $core_low)}]
    if {$share > 0.2 && $share < 0.8} { lappend middle_macros [list $low $high $east] }
}
set middle_y [expr {($core_low + $core_high) / 2}]
set lower [lmap macro $middle_macros {expr {[lindex $macro 1] < $middle_y ? $macro : [continue]}}]
set upper [lmap macro $middle_macros {expr {[lindex $macro 0] > $middle_y ? $macro : [continue]}}]
if {[llength $lower] == 0 || [llength $upper] == 0} {
    error "cts: expected a row of macros on each side of the sinks' middle, found [llength $lower] and [llength $upper]"
}
set lower_low [tcl::mathfunc::min {*}[lmap macro $lower {lindex $macro 0}]]
set lower_high [tcl::mathfunc::max {*}[lmap macro $lower {lindex $macro 1}]]
set upper_low [tcl::mathfunc::min {*}[lmap macro $upper {lindex $macro 0}]]
set upper_high [tcl::mathfunc::max {*}[lmap macro $upper {lindex $macro 1}]]
set row_edges [list $bottom $lower_low [expr {($lower_high + $upper_low) / 2}] $upper_high $top]
set columns 4
set rows 4
set column_width [expr {($right - $left) / $columns}]
set column_centres {}
for {set column 0} {$column < $columns} {incr column} {
    lappend column_centres [expr {$left + ($column + 0.5) * $column_width}]
}
set row_centres {}
for {set row 0} {$row < $rows} {incr row} {
    lappend row_centres [expr {([lindex $row_edges $row] + [lindex $row_edges [expr {$row + 1}]]) / 2}]
}
puts [format "cts: %d columns of %.0f um from %.0f um, rows at %s um" $columns $column_width $left \
    [join [lmap edge $row_edges {format %.0f $edge}] " "]]

set region_sinks {}
foreach sink $sinks {
    lassign $sink iterm enable kind x y
    set column [expr {min($columns - 1, int(($x - $left) / $column_width))}]
    set row 0
    while {$row < $rows - 1 && $y >= [lindex $row_edges [expr {$row + 1}]]} { incr row }
    dict lappend region_sinks [list $column $row] $sink
}

# Draw the clock spine and its branches
# The trunk drives the two vertical levels on a spine 250 um east of the middle macros, where no macro blocks a
# vertical wire. At 25 um, run 19 routed the spine's first net 1.9 times its length through the congested band
# beside the macros' pins. The horizontal level then runs on Metal5, which crosses the macros, to a point
# midway between two column centres, and drives the mute gates of both regions there. Left and right branches
# differ in length, and the balancing below takes up the difference. Every stage is an inverter, which takes
# about half a buffer's delay, and the four stages from the trunk to the gates keep the clock's sense.
set mux_net [output_net $core_mux]
foreach gate $mute_gates {
    [$gate findITerm CLK] disconnect
}
foreach sink $sinks {
    if {[lindex $sink 1] eq "free"} { [lindex $sink 0] disconnect }
}
set spine_x [expr {[tcl::mathfunc::max {*}[lmap macro $middle_macros {lindex $macro 2}]] + 250}]
set stage_cell sg13g2_inv_16
lassign [in_microns [$core_mux getLocation]] mux_x mux_y
set trunk [clock_buffer clock_trunk $stage_cell $mux_x $mux_y $mux_net]
set taps {}
foreach half {0 1} {
    set half_y [expr {([lindex $row_centres [expr {2 * $half}]] + [lindex $row_centres [expr {2 * $half + 1}]]) / 2}]
    set level_1 [clock_buffer clock_spine_$half $stage_cell $spine_x $half_y [output_net $trunk]]
    foreach row [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        set row_y [lindex $row_centres $row]
        set level_2 [clock_buffer clock_spine_row_$row $stage_cell $spine_x $row_y [output_net $level_1]]
        foreach side {0 1} {
            set side_x [expr {([lindex $column_centres [expr {2 * $side}]] + [lindex $column_centres [expr {2 * $side + 1}]]) / 2}]
            set level_3 [clock_buffer clock_spine_row_${row}_$side $stage_cell $side_x $row_y [output_net $level_2]]
            foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
                dict set taps [list $column $row] [list [output_net $level_3] [lindex $column_centres $column] $row_y]
            }
        }
    }
}
puts [format "cts: clock spine at %.0f um with %d taps" $spine_x [dict size $taps]]

# Give every region a mute gate for each enable found there
# The original gates are used first, then copies on the same enable and test-enable nets. Each gate, and the
# tap itself for the free class, drives one branch buffer for gate copies and one for registers and macros.
# The tree builder moves a net's driver to the centre of its sinks, so gates and branch buffers are held
# FIRM while it runs. Clock nets get plain names, because the tree builder finds no listed net whose name has
# escaped brackets.
set branches {}
set trees {}
set held {}
set copies 0

# Planned slow-corner offsets of the macros, as in the skew plan
# An early macro clock gains setup on the read path and hold on the macro inputs, which bind at slow.
set macro_offsets {
    RM_IHPSG13_1P_512x64_c2_bm_bist -0.30
    RM_IHPSG13_1P_256x48_c2_bm_bist -0.20
    RM_IHPSG13_1P_256x32_c2_bm_bist -0.20
}
set macro_branches {}
foreach region [lsort [dict keys $region_sinks]] {
    lassign $region column row
    lassign [dict get $taps $region] tap_net tap_x tap_y
    set classes {}
    foreach sink [dict get $region_sinks $region] {
        dict lappend classes [lindex $sink 1] $sink
    }
    foreach enable [lsort [dict keys $classes]] {
        if {$enable eq "free"} {
            set source $tap_net
            set base_x $tap_x
        } else {
            set originals [dict get $enables $enable]
            if {[llength $originals] > 0} {
                set gate [lindex $originals 0]
                dict set enables $enable [lrange $originals 1 end]
                $gate setLocation {*}[lmap value [list $tap_x $tap_y] {expr {int($value * $::micron)}}]
            } else {
                set gate [place_clock_cell clock_mute_gate_$copies sg13g2_slgcp_1 $tap_x $tap_y]
                foreach pin {GATE SCE} {
                    [$gate findITerm $pin] connect [dict get $gate_pins $enable $pin]
                }
                set gated [odb::dbNet_create $block clock_mute_gate_${copies}_net]
                $gated setSigType CLOCK
                [$gate findITerm GCLK] connect $gated
                incr copies
            }
            [$gate findITerm CLK] connect $tap_net
            lappend held $gate
            set source [output_net $gate]
            set base_x [expr {[[$gate getBBox] xMax] / double($micron)}]
        }
        set kinds {}
        set macros 0
        foreach sink [dict get $classes $enable] {
            set kind [lindex $sink 2]
            if {$kind eq "M"} { set kind M[incr macros] }
            dict lappend kinds $kind [lindex $sink 0]
        }

        set step 0
        foreach kind [lsort [dict keys $kinds]] {
            set name [format "clock_region_%d_%d_%s_%s" $column $row [string map {_clock_enable ""} $enable] $kind]
            set buffer [clock_buffer $name sg13g2_buf_8 [expr {$base_x + 3 + 6 * $step}] $tap_y $source]
            incr step
            set net [output_net $buffer]
            foreach iterm [dict get $kinds $kind] {
                $iterm disconnect
                $iterm connect $net
            }
            lappend held $buffer
            dict set branches [$net getName] [leaf_pins $net]
            lappend trees [$net getName]
            if {[string match M* $kind]} {
                set macro [[[lindex [dict get $kinds $kind] 0] getInst] getMaster]
                dict set macro_branches [$net getName] [dict get $macro_offsets [$macro getName]]
            }
        }
    }
}
foreach enable [dict keys $enables] {
    if {[llength [dict get $enables $enable]] > 0} {
        error "cts: [llength [dict get $enables $enable]] mute gates on $enable are left without a region"
    }
}
puts "cts: $copies mute gate copies, [llength $trees] local trees"

# Give the ring mux its branch buffer
set ring_loads [input_loads [output_net $ring_mux]]
set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [pin_of [lindex $ring_loads 0]]] \
    -load_pins [lmap iterm $ring_loads {pin_of $iterm}] -buffer_name clock_ring_branch -net_name clock_ring_branch_net]
set inst [sta::sta_to_db_inst $buffer]
$inst setLocation {*}[pin_centre [lmap iterm $ring_loads {pin_of $iterm}]]
set ring_branch [output_net $inst]
$ring_branch rename clock_ring_branch_net
lappend trees clock_ring_branch_net

detailed_placement
foreach inst $held {
    $inst setPlacementStatus FIRM
}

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
# The target is the arrival that 90% of the sinks reach, weighted by branch, so the few latest branches set no
# one's insertion. A macro's branch goes to the median register arrival plus its planned offset. A delay cell
# goes ahead of the branch buffer, chosen by the gap left, until every branch is within
# 50 ps of its goal. Six cells at most go on one branch.
proc sink_share {branches means share} {
    set weighted {}
    set count 0
    dict for {net mean} $means {
        set sinks [llength [dict get $branches $net]]
        lappend weighted [list $mean $sinks]
        incr count $sinks
    }
    set seen 0
    foreach item [lsort -real -index 0 $weighted] {
        incr seen [lindex $item 1]
        if {$seen >= $share * $count} { return [lindex $item 0] }
    }
    return [lindex [lsort -real -index 0 $weighted] end 0]
}

# Each cell's delay is as measured at the root of a branch at the slow corner.
set delays {sg13g2_dlygate4sd3_1 0.80 sg13g2_dlygate4sd1_1 0.50 sg13g2_buf_4 0.14 sg13g2_buf_2 0.06}
set padded 0
set counts {}
set means [branch_arrivals $branches]
set target [sink_share $branches $means 0.9]
puts [format "cts: balancing core_clk branches to %.3f ns at the slow corner" $target]
for {set round 0} {$round < 8} {incr round} {
    set means [branch_arrivals $branches]
    set changed 0
    set register_means [dict filter $means script {net mean} {expr {![dict exists $macro_branches $net]}}]
    set register_mean [sink_share $branches $register_means 0.5]
    dict for {net mean} $means {
        if {[dict exists $macro_branches $net]} {
            set gap [expr {$register_mean + [dict get $macro_branches $net] - $mean}]
        } else {
            set gap [expr {$target - $mean}]
        }
        if {$gap < 0.05} continue
        dict incr counts $net
        if {[dict get $counts $net] > 6} continue
        set cell ""
        foreach {master delay} $delays {
            if {$delay <= $gap} { set cell $master; break }
        }
        if {$cell eq ""} continue
        set branch_buffer ""
        foreach iterm [[$block findNet $net] getITerms] {
            if {[$iterm isOutputSignal]} { set branch_buffer [$iterm getInst] }
        }
        set input [pin_of [$branch_buffer findITerm A]]
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $input] -load_pins $input \
            -location [in_microns [$branch_buffer getLocation]] \
            -buffer_name clock_delay_$padded -net_name clock_delay_${padded}_net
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

# Delay the ring tree in shift mode to the core tree
# In shift mode scan_clk reaches both trees through their clock muxes. The ring tree is short (its mean arrival
# was 0.94 ns against the core tree's 2.23 ns at slow, routed, in run 21), and scan chain 0 holds the ring
# registers, so its end register sat 1.29 ns from the mean of the registers on port paths, over the 1.2 ns that
# sign-off allows. Delay cells go between the scan clock buffer and the ring mux's test input, which only shift
# mode uses, until the ring registers' mean scan_clk arrival is within 50 ps of the core registers' at slow.
# ring_clk in functional mode does not pass them.
proc scan_clk_means {} {
    set found [::clock_arrival::latencies [::clock_arrival::macros]]
    set ring [dict keys [dict get $found ring_clk]]
    set times {ring {} core {}}
    dict for {pin corners} [dict get $found scan_clk] {
        dict lappend times [expr {$pin in $ring ? "ring" : "core"}] $corners
    }
    set means {}
    foreach side {ring core} {
        if {[llength [dict get $times $side]] == 0} { error "cts: scan_clk reaches no $side register" }
        foreach corner {slow fast} {
            set values [lmap corners [dict get $times $side] {dict get $corners $corner}]
            dict set means $side $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]
        }
    }
    return $means
}
# The clock mux passes its test clock on A1 (clock_mux.sv).
set ring_test_iterm [$ring_mux findITerm A1]
if {$ring_test_iterm eq "NULL" || [$ring_test_iterm getNet] eq "NULL"} { error "cts: the ring mux has no test clock input" }
puts "cts: ring mux test input on [[$ring_test_iterm getNet] getName]"
set ring_test_pin [pin_of $ring_test_iterm]
set shift_delays 0
for {set round 0} {$round < 6} {incr round} {
    set means [scan_clk_means]
    set gap [expr {[dict get $means core slow] - [dict get $means ring slow]}]
    puts [format "cts: shift mode, ring mean %.3f ns, core mean %.3f ns at the slow corner" \
        [dict get $means ring slow] [dict get $means core slow]]
    set cell ""
    foreach {master delay} $delays {
        if {$delay <= $gap} { set cell $master; break }
    }
    if {$gap < 0.05 || $cell eq ""} break
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $ring_test_pin] -load_pins $ring_test_pin \
        -location [in_microns [$ring_mux getLocation]] \
        -buffer_name clock_shift_delay_$shift_delays -net_name clock_shift_delay_${shift_delays}_net
    incr shift_delays
    estimate_parasitics -placement
}
set means [scan_clk_means]
foreach corner {slow fast} {
    puts [format "cts: shift mode, %d delay cells, ring mean %.3f ns, core mean %.3f ns at the %s corner" $shift_delays \
        [dict get $means ring $corner] [dict get $means core $corner] $corner]
}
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
