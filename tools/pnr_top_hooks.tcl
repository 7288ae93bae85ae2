# Router hooks of the top's layout stages

# Take the tile's hooks, whose traps the top meets in the same stages
source tools/pnr_hooks.tcl

# Let the top link the tile's timing view although its tile_id and scan
# control pins are tied or held and some of its inputs share a net. The
# view cannot know that such pins move together, which costs accuracy
# inside the tile only.
check_run -allow {STA-3792 STA-3793}


# Leave out the router's cures for nets that switching neighbours could
# disturb. Without a sign-off aim it still buffers every net into or over
# a hardened block for sharper edges than any limit asks for, 10,217
# buffers on the top's first global routes, which then overflowed in the
# spine. The setting is kept in the database, so call this once the
# design is loaded.
proc skip_noise_cures {} {
    set_signoff_parts -noise_cures 0
}
