# Synthesis of baltoro_phs to the yield-approved ASAP7 cells
yosys -import
source flow/settings.tcl

set out build/flow
set vt $synth_vt
set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
set logic_libs {}
foreach group {AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[format $group $vt_name].lib
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_${vt_name}_SS_nldm_220123.lib
set macro_libs [list $kit_dir/lib/NLDM/fakeregfile_128x64.lib $kit_dir/lib/NLDM/fakeram7_64x256.lib]

# Cells and macros as black boxes; the clock gate wrapper names the RVT gate
set gate_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib [concat $logic_libs [list $seq_lib $gate_lib] $macro_libs] {
    read_liberty -lib $lib
}

# RTL
set slang_args [list --top baltoro_phs --threads $threads --keep-hierarchy]
if {[info exists ::env(NUM_CORES)] && $::env(NUM_CORES) ne ""} {
    lappend slang_args -G NUM_CORES=$::env(NUM_CORES)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top baltoro_phs

# Assertions are for simulation only
chformal -remove

# Generic synthesis
set flatten [expr {$::env(SYNTH_HIERARCHY) ? "" : "-flatten"}]
synth -run begin:coarse -top baltoro_phs {*}$flatten

# Register arrays become flops word by word before any memory pass can widen them, so that
# every flop keeps the name of its RTL word and bit
yosys proc
if {!$::env(SYNTH_HIERARCHY)} {
    flatten
}
memory_collect
memory_map
opt_clean

synth -run coarse:fine -top baltoro_phs {*}$flatten
opt -purge

# Technology mapping, with register names kept for equivalence
synth -run fine:check -noabc
splitnets
yosys rename -wire t:*DFF*
set dont_use {}
set file [open $lib_dir/dont_use.txt]
foreach cell [split [string trim [read $file]] "\n"] {
    lappend dont_use -dont_use $cell
}
close $file

# Reset gates of register arrays
# A reset that reaches the flop only through abc logic can come out as s & !s, which is 0 in
# silicon and stays X in a four-state simulation, so reset never clears the flop there.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFFE_PP_} 01 \
    -cell {$_SDFF_PP?_} 01 -cell {$_SDFFE_PP?P_} 01 -cell {$_SDFFCE_PP?P_} 01
dffunmap {t:$_DFFE_PP_}

# Register arrays reach here as plain flops, because the reset is the innermost of their
# write muxes. A flop whose next state is constant while a reset is held gets that reset
# back, through a gate cell in front of the flop that abc cannot restructure.
set reset_flops {}
foreach reset {clk_rst apb_rst} {
    design -save unreset
    connect -unset $reset
    connect -set $reset 1'1
    opt_expr
    opt_clean
    tee -q -o $out/reset_flops.txt dump {t:$_DFF_P_}
    design -load unreset
    set file [open $out/reset_flops.txt]
    set cell {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*cell \$_DFF_P_ (\S+)$} $line -> name]} {
            set cell $name
        } elseif {$cell ne {} && [regexp {^\s*connect \\D 1'([01])$} $line -> value]} {
            lappend reset_flops $cell $reset $value
        }
    }
    close $file
}
foreach {cell reset value} $reset_flops {
    chtype -set "\\reset_gated_flop_$value" baltoro_phs/[string range $cell 1 end]
    connect -port $cell R $reset
}
techmap -map flow/reset_gate_map.v -D RESET_AND=AND2x2_ASAP7_75t_$vt -D RESET_OR=OR2x2_ASAP7_75t_$vt
techmap
opt_clean
dfflibmap -liberty $seq_lib {*}$dont_use
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$vt"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
abc -D $abc_delay_ps -constr $constraints {*}$liberty_args {*}$dont_use -dont_use *xp33* -dont_use HB*

# Ties, buffers and clean-up
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$vt A Y
check

# Reports and netlist
if {$::env(SYNTH_HIERARCHY)} {
    tee -o $out/synth_units.txt stat -liberty $seq_lib {*}$liberty_args
} else {
    tee -o $out/synth_stat.txt stat -liberty $seq_lib {*}$liberty_args
    write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
}
