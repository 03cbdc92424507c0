# Slew fixes on sign-off's extraction, for the fifth repair round
# Sourced by flow/eco.tcl (ECO_EXTRA) after sign-off's parasitics of the filled fourth-round database are read,
# ahead of timing repair; every net whose pins change is routed again with the rest of the round.
# - A data net whose driver sees 2.13 ns or more of slew at slow (85% of the 2.507 ns limit) gets an
#   sg13g2_buf_4 beside its driver. Run 16's fourth round left four pins over the limit, driven by o21ai cells
#   across 188 um; its repair_design, on extracted parasitics, changed none of them.
# - A register leaf net with more than 0.18 ns of clock-pin slew at slow has its loads split by location into
#   groups spanning at most 120 um, each behind an sg13g2_buf_8 at its centre. Run 16's three typical-corner
#   misses sat on one such net, whose seven registers lie up to 500 um apart.
# - Planned register leaves whose clock strays from the skew plan are corrected as in the fourth round
#   (flow/eco_offsets.tcl).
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

# Register group clock offsets, measured again on the extraction of the fourth round's routing
source flow/eco_offsets.tcl
correct_register_offsets $eco_to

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

