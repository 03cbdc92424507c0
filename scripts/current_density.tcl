# Signal wire current density check

source flow/setup.tcl
set_thread_count 2

set database $::env(CHECK_DB)
set output $::env(CHECK_OUT)
set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : ""}]
set limit_scale [expr {[info exists ::env(CHECK_LIMIT_SCALE)] ? $::env(CHECK_LIMIT_SCALE) : 1.0}]
set clock_activity 1.0
set data_activity 0.5
set spine_cell sg13g2_inv_16
set start [clock seconds]

proc fail {message} {
    puts "current-check: FAIL, $message"
    exit 1
}

proc say {message} {
    puts "current-check: $message"
    flush stdout
}

# Read the average current limits of the kit
# The LEF grammar gives cut layers in mA per square micron, but the kit's values are per cut (0.4 mA on a
# 0.19 um Via1 cut), so they are read that way.
if {![file readable $tech_lef]} {
    fail "cannot read $tech_lef"
}
set handle [open $tech_lef]
set lef_lines [split [read $handle] "\n"]
close $handle
set limits [dict create]
set layer_types [dict create]
set layer ""
foreach line $lef_lines {
    set text [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^LAYER\s+(\S+)$} $text -> name]} {
        set layer $name
        continue
    }
    if {$layer eq ""} continue
    if {$text eq "END $layer"} {
        set layer ""
    } elseif {[regexp {^TYPE\s+(\S+)\s*;$} $text -> type]} {
        dict set layer_types $layer $type
    } elseif {[regexp {^DCCURRENTDENSITY\s} $text]} {
        if {![regexp {^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$} $text -> value] || ![string is double -strict $value]} {
            fail "unparsed current limit of $layer in $tech_lef: $text"
        }
        dict set limits $layer [expr {$value * $limit_scale}]
    }
}
if {[dict size $limits] == 0} {
    fail "$tech_lef gives no DCCURRENTDENSITY AVERAGE"
}
set listed {}
dict for {name value} $limits {
    set unit [expr {[dict get $layer_types $name] eq "CUT" ? "mA per cut" : "mA/um"}]
    lappend listed [format "%s %g %s" $name $value $unit]
}
say "limits from [file tail $tech_lef]: [join $listed {, }]"
if {$limit_scale != 1.0} {
    say "note: every limit is scaled by $limit_scale"
}

# Read the layout with the slow and fast views
if {![file exists $database]} {
    fail "no database $database"
}
say "reading $database"
if {[catch {
    read_db $database
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner [dict get $cell_libs $corner]
        foreach macro $macro_names {
            read_liberty -corner $corner [macro_view $macro lib $corner]
        }
    }
    read_sdc constraints/tralee_ics_func.sdc
    set_propagated_clock [all_clocks]
} message]} {
    fail "could not read the design: $message"
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Take the supply from the fast library and the frequency from core_clk
# Every net is held to core_clk's frequency, because ring_clk (20 MHz) and scan_clk (25 MHz) are slower.
if {![regexp {_(\d+)p(\d+)V_} [file tail [dict get $cell_libs fast]] -> volts fraction]} {
    fail "no supply voltage in the name of [dict get $cell_libs fast]"
}
set supply [expr "$volts.$fraction"]
set core_clock [sta::find_clock core_clk]
if {$core_clock eq "NULL"} {
    fail "constraints/tralee_ics_func.sdc defines no core_clk"
}
set frequency [expr {1.0 / [$core_clock period]}]
say [format "bound 2 x activity x C x %.2f V x %.1f MHz, activity %.1f on clock nets and %.1f on data nets" \
    $supply [expr {$frequency / 1e6}] $clock_activity $data_activity]

# Read both extractions, sign-off's where it is current, else the flow's beside the database
# The fast extraction carries minimum and the slow one maximum interconnect, so each net takes the larger total
# of the two at the fast corner's supply.
set spefs {}
foreach corner {slow fast} {
    set candidates {}
    if {$spef_dir ne "" && [file isdirectory $spef_dir]} {
        set candidates [glob -nocomplain -directory $spef_dir *${corner}*.spef]
    }
    lappend candidates [file join [file dirname $database] final_$corner.spef]
    foreach candidate $candidates {
        if {![file readable $candidate]} continue
        if {[file mtime $candidate] < [file mtime $database]} {
            say "note: $candidate is older than $database and is not used"
            continue
        }
        dict set spefs $corner $candidate
        break
    }
    if {![dict exists $spefs $corner]} {
        fail "no $corner extraction of $database in '$spef_dir' or beside the database"
    }
    say "parasitics at $corner from [dict get $spefs $corner]"
    if {[catch {read_spef -corner $corner [dict get $spefs $corner]} message]} {
        fail "could not read [dict get $spefs $corner]: $message"
    }
}
set scenes [dict create slow [sta::find_scene slow] fast [sta::find_scene fast]]

# Collect the clock nets
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}

# Count the cuts of each via
proc via_cuts {via} {
    set cuts 0
    set cut_layer ""
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$layer getName]
        }
    }
    return [list $cut_layer $cuts]
}

# Find the narrowest wire on each layer and the fewest cuts on each cut layer of a net
# Patches (RECT) only widen a wire and are left out. A segment takes the layer's default width unless its
# path carries a non-default rule.
set decoder [odb::dbWireDecoder]
set via_cache [dict create]
proc net_elements {wire} {
    global decoder via_cache
    set widths [dict create]
    set cuts [dict create]
    set layer NULL
    set rule NULL
    set last ""
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [$decoder getLayer]
            set rule NULL
            set last ""
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && $point ne $last} {
                set width [$layer getWidth]
                if {$rule ne "NULL"} {
                    set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
                    if {$layer_rule ne "NULL"} { set width [$layer_rule getWidth] }
                }
                set name [$layer getName]
                if {![dict exists $widths $name] || $width < [dict get $widths $name]} { dict set widths $name $width }
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set key "$op [$via getName]"
            if {![dict exists $via_cache $key]} { dict set via_cache $key [via_cuts $via] }
            lassign [dict get $via_cache $key] cut_layer count
            if {$count == 0} {
                error "via [$via getName] has no cut"
            }
            if {![dict exists $cuts $cut_layer] || $count < [dict get $cuts $cut_layer]} { dict set cuts $cut_layer $count }
            set layer [$decoder getLayer]
        }
    }
    return [list $widths $cuts]
}

# Bound each signal net against its weakest wire or via
set rows {}
set spine {}
set unwired {}
set unannotated {}
set unlimited {}
set floating 0
set clock_count 0
set data_count 0
set slow_larger 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            incr floating
        } else {
            lappend unwired $name
        }
        continue
    }

    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL"} {
        lappend unannotated $name
        continue
    }
    set capacitance 0.0
    set larger fast
    foreach corner {slow fast} {
        set scene [dict get $scenes $corner]
        if {[$sta_net wire_capacitance $scene max] <= 0} {
            lappend unannotated "$name ($corner)"
        }
        set value [$sta_net capacitance $scene max]
        if {$value > $capacitance} {
            set capacitance $value
            set larger $corner
        }
    }
    if {$larger eq "slow"} { incr slow_larger }

    set clock [dict exists $clock_nets $name]
    set activity [expr {$clock ? $clock_activity : $data_activity}]
    if {$clock} { incr clock_count } else { incr data_count }
    set bound [expr {2.0 * $activity * $capacitance * $supply * $frequency * 1e3}]

    if {[catch {net_elements $wire} elements]} {
        fail "could not decode the wire of $name: $elements"
    }
    lassign $elements widths cuts
    set limit ""
    set element ""
    dict for {layer width} $widths {
        if {![dict exists $limits $layer]} {
            lappend unlimited "$layer ($name)"
            continue
        }
        set value [expr {[dict get $limits $layer] * $width / $micron}]
        if {$limit eq "" || $value < $limit} {
            set limit $value
            set element [format "%s %.2f um" $layer [expr {$width / $micron}]]
        }
    }
    dict for {layer count} $cuts {
        if {![dict exists $limits $layer]} {
            lappend unlimited "$layer ($name)"
            continue
        }
        set value [expr {[dict get $limits $layer] * $count}]
        if {$limit eq "" || $value < $limit} {
            set limit $value
            set element [format "%s %d cut%s" $layer $count [expr {$count > 1 ? "s" : ""}]]
        }
    }
    if {$limit eq ""} {
        lappend unwired $name
        continue
    }

    set driver ""
    set driver_cell ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
            set driver_cell [[[$iterm getInst] getMaster] getName]
        }
    }
    set row [list [expr {$bound / $limit}] $name [expr {$clock ? "clock" : "data"}] [expr {$capacitance * 1e15}] \
        $bound $element $limit $driver $driver_cell]
    lappend rows $row
    if {$clock && $driver_cell eq $spine_cell} { lappend spine $row }
}
say "[llength $rows] signal nets checked, $clock_count clock and $data_count data, in [expr {[clock seconds] - $start}] s"
say "the slow extraction gives the larger capacitance on $slow_larger nets"
if {$floating > 0} {
    say "note: $floating nets with a single pin and no wire carry no current and are left out"
}

# Reject what could not be judged
if {[llength $unwired] > 0} {
    fail "[llength $unwired] nets with two or more pins have no routed wire or via, such as [lrange $unwired 0 2]"
}
if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] routed nets lack extracted wire capacitance at a corner, such as [lrange $unannotated 0 2]"
}
if {[llength $unlimited] > 0} {
    fail "[llength $unlimited] net layers have no DCCURRENTDENSITY AVERAGE in [file tail $tech_lef], such as [lrange $unlimited 0 2]"
}
if {[llength $rows] == 0} {
    fail "$database has no routed signal net"
}

# Write every net to the report
set rows [lsort -real -decreasing -index 0 $rows]
file mkdir $output
set handle [open $output/current_density.rpt w]
puts $handle "# ratio net class cap_fF bound_mA element limit_mA driver cell"
foreach row $rows {
    lassign $row ratio name class capacitance bound element limit driver driver_cell
    puts $handle [format "%.4f %s %s %.2f %.5f {%s} %.4f %s %s" $ratio $name $class $capacitance $bound $element $limit $driver $driver_cell]
}
close $handle
say "every net written to $output/current_density.rpt"

# Print the worst nets and the spine
set format "%-42s %-5s %8s %10s  %-16s %10s %6s"
proc print_row {prefix row} {
    lassign $row ratio name class capacitance bound element limit
    say "$prefix[format $::format $name $class [format %.1f $capacitance] [format %.4f $bound] $element [format %.3f $limit] [format %.3f $ratio]]"
}
say "worst nets by bound over limit"
say [format $format net class "C (fF)" "bound (mA)" "weakest element" "limit (mA)" ratio]
foreach row [lrange $rows 0 9] {
    print_row "" $row
}
if {[llength $spine] == 0} {
    fail "no clock net is driven by $spine_cell, so the core_clk spine was not found"
}
say "core_clk spine nets driven by $spine_cell"
foreach row [lsort -dictionary -index 7 $spine] {
    print_row "spine [format %-28s [lindex $row 7]] " $row
}

# Judge
set over [llength [lmap row $rows {expr {[lindex $row 0] >= 1.0 ? $row : [continue]}}]]
lassign [lindex $rows 0] worst worst_net
set summary [format "%d of %d nets over their limit, worst %.3f of the limit on %s, run time %d s" \
    $over [llength $rows] $worst $worst_net [expr {[clock seconds] - $start}]]
if {$over > 0} {
    fail $summary
}
say "PASS, $summary"
