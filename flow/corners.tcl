# =============================================================
# corners.tcl  Views at the slow and fast corners
# =============================================================

set_thread_count $threads

# The SRAM view has no antenna values, so its inputs would pass every
# check while the nets into them break the rule in silicon. A run-time copy
# gives each input a gate area, and the router repairs against it.
set sram_lef_copy [file join $build_root layout lef [file tail $sram_lef]]
if {![file exists $sram_lef_copy] || [file mtime $sram_lef_copy] < [file mtime $sram_lef]} {
  file mkdir [file dirname $sram_lef_copy]
  set source_file [open $sram_lef r]
  set text [read $source_file]
  close $source_file
  regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA $sram_gate_area ;" text
  set copy_file [open $sram_lef_copy w]
  puts -nonewline $copy_file $text
  close $copy_file
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef_copy

# The SRAM copy without its 0.04 ns pin limit, as the earlier stages read it
set sram_lib_copy [file join $build_root layout lib [file tail $sram_lib]]
if {![file exists $sram_lib_copy] || [file mtime $sram_lib_copy] < [file mtime $sram_lib]} {
  file mkdir [file dirname $sram_lib_copy]
  set source_file [open $sram_lib r]
  set text [read $source_file]
  close $source_file
  regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $text {} text
  set copy_file [open $sram_lib_copy w]
  puts -nonewline $copy_file $text
  close $copy_file
}

# A caller may load one corner alone, as sign-off times them.
if {![info exists corners]} {
  set corners {slow fast}
}
set corner_lib [dict create slow $slow_lib fast $fast_lib]
set corner_rules [dict create slow $slow_rc_rules fast $fast_rc_rules]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $corner_lib $corner]
  read_liberty -corner $corner $sram_lib_copy
}
