# Context experiment on the changed database: the detailed router's checker over the changed area
# with every net as regular wiring, as sign-off reads it, or with every net but the changed and
# released ones as special wiring, as the route stage holds them. Diagnostic only, not part of the build:
#   DB=database STEP=1.871 SPECIAL=0|1 OUT=report openroad -no_init -threads 3 -exit eco/spill_off/corner_context.tcl
# The box is the changed nets' wiring of record 17 grown by 1 um.
source eco/spill_off/probe_procs.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] { foreach g [$net getGuides] { odb::dbGuide_destroy $g } }
set step [expr {round($::env(STEP) * $dbu)}]
if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
set grid [$block getGCellGrid]; set die [$block getDieArea]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
if {$::env(SPECIAL)} {
  set changed {}
  foreach f {build/eco/spill_off/changed_nets.txt build/eco/spill_off/released_nets.txt} {
    foreach l [split [read [open $f]] "\n"] { set l [string trim $l]; if {$l ne "" && ![string match "#*" $l]} { dict set changed $l 1 } }
  }
  set n 0
  foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} { $net setSpecial; continue }
    set sw [odb::dbSWire_create $net FIXED]
    foreach shape [wire_shapes $wire] { odb::dbSBox_create $sw {*}[lrange $shape 1 end] NONE }
    odb::dbWire_destroy $wire; $net setSpecial; incr n
  }
  puts "ctx: $n nets special"
}
drt::check_drc -box {2600 77408 66541 132724} -output_file $::env(OUT) -marker_name ctx
puts "ctx: [[$block findMarkerCategory ctx] getMarkerCount] markers"
