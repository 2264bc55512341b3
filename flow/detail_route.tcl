# Detailed route on M2 to M7 along the global route's guides
source flow/libs.tcl
read_db build/flow/5_1_global_route.odb

set_routing_layers -signal $min_routing_layer-$max_signal_layer
file mkdir build/flow/reports
detailed_route -output_drc build/flow/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Markers left by the router, counted from its report
set markers 0
if {[file exists build/flow/reports/route_drc.rpt]} {
    set file [open build/flow/reports/route_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "*violation type:*" $line]} {
            incr markers
        }
    }
    close $file
}
puts "route: $markers violations after detailed routing"

write_db build/flow/5_2_detail_route.odb
write_verilog build/flow/5_2_detail_route.v
