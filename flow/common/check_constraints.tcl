# Constraint coverage before repair

# Stop on a port without a delay, an untimed endpoint, a loop or an
# unclocked register
if {![check_setup -verbose -no_input_delay -no_output_delay]} {
  error "the constraints leave ports untimed"
}
source flow/common/check_clocks.tcl
