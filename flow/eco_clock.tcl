# Clock fixes on the routed wires, for the repair stage's last round
# Sourced by flow/eco.tcl after the extracted parasitics are read, ahead of timing repair, so that the repair
# times the changed clock; the new cells and every net whose pins change are routed again with the rest.
# - A tree buffer with more than eight loads (antenna diodes aside) has them halved by location behind
#   sg13g2_buf_16 cells until each drives eight or fewer. Run 14's clock stage left three roots with 12 to 15.
# - A buffer-driven leaf net whose loads are register or macro clock pins, with more than 0.18 ns of slew at
#   slow on one of them, gets an sg13g2_buf_8 at the centre of its loads over 0.13 ns. Run 14 had ten clock
#   pins over 150 ps at typ on two such nets.
set micron [$block getDbUnitsPerMicron]

proc clock_fix_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc clock_fix_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? $iterm : [continue]}}
}
proc clock_fix_centre {iterms} {
    set x 0.0; set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
proc clock_fix_bisect {iterms size} {
    if {[llength $iterms] <= $size} { return [list $iterms] }
    set placed {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend placed [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap p $placed {lindex $p 1}]
    set ys [lmap p $placed {lindex $p 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]
    set cut [expr {([llength $placed] + 1) / 2}]
    return [concat [clock_fix_bisect [lmap p [lrange $placed 0 [expr {$cut - 1}]] {lindex $p 0}] $size] \
        [clock_fix_bisect [lmap p [lrange $placed $cut end] {lindex $p 0}] $size]]
}

sta::worst_slack_cmd max
set split 0
set repeated 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set loads [clock_fix_loads $net]
    if {[llength $loads] == 0 || ![sta::is_clock [clock_fix_pin [lindex $loads 0]]]} continue
    # Fanout over eight: halve the loads behind buffers
    if {[llength $loads] > 8} {
        foreach group [clock_fix_bisect $loads 8] {
            lassign [clock_fix_centre $group] x y
            insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins [lmap i $group {clock_fix_pin $i}] \
                -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name ${eco_to}_clock_split_$split -net_name ${eco_to}_clock_split_${split}_net
            incr split
        }
        puts "$eco_to: fanout split on [$net getName], [llength $loads] loads"
        continue
    }
    # Leaf nets: far register or macro clock pins over 0.18 ns of slew at slow get a buffer at their centre
    set leaf 1
    foreach iterm $loads { if {[regexp {^sg13g2_(buf_|dlygate|s?lgcp_)} [[[$iterm getInst] getMaster] getName]]} { set leaf 0 } }
    if {!$leaf} continue
    set slews [lmap iterm $loads {get_property [clock_fix_pin $iterm] slew_max}]
    if {[tcl::mathfunc::max {*}$slews] <= 0.18} continue
    set far {}
    foreach iterm $loads slew $slews { if {$slew > 0.13} { lappend far $iterm } }
    lassign [clock_fix_centre $far] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins [lmap i $far {clock_fix_pin $i}] \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name ${eco_to}_clock_leaf_$repeated -net_name ${eco_to}_clock_leaf_${repeated}_net
    puts [format "$eco_to: leaf buffer on %s, %d of %d loads, worst slew %.3f ns" [$net getName] [llength $far] [llength $loads] [tcl::mathfunc::max {*}$slews]]
    incr repeated
}
puts "$eco_to: $split split buffers, $repeated leaf buffers"
