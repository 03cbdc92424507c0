# Touched path slack

source flow/setup.tcl
set_thread_count 4

set database $::env(PATHS_DB)
set spef_dir $::env(PATHS_SPEF_DIR)
set corner $::env(PATHS_CORNER)
set output $::env(PATHS_OUT)

proc fail {message} {
    puts "touched-paths: FAIL, $message"
    exit 1
}

# Read one corner only
# With both corners in one session a generated clock's latency mixes them, as sign-off does not.
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_names {
    read_lef [macro_view $macro lef]
}
read_liberty [dict get $cell_libs $corner]
foreach macro $macro_names {
    read_liberty [macro_view $macro lib $corner]
}
read_db $database
read_sdc constraints/tralee_ics_func.sdc
set_propagated_clock [all_clocks]
set spef [glob -nocomplain -directory $spef_dir ${corner}_*.spef]
if {[llength $spef] != 1} { fail "$spef_dir holds [llength $spef] SPEF files for the $corner corner" }
read_spef [lindex $spef 0]

# Read the registers
set handle [open $::env(PATHS_REGISTERS)]
set registers [lsearch -all -inline -not [split [read $handle] "\n"] ""]
close $handle
if {[llength $registers] == 0} { fail "no registers in $::env(PATHS_REGISTERS)" }

# Find the worst path between registers into or out of a pin
# Port paths are left out, since sign-off judges them against the port budgets, which follow the tree. Macros
# count as registers.
proc register_slack {direction pin} {
    if {$direction eq "-to"} {
        set paths [find_timing_paths -from $::register_clocks -to $pin -path_delay $::path_delay]
    } else {
        set paths [find_timing_paths -from $pin -to $::register_data -path_delay $::path_delay]
    }
    if {[llength $paths] == 0} { return "untimed" }
    return [get_property [lindex $paths 0] slack]
}
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]

# Take the worst of a list of slacks, or "untimed" where no path is constrained
proc worst {slacks} {
    set timed [lmap slack $slacks {expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : [continue]}}]
    if {[llength $timed] == 0} { return "untimed" }
    return [format %.3f [tcl::mathfunc::min {*}$timed]]
}

set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]

# Report the worst slack into and out of each register
# Setup is judged at the slow corner and hold at the fast one, as sign-off does.
set property [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set report [open $output w]
puts $report "register\t${check}_in_ns\t${check}_out_ns"
set found 0
foreach name $registers {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        puts $report "$name\tabsent\tabsent"
        continue
    }
    incr found
    set into {}
    set out {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin_name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {$pin eq ""} continue
        if {[$mterm getIoType] eq "INPUT" && $pin_name in {D GATE}} {
            lappend into [register_slack -to $pin]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            lappend out [register_slack -from $pin]
        }
    }
    set worst_in [worst $into]
    set worst_out [worst $out]
    puts $report "$name\t$worst_in\t$worst_out"
}
close $report
puts "touched-paths: $corner corner, $found of [llength $registers] registers found, wrote $output"
