# Probe of the change's corner-spacing misses: shapes of both nets at each site in release 1.1's
# database and the changed one, and the detailed router's own checker at each site. The checker is
# run once a session only: a second check_drc in the same session reuses the first one's view of the
# design, so a change made between the two is not seen (corner_context.tcl holds that experiment).
# Diagnostic only, not part of the build. PROBE_DB names the database, PROBE_OUT a scratch folder:
#   PROBE_DB=build/flow/6_final.odb PROBE_OUT=/tmp/probe openroad -no_init -threads 4 -exit eco/spill_off/corner_probe.tcl
# With PROBE_DRC=1 the router's checker runs at each site.
set eco_dir build/eco/spill_off
set out_dir $::env(PROBE_OUT)
# site: held net, changed net, layer, x, y in um (from sign-off's routing report of record 17)
set sites {
    {_04029_ spare_g32_low M2 41.856 114.651}
    {_23760_ _23883_ M2 21.337 110.601}
    {_00141_ _00011_ M3 38.943 108.744}
    {clknet_3_1__leaf_apb_clk u_core_select.spill_enable M3 46.395 108.461}
    {_35941_ _17759_ M2 64.254 100.611}
}
set reach 0.3

source eco/spill_off/probe_procs.tcl

proc site_box {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {round(($x - 1) * $dbu)}] [expr {round(($y - 1) * $dbu)}] \
        [expr {round(($x + 1) * $dbu)}] [expr {round(($y + 1) * $dbu)}]]
}

proc corner_markers {file} {
    set count 0
    set lines {}
    set f [open $file]
    set text [read $f]
    close $f
    foreach block [regexp -all -inline {violation type: [^\n]*\n[^\n]*\n[^\n]*} $text] {
        if {[string match "*Corner*" $block]} {
            incr count
            lappend lines [string map {"\n" " |"} $block]
        }
    }
    return [list $count $lines]
}

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach site $sites {
    lassign $site held changed layer x y
    foreach name [list $held $changed] {
        if {[$block findNet $name] eq "NULL"} { puts "probe: $::env(PROBE_DB) has no net $name"; continue }
        puts "probe: $::env(PROBE_DB) $name $layer near $x $y:"
        foreach item [shapes_near [$block findNet $name] $layer $x $y $reach] {
            lassign $item kind a b c d
            puts [format "probe:     %-24s %9.3f %9.3f %9.3f %9.3f" $kind [expr {double($a)/$dbu}] [expr {double($b)/$dbu}] [expr {double($c)/$dbu}] [expr {double($d)/$dbu}]]
        }
    }
}
if {![info exists ::env(PROBE_DRC)]} {
    exit 0
}

# The router's own check at each site, as the database stands
if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {round(1.871 * $dbu)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
foreach net [$block getNets] {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}
set index 0
foreach site $sites {
    lassign $site held changed layer x y
    set file $out_dir/regular_$index.rpt
    drt::check_drc -box [site_box $x $y] -output_file $file -marker_name regular_$index
    lassign [corner_markers $file] count lines
    puts "probe: site $index ($held, $changed) both regular: $count corner-spacing markers"
    foreach line $lines { puts "probe:     $line" }
    incr index
}
