# QDEC tile, timing views for the top

# Leave the input drivers out, because the top times its own drivers into
# the view's pins, and leave the scan controls free, so that the view holds
# the scan arcs that the top needs in mode shift.
set core_period 1000
set ring_period 20000
set test_value free
set timing_view 1
source [file join [file dirname [info script]] qdec_tile.common.sdc]
