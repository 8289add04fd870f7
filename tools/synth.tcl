# =============================================================
# synth.tcl  Gatesyn synthesis of tsunami_lct, slow corner
# =============================================================

# Run words
# Words on the command line are name=value pairs and override these.
array set run {
    top      tsunami_lct
    files    rtl/files.f
    sdc      constraints/func.sdc
    out      build/synth
    taps     {}
    threads  8
    hierarchy 0
}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> name value] || ![info exists run($name)]} {
        error "synth.tcl: unknown word '$word'"
    }
    set run($name) $value
}
set out $run(out)
file mkdir $out

# Libraries
set cells_ref $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_ref  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram      sky130_sram_1kbyte_1rw1r_32x256_8

set_thread_count $run(threads)

# The SRAM has a typical view only. It is read last, because the first
# library sets the units.
read_liberty -dont_use {*probe* *lpflow*} \
    $cells_ref/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $sram_ref/lib/${sram}_TT_1p8V_25C.lib
read_lef \
    $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $cells_ref/lef/sky130_fd_sc_hd.lef \
    $sram_ref/lef/$sram.lef

# Registers
# Registers keep their names and polarity, and equal or constant ones stay,
# so that the sign-off RTL check and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Count runs keep the named units as modules, with logic optimised across
# their borders, so that cells can be counted per unit.
if {$run(hierarchy)} {
    set_keep_hierarchy -all -across
}

# Sources
proc read_file_list {path} {
    set sources {}
    set includes {}
    set handle [open $path r]
    foreach line [split [read $handle] "\n"] {
        regsub {(//|#).*$} $line {} line
        foreach word $line {
            if {[regexp {^\+incdir\+(.+)$} $word -> folder]} {
                lappend includes {*}[split [string trimright $folder +] +]
            } elseif {[regexp {^-I(.+)$} $word -> folder]} {
                lappend includes $folder
            } else {
                lappend sources $word
            }
        }
    }
    close $handle
    return [list $sources $includes]
}

lassign [read_file_list $run(files)] sources includes
set rtl_options [list -top $run(top) -ignore_assertions]
foreach folder $includes {
    lappend rtl_options -include $folder
}
if {$run(taps) ne {}} {
    lappend rtl_options -parameter CANCEL_TAPS=$run(taps)
}
read_rtl {*}$rtl_options {*}$sources

# Constraints
# The port budgets source the sign-off helper for the mean clock arrival.
read_sdc -read_dir /opt/signoff $run(sdc)

# Kit cells placed by the wrappers
# An always-enabled clock gate would otherwise be swept.
set kit_cells [get_cells -quiet -hierarchical *u_cell]
if {[llength $kit_cells]} {
    set_dont_touch $kit_cells
}

# Build
synthesize -stages $out/stages -removed $out/removed.tsv

# Netlist and reports
# A count run writes its netlist flat, with the unit path in front of every
# cell name, for the cell counts per unit.
if {$run(hierarchy)} {
    write_netlist -flat -paths $out/$run(top).v
} else {
    write_netlist $out/$run(top).v
}
write_register_record $out/registers.tsv
report_results               > $out/results.rpt
report_cell_usage            > $out/cell_usage.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20  > $out/checks.rpt
report_check_types            > $out/design_rules.rpt
report_memories               > $out/memories.rpt
report_self_check             > $out/self_check.rpt
