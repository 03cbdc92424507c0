# Hold buffer area check

set database $::env(CHECK_DB)
set limit_pct 8.0

proc fail {message} {
    puts "hold-buffer-check: FAIL, $message"
    exit 1
}

if {![file exists $database]} {
    fail "no database $database"
}
puts "hold-buffer-check: reading $database"
if {[catch {read_db $database} message]} {
    fail "could not read $database: $message"
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Sum standard-cell area and the cells that hold repair inserts
# repair_timing names its hold buffers hold<N>, and only hold repair uses the delay cells.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set by_master [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![$master isCore] || [regexp {^sg13g2_(fill|decap|antenna)} $name] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]] || [string match sg13g2_dlygate* $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr by_master $name
    }
}
if {$cell_area <= 0} {
    fail "$database has no standard cells"
}

dict for {name count} $by_master {
    puts "hold-buffer-check: $count $name"
}
set share [expr {100.0 * $hold_area / $cell_area}]
set summary [format "%d hold cells, %.0f um2, %.2f%% of %.0f um2 of standard cells (limit %.0f%%)" \
    $hold_count $hold_area $share $cell_area $limit_pct]
puts "hold-buffer-check: note: the flow repairs hold at the slow and the fast corner in one pass, so one figure covers both"
if {$share >= $limit_pct} {
    fail $summary
}
puts "hold-buffer-check: PASS, $summary"
