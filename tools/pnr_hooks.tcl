# Router hooks of the clock tree, routing and views stages

# Let a repair end short of its target. The stage reports slack and
# sign-off judges it, so a miss must not stop the run.
check_run -allow {RSZ-0062 RSZ-0064}

# Let the end-of-stage checks time the first corner. With the slow and fast
# corners loaded they name none, and the router stops on that.
check_run -allow {STA-1556}

# Let the router pass the density rules of M5 and Pad in the technology
# LEF, which it does not hold. The kit's DRC deck has no density rule
# either, so the M5 density of the tile is left unchecked.
check_run -allow {DRT-9890}

# Let the antenna check run on a kit without antenna rules, where it can
# only find nothing.
check_run -allow {ANT-9700}

# Let the timing views leave out the bounds on the ring-to-core crossings,
# which end on inner pins. The view then times ring_frozen into its first
# synchronizer stage as an ordinary input, which is tighter than the bound.
check_run -allow {LPN-0006}

# Repair timing on extracted wires. Each round routes what it changed and
# extracts again, and a round that makes timing worse is taken back.
# Hold is padded only at ends that miss the margin: by default the repair
# also pads ends that meet it narrowly, which put hundreds of buffers on
# the tile's pointer inputs that the extracted layout then met by 20 ps.
proc routed_timing_repair {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -hold_args {-hold_missed_only}
}

# Repair hold to a margin, padding only the ends that miss it
proc repair_hold {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Trials on the database. A change tried between start_trial and
# keep_trial stays; one ended by undo_trial is taken back with its wiring.
proc start_trial {} {
  begin_trial
}

proc keep_trial {} {
  end_trial -keep
}

proc undo_trial {} {
  end_trial -undo
}
