# QDEC tile, functional mode

set core_period 1000
set ring_period 20000
set test_value 0
source [file join [file dirname [info script]] qdec_tile.common.sdc]
