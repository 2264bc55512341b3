# Floorplan of baltoro_phs: L outline, notch, macros and pins
source flow/libs.tcl

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $lib_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeregfile_128x64.lef
read_lef $kit_dir/lef/fakeram7_64x256.lef
read_verilog build/flow/1_synth.v
link_design baltoro_phs
dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {round($value * $::dbu)}]
}
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Area to place: standard cells as scan flops, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# L outline, fixed at RTL freeze: the die is W by W / aspect with its north-east corner removed,
# and the core is the die inset by the margin. W was sized then as the largest die whose core L
# holds the cells and macros at the start utilization; it no longer follows the cell area.
set margin $core_margin_um
set width $frozen_die_width_um
set die_width [snap $width 0.432]
set die_height [snap [expr {$width / $aspect_ratio}] 0.54]
set notch_x [snap [expr {(1 - $notch_width_fraction) * $die_width}] 0.432]
set notch_y [snap [expr {(1 - $notch_height_fraction) * $die_height}] 0.54]
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_west $margin
set core_south $margin
set core_east [expr {$die_width - $margin}]
set core_north [expr {$die_height - $margin}]
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$notch_y - $margin}]
set core [list $core_west $core_south $core_east $core_south $core_east $core_notch_y $core_notch_x $core_notch_y \
    $core_notch_x $core_north $core_west $core_north]
initialize_floorplan -site $site -die_area $die -core_area $core
source $kit_dir/openRoad/make_tracks.tcl

set core_l_area [expr {($core_east - $core_west) * ($core_north - $core_south) - ($core_east - $core_notch_x) * ($core_north - $core_notch_y)}]
puts [format "outline: die %.3f x %.3f um, notch %.3f x %.3f um from (%.3f, %.3f)" $die_width $die_height \
    [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y]
puts [format "outline: core L %.1f um2, cells after scan %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_l_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_l_area}]]

# Notch: outside the die, so the floorplan already blocks placement there; every routing layer is blocked too
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]
    }
}

# Macros by master and by instance path
proc macros_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set pending [macros_of fakeregfile_128x64 *pending*]
set context [macros_of fakeregfile_128x64 *]
foreach name $pending {
    set context [lsearch -all -inline -not -exact $context $name]
}
set handler [macros_of fakeram7_64x256 *]
if {[llength $context] != 4 || [llength $pending] != 8 || [llength $handler] != 1} {
    error "floorplan: expected 4 context, 8 pending and 1 handler macro, found [llength $context], [llength $pending], [llength $handler]"
}

set regfile [$db findMaster fakeregfile_128x64]
set regfile_width [expr {[$regfile getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile getHeight] / double($dbu)}]
set ram [$db findMaster fakeram7_64x256]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]
set halo $macro_halo_um

# A pair is two macros whose pin edges face a channel for hold buffers: MY on the west, R0 on the east.
# Pairs stand back to back with their two halos between them.
set channel [expr {2 * $halo + $hold_channel_um}]
set pair_width [expr {2 * $regfile_width + $channel}]
set pair_pitch [expr {$pair_width + 2 * $halo}]

# A channel's short rows reach the grid only through the M5 straps over them, so every channel
# must hold a whole VDD and VSS strap pair. This gives the shift (in steps of 0.054 um, towards
# the given side) that puts a strap pair inside each channel whose west edge is listed.
proc strap_shift {channel_wests direction} {
    set pair_span [expr {2 * $::m5_strap_width + $::m5_strap_spacing}]
    set room 0.1
    for {set step 0} {$step * 0.054 < $::m5_strap_pitch} {incr step} {
        set shift [expr {$direction * $step * 0.054}]
        set fits 1
        foreach west $channel_wests {
            set low [expr {$west + $shift + $room - $::core_west - $::m5_strap_offset}]
            set high [expr {$west + $shift + $::hold_channel_um - $room - $pair_span - $::core_west - $::m5_strap_offset}]
            if {floor($high / $::m5_strap_pitch) < ceil($low / $::m5_strap_pitch)} {
                set fits 0
                break
            }
        }
        if {$fits} {
            return $shift
        }
    }
    error "floorplan: no placement of the channels holds an M5 strap pair in each"
}

# Context macros: two pairs stacked at the west edge, centred on the west arm, room for pin routing to the west
set pin_room 4.0
set stack_height [expr {2 * $regfile_height + 2 * $halo + $hold_channel_um}]
set context_x [snap [expr {$core_west + $pin_room + $halo}] 0.054]
set context_x [snap [expr {$context_x + [strap_shift [list [expr {$context_x + $regfile_width + $halo}]] 1]}] 0.054]
set context_y [snap [expr {($core_south + $core_north - $stack_height) / 2}] 0.27]
set context_top [expr {$context_y + $stack_height}]
foreach {west east} $context row {0 1} {
    set y [snap [expr {$context_y + $row * ($regfile_height + 2 * $halo + $hold_channel_um)}] 0.27]
    place_macro -macro_name $west -location [list $context_x $y] -orientation MY
    place_macro -macro_name $east -location [list [snap [expr {$context_x + $regfile_width + $channel}] 0.054] $y] -orientation R0
}

# Handler table: the west arm's north-east corner against the notch, pins facing west
set handler_x [snap [expr {$core_notch_x - $halo - $ram_width}] 0.054]
set handler_y [snap [expr {$core_north - $halo - $ram_height}] 0.27]
place_macro -macro_name [lindex $handler 0] -location [list $handler_x $handler_y] -orientation R0

# Pending store: one row of four pairs under the notch's south edge, from the east edge westwards
set pending_y [snap [expr {$core_notch_y - $halo - $regfile_height}] 0.27]
set pending_east [expr {$core_east - $halo}]
set pending_west [snap [expr {$pending_east - 4 * $pair_pitch + 2 * $halo}] 0.054]
set channel_wests {}
foreach pair {0 1 2 3} {
    lappend channel_wests [expr {$pending_west + $pair * $pair_pitch + $regfile_width + $halo}]
}
set pending_west [snap [expr {$pending_west + [strap_shift $channel_wests -1]}] 0.054]
foreach {west east} $pending pair {0 1 2 3} {
    set x [snap [expr {$pending_west + $pair * $pair_pitch}] 0.054]
    place_macro -macro_name $west -location [list $x $pending_y] -orientation MY
    place_macro -macro_name $east -location [list [snap [expr {$x + $regfile_width + $channel}] 0.054] $pending_y] -orientation R0
}
puts [format "macros: pending row %.2f to %.2f um, %.2f um west of the inner corner" $pending_west \
    [expr {$pending_west + 4 * $pair_pitch - 2 * $halo}] [expr {$core_notch_x - $pending_west}]]

# Halos, as margins around each macro, and fixed macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
        $inst setPlacementStatus FIRM
    }
}

# Pins by interface, in name order on the track grid; none on the two notch edges.
# West and east pins are on M4 and south and north pins on M5, whose tracks start at 12 nm with a 48 nm pitch.
proc ports {pattern} {
    set found {}
    foreach term [$::block getBTerms] {
        if {[string match $pattern [$term getName]] && [$term getSigType] ni {POWER GROUND}} {
            lappend found [$term getName]
        }
    }
    return [lsort -dictionary $found]
}
proc spread_pins {names edge low high} {
    set step [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {0.012 + round(($low + ($index + 0.5) * $step - 0.012) / 0.048) * 0.048}]
        switch $edge {
            west { place_pin -pin_name $name -layer M4 -location [list 0.048 $along] -pin_size {0.096 0.024} }
            south { place_pin -pin_name $name -layer M5 -location [list $along 0.048] -pin_size {0.024 0.096} }
            north { place_pin -pin_name $name -layer M5 -location [list $along [expr {$::die_height - 0.048}]] -pin_size {0.024 0.096} }
        }
        incr index
    }
}
spread_pins [ports in_*] west $context_y $context_top
spread_pins {rst_n clk} west [expr {$context_y - 8}] [expr {$context_y - 2}]
set south_third [expr {$die_width / 3}]
spread_pins [ports cmp_*] south [expr {$core_west + 2}] [expr {$south_third - 2}]
spread_pins [ports dsp_*] south $south_third [expr {2 * $south_third}]
spread_pins [concat [ports apb_*] [ports test_mode] [ports scan_*]] north [expr {$core_west + 2}] [expr {$handler_x - 4}]

write_db build/flow/2_1_floorplan.odb
write_verilog build/flow/2_1_floorplan.v
