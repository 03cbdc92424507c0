# Clock tree check

source flow/setup.tcl
set_thread_count 4

set database $::env(CHECK_DB)
set plan_file $::env(CHECK_PLAN)
set output $::env(CHECK_OUT)
set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : ""}]
set insertion_limit 2.7
set skew_limit 0.6
set offset_tolerance 0.15

proc fail {message} {
    puts "clock-check: FAIL, $message"
    exit 1
}

# Read the planned offsets
# Each data row of the table gives a group, its sink patterns and its offsets at the slow and fast corner.
proc read_list_table {path header} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set tables {}
    set rows {}
    set inside 0
    foreach line $lines {
        if {[regexp {^\.\. list-table::} $line]} {
            if {$inside} { lappend tables $rows }
            set inside 1
            set rows {}
            continue
        }
        if {!$inside} continue
        if {[regexp {^\s+:[a-z-]+:} $line] || [string trim $line] eq ""} continue
        if {[regexp {^\s+\* - ?(.*)$} $line -> text]} {
            lappend rows [list [string trim $text]]
        } elseif {[regexp {^\s+- ?(.*)$} $line -> text] && [llength $rows] > 0} {
            set row [lindex $rows end]
            lappend row [string trim $text]
            lset rows end $row
        } elseif {[regexp {^\s+(\S.*)$} $line -> text] && [llength $rows] > 0} {
            set row [lindex $rows end]
            lset row end "[lindex $row end] [string trim $text]"
            lset rows end $row
        } else {
            lappend tables $rows
            set inside 0
        }
    }
    if {$inside} { lappend tables $rows }
    foreach rows $tables {
        if {[lrange [lindex $rows 0] 0 [expr {[llength $header] - 1}]] eq $header} {
            return [lrange $rows 1 end]
        }
    }
    return {}
}

if {![file exists $plan_file]} {
    fail "no skew plan $plan_file"
}
set plan_rows [read_list_table $plan_file {Group Sinks {Slow (ns)} {Fast (ns)}}]
if {[llength $plan_rows] == 0} {
    fail "$plan_file has no table with the columns Group, Sinks, Slow (ns) and Fast (ns)"
}
set groups {}
foreach row $plan_rows {
    lassign $row name sinks slow fast
    set patterns [regexp -all -inline {``[^`]+``} $sinks]
    if {[llength $row] < 4 || $name eq "" || [llength $patterns] == 0 || ![string is double -strict $slow] || ![string is double -strict $fast]} {
        fail "unparsed row in $plan_file: $row"
    }
    set expressions {}
    foreach pattern $patterns {
        set text [string trim $pattern "`"]
        lappend expressions "^[string map {* .*} [regsub -all {[^A-Za-z0-9_*]} $text {\\&}]]\$"
    }
    lappend groups [dict create name $name patterns $expressions slow $slow fast $fast]
    puts [format "clock-check: plan %-38s slow %+.2f ns, fast %+.2f ns" $name $slow $fast]
}

# Read the layout with the slow and fast views
if {![file exists $database]} {
    fail "no database $database"
}
puts "clock-check: reading $database"
if {[catch {
    read_db $database
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner [dict get $cell_libs $corner]
        foreach macro $macro_names {
            read_liberty -corner $corner [macro_view $macro lib $corner]
        }
    }
    set ::clock_tree_built 1
    read_sdc constraints/tralee_ics_func.sdc
    set_propagated_clock [all_clocks]
} message]} {
    fail "could not read the design: $message"
}
set block [ord::get_db_block]

# Annotate parasitics
# Sign-off's extraction is preferred where it is newer than the database. Otherwise a routed database is
# extracted here and an unrouted one estimated from placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set slow_spef ""
set fast_spef ""
if {[file isdirectory $spef_dir]} {
    set slow_spef [lindex [glob -nocomplain -directory $spef_dir *slow*.spef] 0]
    set fast_spef [lindex [glob -nocomplain -directory $spef_dir *fast*.spef] 0]
}
set fresh [expr {$slow_spef ne "" && $fast_spef ne "" && [file mtime $slow_spef] >= [file mtime $database] && [file mtime $fast_spef] >= [file mtime $database]}]
if {$slow_spef ne "" && !$fresh} {
    puts "clock-check: note: the parasitics in $spef_dir are older than $database and are not used"
}
if {$fresh} {
    puts "clock-check: parasitics from $slow_spef and $fast_spef"
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    set parasitics "sign-off extraction"
} elseif {$routed} {
    puts "clock-check: extracting the routed wires"
    file mkdir $output
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $output/routed.spef
    read_spef -corner slow $output/routed.spef
    read_spef -corner fast $output/routed.spef
    set parasitics "extracted here"
} else {
    puts "clock-check: note: the database has no routed wires, so parasitics are estimated from placement"
    # Estimate as the clock tree stage does, with clock wires on Metal4 and Metal5
    source $platform_dir/setRC.tcl
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.74E-04
    set_wire_rc -clock -resistance 4.4E-04 -capacitance 1.89E-04
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Collect the early and late arrival of every core_clk register clock pin
sta::worst_slack_cmd max
proc arrivals {vertex} {
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            if {$clock ne "core_clk"} continue
            set time [expr {[$path arrival] * 1e9}]
            set key $corner,$side
            if {![dict exists $found $key]} {
                dict set found $key $time
            } elseif {$side eq "min"} {
                dict set found $key [expr {min($time, [dict get $found $key])}]
            } else {
                dict set found $key [expr {max($time, [dict get $found $key])}]
            }
        }
        $paths finish
    }
    return $found
}

set sinks {}
set unclocked {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [regsub {\$.*$} [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] ""]
    set times [arrivals [lindex [$pin vertices] 0]]
    if {[dict size $times] != 4} {
        lappend unclocked $name
        continue
    }
    set group ""
    foreach entry $groups {
        foreach expression [dict get $entry patterns] {
            if {[regexp $expression $name]} { set group [dict get $entry name]; break }
        }
        if {$group ne ""} break
    }
    set macro [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
    set driver "-"
    set clock_net [[sta::sta_to_db_pin $pin] getNet]
    if {$clock_net ne "NULL"} {
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [string map {\\ ""} [[$iterm getInst] getName]] }
        }
    }
    lappend sinks [dict create name $name group $group macro $macro times $times pin $pin driver $driver]
}
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] core_clk clock pins have no propagated arrival at both corners, such as [lrange $unclocked 0 2]"
}
if {[llength $sinks] == 0} {
    fail "no register is clocked by core_clk"
}
puts "clock-check: [llength $sinks] core_clk clock pins, parasitics $parasitics"

# Check that every group matches some clock pin
foreach entry $groups {
    set count 0
    foreach sink $sinks {
        if {[dict get $sink group] eq [dict get $entry name]} { incr count }
    }
    if {$count == 0} {
        fail "group '[dict get $entry name]' of the skew plan matches no core_clk clock pin"
    }
}

# Report the slack of the paths that each group serves
# A planned offset stands on these paths: setup at the slow corner and hold at the fast one, into the group's
# registers and out of them.
proc worst_slack {corner delay args} {
    set paths [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { return "none" }
    return [format "%+.3f" [expr {[[lindex $paths 0] slack] * 1e9}]]
}
foreach entry $groups {
    set cells {}
    foreach sink $sinks {
        if {[dict get $sink group] eq [dict get $entry name]} { lappend cells [get_cells -of_objects [dict get $sink pin]] }
    }
    puts [format "clock-check: %-38s setup into %s, out of %s ns at slow, hold into %s, out of %s ns at fast" \
        [dict get $entry name] [worst_slack slow max -to $cells] [worst_slack slow max -from $cells] \
        [worst_slack fast min -to $cells] [worst_slack fast min -from $cells]]
}

# Judge each corner
set misses 0
set figures {}
foreach corner {slow fast} {
    set insertion 0.0
    set latest ""
    set flop_sum 0.0
    set flop_count 0
    foreach sink $sinks {
        set times [dict get $sink times]
        set late [dict get $times $corner,max]
        if {$late > $insertion} {
            set insertion $late
            set latest [dict get $sink name]
        }
        if {![dict get $sink macro]} {
            set flop_sum [expr {$flop_sum + ([dict get $times $corner,min] + $late) / 2}]
            incr flop_count
        }
    }
    set mean [expr {$flop_sum / $flop_count}]
    puts [format "clock-check: %s corner, mean flip-flop arrival %.3f ns" $corner $mean]

    # Insertion delay
    set verdict [expr {$insertion <= $insertion_limit ? "meets" : "misses"}]
    if {$insertion > $insertion_limit} { incr misses }
    puts [format "clock-check: %s corner, insertion delay %.3f ns at %s, %s %.1f ns" $corner $insertion $latest $verdict $insertion_limit]

    # Group offsets
    set planned [dict create "" 0.0]
    foreach entry $groups {
        dict set planned [dict get $entry name] [dict get $entry $corner]
    }
    set worst_offset 0.0
    file mkdir $output
    set table [open $output/offsets_$corner.txt w]
    puts $table [format "%-38s %-48s %-26s %8s %8s %8s %7s %7s" group pin driver early late midway plan error]
    foreach entry $groups {
        set name [dict get $entry name]
        set plan [dict get $planned $name]
        set sum 0.0
        set count 0
        set over {}
        set worst ""
        foreach sink $sinks {
            if {[dict get $sink group] ne $name} continue
            set times [dict get $sink times]
            set midway [expr {([dict get $times $corner,min] + [dict get $times $corner,max]) / 2}]
            set sum [expr {$sum + $midway}]
            incr count

            # Judge every pin on its own
            set pin_error [expr {$midway - $mean - $plan}]
            set judged [list [dict get $sink name] $midway $pin_error [expr {abs($pin_error)}]]
            if {[lindex $judged 3] > $offset_tolerance} { lappend over $judged }
            if {$worst eq "" || [lindex $judged 3] > [lindex $worst 3]} { set worst $judged }
            puts $table [format "%-38s %-48s %-26s %8.3f %8.3f %8.3f %+7.3f %+7.3f" [string map {" " _} $name] [dict get $sink name] \
                [dict get $sink driver] [dict get $times $corner,min] [dict get $times $corner,max] $midway $plan $pin_error]
        }
        set mean_offset [expr {$sum / $count - $mean}]
        set worst_offset [expr {max($worst_offset, [lindex $worst 3])}]

        set verdict [expr {[llength $over] == 0 ? "meets" : "misses"}]
        if {$verdict eq "misses"} { incr misses }
        puts [format "clock-check: %s corner, %-38s %d of %d pins over %.2f ns, mean offset %+.3f ns, worst pin %s arrival %.3f ns, plan %+.3f ns, error %+.3f ns, %s %.2f" \
            $corner $name [llength $over] $count $offset_tolerance $mean_offset {*}[lrange $worst 0 1] $plan [lindex $worst 2] $verdict $offset_tolerance]

        # Name the first few pins off their plan
        foreach judged [lrange [lsort -real -decreasing -index 3 $over] 0 9] {
            puts [format "clock-check: %s corner, %-38s pin %s arrival %.3f ns, error %+.3f ns, misses %.2f" $corner $name {*}[lrange $judged 0 2] $offset_tolerance]
        }
        if {[llength $over] > 10} {
            puts "clock-check: $corner corner, $name: [expr {[llength $over] - 10}] more pins over, listed in $output/offsets_$corner.txt"
        }
    }
    close $table

    # Skew outside the planned offsets
    set earliest ""
    set latest_adjusted ""
    foreach sink $sinks {
        set times [dict get $sink times]
        set adjusted [expr {([dict get $times $corner,min] + [dict get $times $corner,max]) / 2 - [dict get $planned [dict get $sink group]]}]
        if {$earliest eq "" || $adjusted < [lindex $earliest 0]} { set earliest [list $adjusted [dict get $sink name]] }
        if {$latest_adjusted eq "" || $adjusted > [lindex $latest_adjusted 0]} { set latest_adjusted [list $adjusted [dict get $sink name]] }
    }
    set skew [expr {[lindex $latest_adjusted 0] - [lindex $earliest 0]}]

    # Print the spread of the adjusted arrivals
    set spread [lsort -real [lmap sink $sinks {
        set times [dict get $sink times]
        expr {([dict get $times $corner,min] + [dict get $times $corner,max]) / 2 - [dict get $planned [dict get $sink group]] - $mean}
    }]]
    set last [expr {[llength $spread] - 1}]
    puts [format "clock-check: %s corner, adjusted arrivals less the mean, min %+.3f, 1%% %+.3f, 10%% %+.3f, median %+.3f, 90%% %+.3f, 99%% %+.3f, max %+.3f ns" \
        $corner {*}[lmap share {0 0.01 0.1 0.5 0.9 0.99 1} {lindex $spread [expr {int(round($share * $last))}]}]]
    set verdict [expr {$skew <= $skew_limit ? "meets" : "misses"}]
    if {$skew > $skew_limit} { incr misses }
    puts [format "clock-check: %s corner, skew outside offsets %.3f ns from %s to %s, %s %.1f ns" \
        $corner $skew [lindex $earliest 1] [lindex $latest_adjusted 1] $verdict $skew_limit]
    lappend figures [format "%s insertion %.2f ns skew %.2f ns offset error %.3f ns" $corner $insertion $skew $worst_offset]
}

if {$misses > 0} {
    fail "$misses misses, [join $figures {, }]"
}
puts "clock-check: PASS, [join $figures {, }]"
