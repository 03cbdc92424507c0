# Muted power check

source flow/setup.tcl
set_thread_count 4

set stage $::env(CHECK_STAGE)
set database $::env(CHECK_DB)
set output $::env(CHECK_OUT)
set limit_pct 15.0

proc fail {message} {
    puts "mute-power-check: FAIL, $message"
    exit 1
}

# The Verilog name that write_verilog gives a net
proc verilog_name {name} {
    if {[string first "\\" $name] >= 0 || ![regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$} $name]} {
        return "\\[string map {\\ ""} $name] "
    }
    return $name
}

# Signal nets that something drives
proc driven_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driven 1; break }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driven 1 }
        }
        if {$driven} { lappend nets $net }
    }
    return $nets
}

if {![file exists $database]} {
    fail "no database $database"
}
puts "mute-power-check: reading $database"
if {[catch {read_db $database} message]} {
    fail "could not read $database: $message"
}
set block [ord::get_db_block]
file mkdir $output

# Write the netlist and the nets to sample
if {$stage eq "netlist"} {
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $output/netlist.v
    set handle [open $output/nets.txt w]
    set count 0
    foreach net [driven_nets $block] {
        set name [$net getName]
        if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*\[\d+\]$} $name] && [$block findBTerm $name] ne "NULL" && [[$block findBTerm $name] getNet] ne $net} {
            fail "net $name is not on the port of that name, so the written netlist would join them"
        }
        puts $handle "[verilog_name $name]\t$name"
        incr count
    }
    close $handle
    puts "mute-power-check: wrote $output/netlist.v and $count driven nets"
    exit 0
}

# Read the typical views and the electrical environment of the functional constraints
# Clocks are left out, since the timer would run a clock that the workload stops at full rate.
read_liberty [dict get $cell_libs typ]
foreach macro $macro_names {
    read_liberty [macro_view $macro lib typ]
}
set environment 0
set handle [open constraints/tralee_ics_func.sdc]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_(driving_cell|load) } $line]} {
        eval $line
        incr environment
    }
}
close $handle
if {$environment == 0} {
    fail "constraints/tralee_ics_func.sdc sets no driving cell or load"
}

# Annotate parasitics
# Sign-off's typical extraction is preferred where it is newer than the database.
set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : ""}]
set spef ""
if {[file isdirectory $spef_dir]} {
    set spef [lindex [glob -nocomplain -directory $spef_dir *typ*.spef] 0]
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set fresh [expr {$spef ne "" && [file mtime $spef] >= [file mtime $database]}]
if {$spef ne "" && !$fresh} {
    puts "mute-power-check: note: $spef is older than $database and is not used"
}
if {$fresh} {
    puts "mute-power-check: parasitics from $spef"
    read_spef $spef
} elseif {$routed} {
    puts "mute-power-check: extracting the routed wires"
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $output/routed.spef
    read_spef $output/routed.spef
} else {
    puts "mute-power-check: note: the database has no routed wires, so parasitics are estimated from placement"
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# Find the pin or port that drives each sampled net
set drivers {}
set handle [open $::env(CHECK_NETS)]
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    lassign [split $line "\t"] expression name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "net $name of the sampled list is not in $database"
    }
    set driver ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver [list port [get_ports [$bterm getName]]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [list pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
    }
    if {$driver eq ""} {
        fail "net $name has no driver in $database"
    }
    lappend drivers $driver
}
close $handle
puts "mute-power-check: [llength $drivers] nets to annotate from a zero-delay simulation of the netlist, so glitches are not counted"

# Read the counts of each window
proc read_counts {path} {
    set handle [open $path]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    if {![regexp {^windows (\d+) end} [lindex $lines 0] -> count] || $count < 1} {
        fail "$path does not start with its windows"
    }
    set windows {}
    foreach line [lrange $lines 1 $count] {
        if {![regexp {^window (\S+) (\S+)$} $line -> start end]} {
            fail "unparsed window line '$line' in $path"
        }
        lappend windows [list $start $end]
    }
    return [list $windows [lrange $lines [expr {$count + 1}] end]]
}

# Report standard-cell power for one window of the counts
proc window_power {drivers rows column start end} {
    set length [expr {$end - $start}]
    set index 0
    foreach driver $drivers {
        set fields [lindex $rows $index]
        if {[llength $fields] < 2 * $column + 2} {
            fail "the counts hold no window $column for net $index"
        }
        set toggles [lindex $fields [expr {2 * $column}]]
        set high [lindex $fields [expr {2 * $column + 1}]]
        set density [expr {$toggles / ($length * 1e-9)}]
        set duty [expr {min(1.0, max(0.0, $high / $length))}]
        lassign $driver kind object
        if {$kind eq "port"} {
            sta::set_power_input_port_activity $object $density $duty
        } else {
            sta::set_power_pin_activity $object $density $duty
        }
        incr index
    }
    set power [sta::design_power [sta::cmd_scene]]
    set total [lindex $power 3]
    set macro [lindex $power 19]
    set pad [lindex $power 23]
    return [list [expr {$total - $macro - $pad}] $total $macro]
}

lassign [read_counts $::env(CHECK_COUNTS)] windows rows
if {[llength $windows] != 2} {
    fail "the counts hold [llength $windows] windows, not a sustained and a muted one"
}
if {[llength $rows] < [llength $drivers]} {
    fail "the counts hold [llength $rows] nets, fewer than the [llength $drivers] sampled"
}
set figures {}
foreach column {0 1} label {sustained muted} {
    lassign [lindex $windows $column] start end
    lassign [window_power $drivers $rows $column $start $end] cells total macro
    puts [format "mute-power-check: %s window %.0f to %.0f ns, standard cells %.3f mW, macros %.3f mW left out" \
        $label $start $end [expr {$cells * 1e3}] [expr {$macro * 1e3}]]
    dict set figures $label $cells
}
set sustained [dict get $figures sustained]
set muted [dict get $figures muted]
if {$sustained <= 0} {
    fail "no standard-cell power in the sustained window"
}
set ratio [expr {100.0 * $muted / $sustained}]
set summary [format "muted %.3f mW is %.1f%% of sustained %.3f mW (limit %.0f%%)" [expr {$muted * 1e3}] $ratio [expr {$sustained * 1e3}] $limit_pct]
if {$ratio > $limit_pct} {
    fail $summary
}
puts "mute-power-check: PASS, $summary"
