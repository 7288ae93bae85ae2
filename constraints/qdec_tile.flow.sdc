# QDEC tile, layout flow

# Time mode func with the scan controls free, so that repair also sees the
# scan paths, whose hold sign-off checks in mode shift.
set core_period 1000
set ring_period 20000
set test_value free
source [file join [file dirname [info script]] qdec_tile.common.sdc]
