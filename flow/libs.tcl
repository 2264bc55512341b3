# Liberty of the approved cells at SS, and the macros' typical view
source flow/settings.tcl
set_thread_count $threads

foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_*.lib]] {
        read_liberty $lib
    }
}
read_liberty $kit_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $kit_dir/lib/NLDM/fakeram7_64x256.lib

# Cells kept out of mapping and repair, once a design is linked
proc dont_use_cells {} {
    set file [open $::lib_dir/dont_use.txt]
    set_dont_use [split [string trim [read $file]] "\n"]
    close $file
}
