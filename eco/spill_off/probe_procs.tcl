# Procedures of the diagnostic scripts corner_probe.tcl and corner_context.tcl; not part of the build.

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
