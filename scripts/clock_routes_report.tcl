# Clock routes report

set classes {root spine tap {mute gate} region branch delay tree {gate copy} leaf}
set plan_file $::env(ROUTES_PLAN)

# Read both measurements
foreach step {estimate routed} {
    if {![file readable $output/$step.data]} {
        fail "no measurement $output/$step.data"
    }
    set handle [open $output/$step.data]
    set $step [read $handle]
    close $handle
}
lassign [dict get $estimate clock_rc] horizontal_r horizontal_c vertical_r vertical_c
set layer_rc [dict get $estimate layer_rc]

# Check that routing kept the clock netlist
set nets [dict get $routed nets]
set estimated_nets [dict get $estimate nets]
set changed {}
foreach name [lsort -unique [concat [dict keys $nets] [dict keys $estimated_nets]]] {
    if {![dict exists $nets $name] || ![dict exists $estimated_nets $name]} {
        lappend changed $name
        continue
    }
    foreach key {driver cell loads} {
        if {[dict get $nets $name $key] ne [dict get $estimated_nets $name $key]} { lappend changed $name }
    }
}
set diodes [tcl::mathop::+ {*}[lmap net [dict values $nets] {dict get $net diodes}]]
say [format "report: %d core_clk nets, %d differ between the two databases, %d antenna diodes added on them" \
    [dict size $nets] [llength [lsort -unique $changed]] $diodes]
if {[llength $changed] > 0} {
    fail "the clock netlist differs between the databases, such as [lrange [lsort -unique $changed] 0 2]"
}

# Sum a figure over a list of nets
proc total {step names args} {
    upvar #0 $step data
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [dict get [dict get $data nets] $name {*}$args]}]
    }
    return $sum
}
foreach class $classes {
    dict set members $class {}
}
dict for {name net} $nets {
    dict lappend members [dict get $net class] $name
}
dict set members total [dict keys $nets]

# Report lengths per class
say "report: lengths per class in um, estimate from the clock stage's Steiner trees, routed from the wires"
say [format "report: %-10s %5s %6s %9s %9s %9s %6s %6s  %-37s %6s" class nets sinks HPWL estimate routed r/est r/HPWL \
    "M1/M2/M3/M4/M5/TM1 (%)" "vias/net"]
foreach class [concat $classes total] {
    set names [dict get $members $class]
    if {[llength $names] == 0} continue
    set hpwl [total routed $names hpwl]
    set estimated [total estimate $names length]
    set length [total routed $names length]
    set split [lmap layer $layers {expr {100.0 * [total routed $names layers $layer] / max($length, 1e-9)}}]
    say [format "report: %-10s %5d %6d %9.0f %9.0f %9.0f %6.2f %6.2f  %-37s %6.1f" $class [llength $names] \
        [expr {int([total routed $names sinks])}] $hpwl $estimated $length [expr {$length / max($estimated, 1e-9)}] \
        [expr {$length / max($hpwl, 1e-9)}] [join [lmap share $split {format %.1f $share}] /] \
        [expr {[total routed $names vias] / [llength $names]}]]
}
set names [dict get $members total]
set metal2 [total routed $names layers Metal2]
say [format "report: Metal2 carries %.0f um of clock wire, %.0f um of it in runs over 20 um" $metal2 [total routed $names metal2_runs]]
set guide_total [tcl::mathop::+ {*}[lmap layer $layers {total routed $names guides $layer}]]
say "report: global-route guide length per layer (%): [join [lmap layer $layers {format %s\ %.1f $layer [expr {100.0 * [total routed $names guides $layer] / max($guide_total, 1e-9)}]}] {, }]"

# Find the detours and the macros they pass
# A net whose pins lie on both sides of a macro that blocks Metal1 to Metal4 cannot cross it on a vertical
# layer, so the router takes it round the macro or through a channel beside it.
set detoured {}
set extra 0.0
set extra_spanning 0.0
set spanning 0
foreach name $names {
    set net [dict get $nets $name]
    set length [dict get $net length]
    if {$length < 300 || $length < 1.5 * [dict get $net hpwl]} continue
    lassign [dict get $net box] left bottom right top
    set spanned {}
    dict for {macro box} [dict get $routed macros] {
        lassign $box macro_left macro_bottom macro_right macro_top
        if {$left < $macro_right && $right > $macro_left && $bottom < $macro_bottom && $top > $macro_top} { lappend spanned $macro }
    }
    lappend detoured $name
    set extra [expr {$extra + $length - [dict get $net hpwl]}]
    if {[llength $spanned] > 0} {
        incr spanning
        set extra_spanning [expr {$extra_spanning + $length - [dict get $net hpwl]}]
    }
    dict set nets $name spanned $spanned
}
say [format "report: %d nets routed over 300 um and 1.5 times their HPWL, %.0f um beyond HPWL, %d of them (%.0f um) with pins on both sides of a macro" \
    [llength $detoured] $extra $spanning $extra_spanning]

# Fit resistance and capacitance per um on each layer
# Each net gives one equation: its extracted total against its wire length on each layer (and its via
# count for resistance). Layers with under 1% of the wire are left out of the fit.
proc solve {rows columns} {
    set size [llength $columns]
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j <= $size} {incr j} { set matrix($i,$j) 0.0 }
    }
    foreach row $rows {
        set x [lrange $row 0 end-1]
        set y [lindex $row end]
        for {set i 0} {$i < $size} {incr i} {
            for {set j 0} {$j < $size} {incr j} {
                set matrix($i,$j) [expr {$matrix($i,$j) + [lindex $x $i] * [lindex $x $j]}]
            }
            set matrix($i,$size) [expr {$matrix($i,$size) + [lindex $x $i] * $y}]
        }
    }
    for {set i 0} {$i < $size} {incr i} {
        set pivot $i
        for {set k $i} {$k < $size} {incr k} {
            if {abs($matrix($k,$i)) > abs($matrix($pivot,$i))} { set pivot $k }
        }
        for {set j 0} {$j <= $size} {incr j} {
            set swap $matrix($i,$j)
            set matrix($i,$j) $matrix($pivot,$j)
            set matrix($pivot,$j) $swap
        }
        for {set k 0} {$k < $size} {incr k} {
            if {$k == $i} continue
            set factor [expr {$matrix($k,$i) / $matrix($i,$i)}]
            for {set j $i} {$j <= $size} {incr j} {
                set matrix($k,$j) [expr {$matrix($k,$j) - $factor * $matrix($i,$j)}]
            }
        }
    }
    set result {}
    for {set i 0} {$i < $size} {incr i} { lappend result [expr {$matrix($i,$size) / $matrix($i,$i)}] }
    return $result
}
set fitted {}
foreach layer $layers {
    if {[total routed $names layers $layer] > 0.01 * [total routed $names length]} { lappend fitted $layer }
}
set resistance_rows {}
set ground_rows {}
set coupling_rows {}
foreach name $names {
    set net [dict get $nets $name]
    set lengths [lmap layer $fitted {dict get $net layers $layer}]
    set parasitics [dict get $net parasitics]
    lappend resistance_rows [concat $lengths [dict get $net vias] [dict get $parasitics resistance]]
    lappend ground_rows [concat $lengths [expr {[dict get $parasitics ground] * 1e3}]]
    lappend coupling_rows [concat $lengths [expr {[dict get $parasitics coupling] * 1e3}]]
}
set resistance_fit [solve $resistance_rows [concat $fitted via]]
set ground_fit [solve $ground_rows $fitted]
set coupling_fit [solve $coupling_rows $fitted]
set total_r [total routed $names parasitics resistance]
set total_c [expr {1e3 * ([total routed $names parasitics ground] + [total routed $names parasitics coupling])}]
say [format "report: routed clock nets together: %.3f ohm/um and %.4f fF/um over their length, %.0f%% of it coupling, %.1f ohm a via" \
    [expr {$total_r / [total routed $names length]}] [expr {$total_c / [total routed $names length]}] \
    [expr {100e3 * [total routed $names parasitics coupling] / $total_c}] [lindex $resistance_fit end]]
say [format "report: %-9s %9s %9s %9s %9s   %9s %9s   %9s %9s" layer "R ohm/um" "Cg fF/um" "Cc fF/um" "C fF/um" \
    "est R" "est C" "layer R" "layer C"]
foreach layer $fitted resistance [lrange $resistance_fit 0 end-1] ground $ground_fit coupling $coupling_fit {
    set estimated [expr {$layer eq "Metal5" ? [list $horizontal_r $horizontal_c] : [list $vertical_r $vertical_c]}]
    set direction [expr {$layer in {Metal1 Metal3 Metal5} ? "H" : "V"}]
    say [format "report: %-9s %9.3f %9.4f %9.4f %9.4f   %9.3f %9.4f   %9.3f %9.4f" "$layer $direction" $resistance $ground $coupling \
        [expr {$ground + $coupling}] {*}[expr {$direction eq "H" ? [list $horizontal_r $horizontal_c] : [list $vertical_r $vertical_c]}] \
        {*}[dict get $layer_rc $layer]]
}
say "report: est R and C are the clock stage's values for that direction, layer R and C the layer values it reads"

# Delays of each net
# A net's stage is its driver's delay and the wire from the driver to each load, at the slow corner.
proc stage {step name load} {
    upvar #0 $step data
    set times [dict get $data times]
    set net [dict get $data nets $name]
    set out [lindex [dict get $times [dict get $net driver]] 0]
    set in [expr {[dict get $net input] eq "" ? $out : [lindex [dict get $times [dict get $net input]] 0]}]
    return [list [expr {$out - $in}] [expr {[lindex [dict get $times $load] 0] - $out}]]
}
foreach step {estimate routed} {
    set data [set $step]
    set wire_mean($step) {}
    set wire_max($step) {}
    dict for {name net} [dict get $data nets] {
        set delays [lmap load [dict get $net loads] {lindex [stage $step $name $load] 1}]
        dict set wire_mean($step) $name [expr {[tcl::mathop::+ {*}$delays] / max(1, [llength $delays])}]
        dict set wire_max($step) $name [tcl::mathfunc::max 0 {*}$delays]
        dict set cell_delay($step) $name [lindex [stage $step $name [lindex [dict get $net loads] 0]] 0]
        dict set slew($step) $name [lindex [dict get [dict get $data times] [dict get $net driver]] 1]
    }
}
say "report: stage delays per class at the slow corner, mean over nets (ns, fF, ns), estimate -> routed"
say [format "report: %-10s %17s %17s %17s %17s %17s" class "driver delay" "wire delay" "worst wire" "load" "driver slew"]
foreach class $classes {
    set names [dict get $members $class]
    if {[llength $names] == 0} continue
    set line [format "report: %-10s" $class]
    foreach figure {cell_delay wire_mean wire_max load_cap slew} {
        set values {}
        foreach step {estimate routed} {
            set sum 0.0
            foreach name $names {
                if {$figure eq "load_cap"} {
                    set sum [expr {$sum + [dict get [set $step] nets $name load_cap]}]
                } else {
                    set sum [expr {$sum + [dict get [set ${figure}($step)] $name]}]
                }
            }
            lappend values [expr {$sum / [llength $names]}]
        }
        append line [format " %7.3f -> %7.3f" {*}$values]
    }
    say $line
}

# Read the planned offsets
# Each row of the skew plan's offset table gives a group, its sink patterns and the slow-corner offset.
set handle [open $plan_file]
set rows {}
set inside 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s+\* - (.*)$} $line -> text]} {
        lappend rows [list [string trim $text]]
    } elseif {[regexp {^\s+- (.*)$} $line -> text] && [llength $rows] > 0} {
        lset rows end [concat [lindex $rows end] [list [string trim $text]]]
    } elseif {[regexp {^\.\. list-table} $line]} {
        if {[lrange [lindex $rows 0] 0 3] eq {Group Sinks {Slow (ns)} {Fast (ns)}}} break
        set rows {}
    }
}
close $handle
if {[lrange [lindex $rows 0] 0 3] ne {Group Sinks {Slow (ns)} {Fast (ns)}}} {
    fail "$plan_file has no offset table"
}
set groups {}
foreach row [lrange $rows 1 end] {
    set expressions {}
    foreach pattern [regexp -all -inline {``[^`]+``} [lindex $row 1]] {
        lappend expressions "^[string map {* .*} [regsub -all {[^A-Za-z0-9_*]} [string trim $pattern `] {\\&}]]\$"
    }
    lappend groups [list $expressions [lindex $row 2]]
}
set sink_names [dict get $routed sink_names]
set offsets {}
foreach pin [dict keys [dict get $routed sinks]] {
    set offset 0.0
    foreach group $groups {
        lassign $group expressions planned
        set matched 0
        foreach expression $expressions {
            if {[regexp $expression [dict get $sink_names $pin]]} { set matched 1 }
        }
        if {$matched} {
            set offset $planned
            break
        }
    }
    dict set offsets $pin $offset
}

# Path of each clock pin from the port
proc path_of {step pin} {
    upvar #0 $step data
    set path {}
    set name [dict get $data sinks $pin]
    while {$name ne ""} {
        set path [linsert $path 0 $name]
        set name [dict get $data nets $name parent]
    }
    return $path
}

# Split each pin's arrival into stages at both steps
set pins [dict keys [dict get $routed sinks]]
foreach pin $pins {
    set path [path_of routed $pin]
    set loads [concat [lmap name [lrange $path 1 end] {dict get $nets $name input}] [list $pin]]
    set stages {}
    foreach name $path load $loads {
        dict set stages $name [list {*}[stage estimate $name $load] {*}[stage routed $name $load]]
    }
    dict set paths $pin $stages
    foreach step {estimate routed} {
        set arrival [lindex [dict get [dict get [set $step] times] $pin] 0]
        dict set adjusted($step) $pin [expr {$arrival - [dict get $offsets $pin]}]
    }
}

# Report the spread at both steps
proc spread {values} {
    set sorted [lsort -real [dict values $values]]
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
        [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]]
}
foreach step {estimate routed} {
    set raw {}
    foreach pin $pins {
        dict set raw $pin [lindex [dict get [dict get [set $step] times] $pin] 0]
    }
    lassign [spread $raw] earliest latest raw_spread mean
    lassign [spread $adjusted($step)] earliest latest adjusted_spread
    set ordered [lsort -real -stride 2 -index 1 $adjusted($step)]
    say [format "report: %-8s %d clock pins, mean arrival %.3f ns, spread %.3f ns, outside offsets %.3f ns (%.3f at %s to %.3f at %s)" \
        $step [llength $pins] $mean $raw_spread $adjusted_spread $earliest [dict get $sink_names [lindex $ordered 0]] \
        $latest [dict get $sink_names [lindex $ordered end-1]]]
    set spread_of($step) $adjusted_spread
}
say [format "report: spread outside offsets grows by %.3f ns from the estimate to the routed tree" \
    [expr {$spread_of(routed) - $spread_of(estimate)}]]

# Take back one kind of delay growth and see what spread is left
# Each class's wire and driver delay is set back to its estimate in turn on every path, so the
# spread that remains shows how much of the growth that class carries.
say "report: routed spread outside offsets with one class set back to its estimate (ns)"
say [format "report: %-10s %8s %8s %8s   %8s %8s" class wire driver both "late" "early"]
set count [llength $pins]
set tail [expr {max(10, $count / 100)}]
set ordered [lmap {pin value} [lsort -real -stride 2 -index 1 $adjusted(routed)] {set pin}]
set early_pins [lrange $ordered 0 [expr {$tail - 1}]]
set late_pins [lrange $ordered end-[expr {$tail - 1}] end]
foreach class $classes {
    set figures {}
    foreach part {wire driver both} {
        set values {}
        foreach pin $pins {
            set value [dict get $adjusted(routed) $pin]
            dict for {name delays} [dict get $paths $pin] {
                if {[dict get $nets $name class] ne $class} continue
                lassign $delays cell_before wire_before cell_after wire_after
                if {$part ne "driver"} { set value [expr {$value - $wire_after + $wire_before}] }
                if {$part ne "wire"} { set value [expr {$value - $cell_after + $cell_before}] }
            }
            dict set values $pin $value
        }
        lappend figures [lindex [spread $values] 2]
    }
    foreach group [list $late_pins $early_pins] {
        set sum 0.0
        foreach pin $group {
            dict for {name delays} [dict get $paths $pin] {
                if {[dict get $nets $name class] ne $class} continue
                lassign $delays cell_before wire_before cell_after wire_after
                set sum [expr {$sum + $cell_after + $wire_after - $cell_before - $wire_before}]
            }
        }
        lappend figures [expr {$sum / [llength $group]}]
    }
    say [format "report: %-10s %8.3f %8.3f %8.3f   %+8.3f %+8.3f" $class {*}$figures]
}
say "report: late and early give the mean growth of that class's stages on the latest and earliest $tail pins"

# Show the latest and earliest routed pins stage by stage
foreach pin [list [lindex $ordered end] [lindex $ordered 0]] {
    say [format "report: path to %s, arrival %.3f -> %.3f ns" [dict get $sink_names $pin] \
        [lindex [dict get [dict get $estimate times] $pin] 0] [lindex [dict get [dict get $routed times] $pin] 0]]
    dict for {name delays} [dict get $paths $pin] {
        set net [dict get $nets $name]
        lassign $delays cell_before wire_before cell_after wire_after
        say [format "report:   %-10s %-16s HPWL %5.0f, %5.0f -> %5.0f um  driver %.3f -> %.3f  wire %.3f -> %.3f ns  M2/M3/M4/M5 %s um  %s" \
            [dict get $net class] [dict get $net cell] [dict get $net hpwl] [dict get $estimated_nets $name length] [dict get $net length] \
            $cell_before $cell_after $wire_before $wire_after \
            [join [lmap layer {Metal2 Metal3 Metal4 Metal5} {format %.0f [dict get $net layers $layer]}] /] $name]
    }
}

# List the nets whose stage grew most
say "report: nets whose worst stage grew most (driver and wire to the latest load, ns)"
set growth {}
dict for {name net} $nets {
    set worst 0.0
    foreach load [dict get $net loads] {
        lassign [stage estimate $name $load] cell_before wire_before
        lassign [stage routed $name $load] cell_after wire_after
        set worst [expr {max($worst, $cell_after + $wire_after - $cell_before - $wire_before)}]
    }
    lappend growth [list $name $worst]
}
foreach item [lrange [lsort -real -decreasing -index 1 $growth] 0 9] {
    lassign $item name worst
    set net [dict get $nets $name]
    say [format "report:   %+.3f  %-10s %-16s fanout %d, HPWL %5.0f, %5.0f -> %5.0f um, M2/M3/M4/M5 %s um, %s" $worst [dict get $net class] \
        [dict get $net cell] [llength [dict get $net loads]] [dict get $net hpwl] [dict get $estimated_nets $name length] [dict get $net length] \
        [join [lmap layer {Metal2 Metal3 Metal4 Metal5} {format %.0f [dict get $net layers $layer]}] /] $name]
    if {[dict exists $net spanned] && [llength [dict get $net spanned]] > 0} {
        say "report:            pins on both sides of [join [dict get $net spanned] {, }]"
    }
}
say "report: PASS"
