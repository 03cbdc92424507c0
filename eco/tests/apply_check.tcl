# Patch application on the routed database
source flow/open.tcl
set patch_file [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "build/eco1/patch.json"}]
foreach file [list $build_dir/eco_close.odb $patch_file] {
    if {![file exists $file]} { error "apply-check: $file is missing, so the check cannot run" }
}
set report_dir [expr {[info exists ::env(ECO_REPORT_DIR)] ? $::env(ECO_REPORT_DIR) : $build_dir}]
file mkdir $report_dir
open_stage eco_close 1
set block [ord::get_db_block]
global_route -start_incremental
source eco/apply_patch.tcl
set passed 0
set failed 0

proc verdict {ok message} {
    if {$ok} { incr ::passed } else { incr ::failed }
    puts "apply-check: [expr {$ok ? "pass" : "FAIL"}] $message"
}

# Reject patches that name a register missing from the database, before any edit
foreach case {missing_register missing_source} {
    set cells [llength [$block getInsts]]
    set nets [llength [$block getNets]]
    set status [catch {eco_apply_patch eco/tests/cases/$case.json $report_dir/apply_check_$case.rpt} message]
    puts "apply-check: $case: $message"
    set unchanged [expr {[llength [$block getInsts]] == $cells && [llength [$block getNets]] == $nets}]
    verdict [expr {$status == 1 && [string match "eco-patch: FAIL *missing from the database" $message] && $unchanged}] \
        "$case is rejected and leaves the database unchanged"
}

# Apply the derived patch
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set status [catch {eco_apply_patch $patch_file $report_dir/apply_check.rpt} message]
verdict [expr {$status == 0}] "the derived patch applies[expr {$status ? ": $message" : ""}]"
set handle [open $patch_file]
set patch [json::json2dict [read $handle]]
close $handle

# Check the new registers and the reconnected pins
set problems {}
foreach register [dict get $patch registers] {
    set inst [eco_patch_find_inst [dict get $register name]]
    if {$inst eq "NULL"} {
        lappend problems "[dict get $register name] is missing"
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in [dict keys [dict get $register pins]] \
                && [$iterm getNet] eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
    if {[dict get $register kind] eq "new"} {
        set clock [[$inst findITerm [dict get $register clock clock_pin]] getNet]
        if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK" || [llength [eco_patch_loads $clock]] > 8} {
            lappend problems "[$inst getName] has no clock leaf within the fanout limit"
        }
    }
}
verdict [expr {[llength $problems] == 0}] "every patched register is connected[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {([dict exists $before [$inst getName]] || [eco_patch_is_sited $inst]) && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set status [catch {check_placement} message]
verdict [expr {$status == 0}] "the new cells legalize[expr {$status ? ": $message" : ""}]"

# Check that each new register lies within 30 um of its clock leaf's driver, centre to centre, once legalized, or
# within 90 um of a new copy of a leaf driver (sg13g2_buf_16, which drove two pins 144 and 153 um away at 24 ps of
# slew at typ in run 28)
# Runs 27 and 28 legalized new registers up to 117 um from clock gates of drive 1 and failed sign-off's clock-pin
# slew at typ.
set far {}
foreach register [dict get $patch registers] {
    if {[dict get $register kind] ne "new"} continue
    set inst [eco_patch_find_inst [dict get $register name]]
    if {$inst eq "NULL"} continue
    set clock [[$inst findITerm [dict get $register clock clock_pin]] getNet]
    if {$clock eq "NULL"} continue
    set driver ""
    foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
        lappend far "[$inst getName] has an undriven clock leaf"
        continue
    }
    lassign [eco_patch_centre $inst] x y
    lassign [eco_patch_centre $driver] driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
    set limit [expr {[string match eco1_clock_* [$driver getName]] ? 90.01 : 30.01}]
    if {$distance > $limit} { lappend far "[$inst getName] at [format %.1f $distance] um from [$driver getName]" }
}
verdict [expr {[llength $far] == 0}] "every new register lies within 30 um of its clock leaf's driver, or 90 um of a new copy[expr {[llength $far] ? ": [join $far {, }]" : ""}]"

if {[info exists ::env(ECO_WRITE)] && $::env(ECO_WRITE)} {
    write_db $report_dir/eco1_patched.odb
}

puts "apply-check: $passed passed, $failed failed"
if {$failed > 0} { exit 1 }
