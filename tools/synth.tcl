# Synthesis script

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# Read the SS libraries, LVT first so that it sets the units. Bar the flop
# that has no scan twin, the scan flops that layout puts in, and the weak
# cells that crowd pin access.
foreach lib $env(SYNTH_LIBS) {
  read_liberty -dont_use {DFFHQx4_* SDF* *xp*_ASAP7_* *x1p*_ASAP7_*} $lib
}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources of the file list
set sources {}
set includes {}
set list [open $env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
  regsub {(//|#).*} $line {} line
  foreach word $line {
    if {[regexp {^\+incdir\+(.*)$} $word -> dir]} {
      lappend includes {*}[split [string trimright $dir +] +]
    } elseif {$word ne ""} {
      lappend sources $word
    }
  }
}
close $list
set options [list -top $top]
foreach dir $includes {
  lappend options -include $dir
}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Weigh area first where the build asks for it (SYNTH_AREA_FIRST=1)
set goal {}
if {[info exists env(SYNTH_AREA_FIRST)] && $env(SYNTH_AREA_FIRST)} {
  set goal {-goal area}
}
synthesize -stages $out/stages {*}$goal

# Write the netlist and the counts
report_results > $out/synth.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
write_netlist $out/$top.v
