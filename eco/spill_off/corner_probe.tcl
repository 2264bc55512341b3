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

# The route stage's own reading of a regular wire (copied from route.tcl)
# Shapes of a regular wire: {segment layer x1 y1 x2 y2}, {via via x y} and {patch layer x1 y1 x2 y2}.
# Segments and vias come from the path iterator. It skips the DEF's RECT patches, and the decoder
# cannot return their offsets in Tcl, so they are read from the wire's raw data: the four words
# that start at the patch's own index.
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via {*}[$shape getViaXY]]
            } else {
                lappend shapes [list segment [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_RECT} {
            lassign [$decoder getPoint] x y
            set index [$decoder getJunctionId]
            set deltas {}
            for {set k 0} {$k < 4} {incr k} {
                lappend deltas [$wire getData [expr {$index + $k}]]
            }
            lassign $deltas dx1 dy1 dx2 dy2
            lappend shapes [list patch [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                [expr {$x + $dx2}] [expr {$y + $dy2}]]
        }
    }
    return $shapes
}


proc shapes_near {net layer x y reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x1 [expr {round(($x - $reach) * $dbu)}]; set x2 [expr {round(($x + $reach) * $dbu)}]
    set y1 [expr {round(($y - $reach) * $dbu)}]; set y2 [expr {round(($y + $reach) * $dbu)}]
    set found {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            lassign $shape kind object a b c d
            if {$kind eq "via"} {
                foreach box [$object getBoxes] {
                    if {[[$box getTechLayer] getName] ne $layer} continue
                    lappend found [list "via [$object getName]" [expr {$a + [$box xMin]}] [expr {$b + [$box yMin]}] \
                        [expr {$a + [$box xMax]}] [expr {$b + [$box yMax]}]]
                }
            } elseif {[$object getName] eq $layer} {
                lappend found [list $kind $a $b $c $d]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne $layer} continue
            lappend found [list special [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set near {}
    foreach item $found {
        lassign $item kind a b c d
        if {$a <= $x2 && $c >= $x1 && $b <= $y2 && $d >= $y1} { lappend near $item }
    }
    return [lsort $near]
}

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
