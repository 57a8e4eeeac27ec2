# ============================================================================
# macro_views.tcl : run-time SRAM views for the top
# ============================================================================

set out_dir   [lindex $argv 0]
set sram_root $env(PDK_ROOT)/$env(PDK)/libs.ref/sky130_sram_macros
set macros    {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set gate_area 0.06

file mkdir $out_dir

foreach macro $macros {

  # The kit's Liberty limits address and mask slew to 0.04 ns, which no cell
  # meets. The copy drops that limit, and the SDC's own limit holds the pins.
  set in [open $sram_root/lib/${macro}_TT_1p8V_25C.lib]
  set out [open $out_dir/$macro.lib w]
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {$dropped == 0} {
    error "$macro: no 0.04 ns max_transition found in the kit's Liberty"
  }

  # The kit's LEF has no antenna values, so every input pin gets a gate area
  # in the copy and the router repairs the nets into it.
  set in [open $sram_root/lef/$macro.lef]
  set out [open $out_dir/$macro.lef w]
  set added 0
  while {[gets $in line] >= 0} {
    if {[regexp {^VERSION } $line]} {
      set line "VERSION 5.7 ;"
    }
    puts $out $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      puts $out "      ANTENNAGATEAREA $gate_area ;"
      incr added
    }
  }
  close $in
  close $out
  if {$added == 0} {
    error "$macro: no input pins found in the kit's LEF"
  }
  puts "$macro: $dropped slew limits dropped, $added input pins given a gate area"
}
