# Slew fixes on sign-off's extraction, for the fifth repair round
# Sourced by flow/eco.tcl (ECO_EXTRA) after sign-off's parasitics of the filled fourth-round database are read,
# ahead of timing repair; every net whose pins change is routed again with the rest of the round.
# - A data net whose driver sees 2.13 ns or more of slew at slow (85% of the 2.507 ns limit) gets an
#   sg13g2_buf_4 beside its driver. Run 16's fourth round left four pins over the limit, driven by o21ai cells
#   across 188 um; its repair_design, on extracted parasitics, changed none of them.
# - A register leaf net with more than 0.18 ns of clock-pin slew at slow has its loads split by location into
#   groups spanning at most 120 um, each behind an sg13g2_buf_8 at its centre. Run 16's three typical-corner
#   misses sat on one such net, whose seven registers lie up to 500 um apart.
set micron [$block getDbUnitsPerMicron]
proc close_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc close_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? $iterm : [continue]}}
}
proc close_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
sta::worst_slack_cmd max

# Data slew
set fixed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [close_driver $net]
    if {$driver eq ""} continue
    set pin [close_pin $driver]
    if {[sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < 2.13} continue
    set loads [close_loads $net]
    if {[llength $loads] == 0} continue
    set box [[$driver getInst] getBBox]
    set name ${eco_to}_slew_$fixed
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins [lmap i $loads {close_pin $i}] \
        -location [list [expr {[$box xMax] / double($micron)}] [expr {[$box yMin] / double($micron)}]] -buffer_name $name -net_name ${name}_net
    puts [format "$eco_to: %s slew %.3f ns at slow, buffer %s beside it" [get_full_name $pin] $slew $name]
    incr fixed
}
puts "$eco_to: $fixed slew buffers"

# Clock leaf nets: split by location
proc close_groups {iterms} {
    set placed {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend placed [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [close_bisect $placed]
}
proc close_bisect {placed} {
    set xs [lmap p $placed {lindex $p 1}]
    set ys [lmap p $placed {lindex $p 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $placed] == 1 || $width + $height <= 120 * $::micron} { return [list [lmap p $placed {lindex $p 0}]] }
    set placed [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $placed]
    set cut [expr {([llength $placed] + 1) / 2}]
    return [concat [close_bisect [lrange $placed 0 [expr {$cut - 1}]]] [close_bisect [lrange $placed $cut end]]]
}
set split 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver [close_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set loads [close_loads $net]
    if {[llength $loads] < 2 || ![sta::is_clock [close_pin [lindex $loads 0]]]} continue
    set leaf 1
    foreach iterm $loads { if {[regexp {^sg13g2_(buf_|dlygate|s?lgcp_)} [[[$iterm getInst] getMaster] getName]] || [[[$iterm getInst] getMaster] isBlock]} { set leaf 0 } }
    if {!$leaf} continue
    set slews [lmap iterm $loads {get_property [close_pin $iterm] slew_max}]
    if {[tcl::mathfunc::max {*}$slews] <= 0.18} continue
    set groups [close_groups $loads]
    if {[llength $groups] < 2} continue
    foreach group $groups {
        set x 0.0; set y 0.0
        foreach iterm $group {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set n [llength $group]
        set name ${eco_to}_leaf_split_$split
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins [lmap i $group {close_pin $i}] \
            -location [list [expr {$x / $n / $micron}] [expr {$y / $n / $micron}]] -buffer_name $name -net_name ${name}_net
        incr split
    }
    puts [format "$eco_to: leaf net %s, %d loads in %d groups, worst slew %.3f ns" [$net getName] [llength $loads] [llength $groups] [tcl::mathfunc::max {*}$slews]]
}
puts "$eco_to: $split leaf split buffers"

# Macro clock offsets
# Routing moved u_history_1's clock 0.205 ns late of its planned offset in run 22, over the skew plan's 0.15 ns,
# although the clock stage had balanced it. Each macro more than 0.08 ns late of its offset at slow (midway
# arrival less the mean flip-flop arrival) loses delay cells from its branch, chosen by their measured delays, and
# one more than 0.08 ns early gains a buffer ahead of its branch buffer (sg13g2_buf_4 measured 0.17 to 0.19 ns there,
# so it goes in only beyond 0.2 ns).
set macro_offsets {
    RM_IHPSG13_1P_512x64_c2_bm_bist -0.30
    RM_IHPSG13_1P_256x48_c2_bm_bist -0.20
    RM_IHPSG13_1P_256x32_c2_bm_bist -0.20
}
proc close_arrival {pin} {
    expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow] * 1e9}
}
set flop_mean [mean_clock_arrival core_clk slow]
set removed 0
set added 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_offsets $master]} continue
    set clock_pin [close_pin [$inst findITerm A_CLK]]
    set error [expr {[close_arrival $clock_pin] - $flop_mean - [dict get $macro_offsets $master]}]
    set branch [[close_driver [[$inst findITerm A_CLK] getNet]] getInst]
    puts [format "$eco_to: %s clock offset error %+.3f ns at slow, branch buffer %s" [$inst getName] $error [$branch getName]]

    # Late: take delay cells out of the branch
    if {$error > 0.08} {
        set delays {}
        set cell $branch
        while 1 {
            set input_net [[$cell findITerm A] getNet]
            set driver [close_driver $input_net]
            if {$driver eq "" || ![string match clock_delay_* [[$driver getInst] getName]]} break
            if {[llength [close_loads $input_net]] != 1} break
            set cell [$driver getInst]
            set input [close_pin [$cell findITerm A]]
            set output [close_pin $driver]
            lappend delays [list $cell [expr {[close_arrival $output] - [close_arrival $input]}]]
        }
        set left $error
        foreach item [lsort -real -decreasing -index 1 $delays] {
            lassign $item cell delay
            if {$delay > $left + 0.03} continue
            set input_net [[$cell findITerm A] getNet]
            set output_net [[$cell findITerm X] getNet]
            puts [format "$eco_to: %s removed from the branch, %.3f ns" [$cell getName] $delay]
            odb::dbInst_destroy $cell
            foreach iterm [$output_net getITerms] {
                $iterm disconnect
                $iterm connect $input_net
            }
            odb::dbNet_destroy $output_net
            set left [expr {$left - $delay}]
            incr removed
            if {$left < 0.05} break
        }
    }

    # Early: delay the branch buffer
    if {$error < -0.08} {
        set name ${eco_to}_macro_delay_$added
        set input [close_pin [$branch findITerm A]]
        insert_buffer -buffer_cell [expr {$error < -0.2 ? "sg13g2_buf_4" : "sg13g2_buf_2"}] -net [get_nets -of_objects $input] \
            -load_pins $input -location [lmap value [$branch getLocation] {expr {$value / double($micron)}}] \
            -buffer_name $name -net_name ${name}_net
        puts "$eco_to: $name ahead of [$branch getName]"
        incr added
    }
}
puts "$eco_to: $removed delay cells removed from macro branches, $added added"
