# Scan flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by the scan flop of the same drive and Vt, under
# the same name. The scan flop has more pins, so the instance is made anew.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master -> variant]} {
    continue
  }
  set kept 0
  foreach pattern $scan_keep {
    if {[string match $pattern $name]} {
      set kept 1
    }
  }
  if {$kept} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH$variant]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFH$variant for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  $inst setOrient $orientation
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  incr swapped
}
puts "Scan swap: $swapped flops"
