# =============================================================
# libraries.tcl  Technology, cell and SRAM views
# =============================================================

set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# The SRAM view limits its address and mask pins to 0.04 ns, which no cell
# of the kit drives, so repair stops on them. A run-time copy without that
# limit is read instead, and the constraints bound those pins.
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

read_liberty $slow_lib
read_liberty $sram_lib_copy
