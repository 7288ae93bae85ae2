# ECO netlist patch

source eco/settings.tcl
source tools/pnr_top_hooks.tcl
source tools/pnr_eco_hooks.tcl
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]

# Record the start cells and the pins of every start net
set file [open $start_cells w]
foreach inst [$block getInsts] {
    puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
close $file
set file [open $start_nets w]
foreach net [$block getNets] {
    set pins [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
    puts $file [list [$net getName] [lsort $pins]]
}
close $file

# Map each register to its name before the suffix of synthesis
proc base_name {name} {
    lindex [split [string map {\\ ""} $name] \$] 0
}
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFFHQN|ICG)} [[$inst getMaster] getName]]} {
        dict set registers [base_name [$inst getName]] $inst
    }
}
puts "eco netlist: [dict size $registers] registers in the start database"

# Find the net of a reference, making it if the pin has none
proc reference_net {reference} {
    global block registers
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "no port $name"
            }
            return [$bterm getNet]
        }
        register {
            if {![dict exists $registers $name]} {
                error "no register $name in the start database"
            }
            set term [[dict get $registers $name] findITerm $pin]
        }
        macro -
        cell {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no instance $name in the start database"
            }
            set term [$inst findITerm $pin]
        }
        default {
            error "unknown reference $reference"
        }
    }
    if {$term eq "NULL"} {
        error "no pin $pin on $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[string map {. _ [ _ ] _ \\ _ / _} $name]_$pin"]
        $term connect $net
    }
    return $net
}

# Escape the brackets of a synthesis name as the database holds them
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Read the patch
set file [open $patch]
set records [split [string trim [read $file]] "\n"]
close $file

# Make the new cells. New flip-flops become the scan flop of the same drive
# and Vt, and take their clock, scan enable and scan input once placed.
set added {}
foreach record $records {
    lassign $record kind name master pins
    if {$kind ni {register gate}} {
        continue
    }
    if {$kind eq "register"} {
        if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master -> variant]} {
            error "no scan flop for $name ($master)"
        }
        set master SDFH$variant
        set name [database_name $name]
    }
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "no cell $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "$name is already in the start database"
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "clock"} {
            continue
        }
        [$inst findITerm $pin] connect [reference_net $reference]
    }
    lappend added [$inst getName]
}
puts "eco netlist: [llength $added] cells added"

# Move the changed endpoints to their new cones, and keep their old nets
set old_nets {}
foreach record $records {
    lassign $record kind target reference
    if {$kind ne "endpoint"} {
        continue
    }
    lassign $target target_kind name pin
    switch $target_kind {
        register { set inst [dict get $registers $name] }
        macro { set inst [$block findInst $name] }
        default { error "endpoint $target is not handled" }
    }
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        lappend old_nets $old
    }
    $term connect [reference_net $reference]
    puts "eco netlist: [$inst getName]/$pin moves to [[$term getNet] getName]"
}

# Remove the old cones that now drive nothing. A cell goes when none of its
# outputs has a load left, and its inputs are then looked at in turn.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}
set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[net_loads $net] > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDFH|DFFHQN|ICG)} [$master getName]]} {
            continue
        }
        set busy 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [net_loads [$term getNet]] > 0} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        foreach term [$inst getITerms] {
            set input [$term getNet]
            if {$input ne "NULL" && ![$term isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
                lappend pending $input
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
set file [open $eco/removed.txt w]
foreach cell $removed {
    puts $file $cell
}
close $file
puts "eco netlist: [llength $removed] start cells removed"
foreach cell $removed {
    puts "eco netlist:   removed [lindex $cell 0] ([lindex $cell 1])"
}

write_db $eco/netlist.odb
