# Clock nets left without a tree

# Put a buffer on each net from a clock gate that drives its registers
# directly. The tree builder leaves a gate of a few sinks as it is, and
# sign-off takes such a branch for a clock without a tree.
proc buffer_bare_clock_nets {buffer} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sinks 0
    set bare 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      incr sinks
      if {[string match {BUF*} [[[$term getInst] getMaster] getName]]} {
        set bare 0
      }
    }
    if {$bare && $sinks > 1} {
      set name "clock_leaf_$count"
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer -buffer_name $name -net_name $name
      puts "Clock net [$net getName]: $sinks sinks get buffer $name"
      incr count
    }
  }
}
