# Hand-off constraints in a plain timer

set design $::env(HANDOFF_DESIGN)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
puts "handoff timing: $design, [file tail $sdc]"

# Read the hand-off netlist and parasitics with this corner's libraries
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# Refuse any file that the constraints source from outside their own
# folder, such as the sign-off environment's helper, which a timer elsewhere
# does not have
rename source real_source
proc source {args} {
  set file [file normalize [lindex $args end]]
  if {[file dirname $file] ne [file dirname [file normalize $::sdc]]} {
    error "the constraints source $file, which the hand-off does not hold"
  }
  uplevel 1 [list real_source {*}$args]
}
set ::sdc_warnings 0
read_sdc -echo $sdc
rename source {}
rename real_source source

# Write the worst slack of every endpoint, with its start and check
set_cmd_units -time ns
set stream [open $out.part w]
foreach side {max min} {
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_property $path_end endpoint]
    set start [get_property $path_end startpoint]
    set role [$path_end check_role]
    puts $stream [join [list slack $side $role [$end is_top_level_port] [$start is_top_level_port] \
      [format %.6f [get_property $path_end slack]] [get_full_name $end] [get_full_name $start]] \t]
    incr count
  }
  puts $stream [join [list worst $side [format %.6f [worst_slack -$side]]] \t]
  puts "handoff timing: $count endpoints, worst $side slack [format %.4f [worst_slack -$side]] ns"
}
close $stream
file rename -force $out.part $out
