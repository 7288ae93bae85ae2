# Top power grid

source flow/top/settings.tcl
source tools/pnr_top_hooks.tcl
read_db $build/pins.odb
source flow/top/geometry.tcl

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find where a strap set starts on the bump grid
# Straps of each net repeat every 10 um, VDD centred 7.5 um and VSS 2.5 um
# west or south of a bump centre, so every 20 um pad covers two straps of
# each net. Offsets count from the core edge to the first strap's centre.
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
proc bump_offset {core_edge} {
    set first [expr {$::bump_pitch / 2 - 7.5 - $core_edge}]
    expr {$first - floor($first / $::bump_strap_pitch) * $::bump_strap_pitch}
}

# Spine rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -pitch $spine_strap_pitch -offset 1.0
set spine_straps [expr {int(($spine - 4.0) / $spine_strap_pitch)}]
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -pitch $spine_strap_pitch \
    -offset [expr {$spine_bottom - $core_y + 2.0}] -number_of_straps $spine_straps

# Bump straps over the whole die
set half [expr {$bump_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $bump_strap_pitch \
    -spacing [expr {$half - $m7_strap_width}] -offset [bump_offset $core_x]
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -pitch $bump_strap_pitch \
    -spacing [expr {$half - $m8_strap_width}] -offset [bump_offset $core_y]
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch $bump_strap_pitch \
    -spacing [expr {$half - $m9_strap_width}] -offset [bump_offset $core_x]

# Join the layers
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Land M7 on the tiles' M6 supply straps
define_pdn_grid -name tiles -macro -cells qdec_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Reach the SRAMs' M4 supply pins from M5
# Each SRAM draws its 4 mW through its M4 rails, and the spine's M5 straps
# cross them only every 5.4 um, which left 5 to 8 mV of drop between the
# spine and each SRAM. Straps over the SRAMs at a fifth of that pitch join
# every rail to the spine's M6 straps close to where the current leaves.
define_pdn_grid -name srams -macro -cells {fakeram.*} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width $m5_strap_width -pitch $sram_strap_pitch -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Write the bump feed points for the sign-off configuration
set sources [open $build/power_sources.toml w]
foreach net {VDD VSS} {
    set points {}
    for {set column 0} {$column < $die_width / $bump_pitch} {incr column} {
        for {set row 0} {$row < $die_height / $bump_pitch} {incr row} {
            set bump_net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
            if {$bump_net ne $net} {
                continue
            }
            set x [expr {$bump_pitch / 2 + $column * $bump_pitch}]
            set y [expr {$bump_pitch / 2 + $row * $bump_pitch}]
            set near [expr {$net eq "VDD" ? -7.5 : -2.5}]
            foreach dx [list $near [expr {$near + $bump_strap_pitch}]] {
                foreach dy {-5.0 5.0} {
                    lappend points [format {["M9", %.1f, %.1f]} [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
puts "pdn: bump feed points in $build/power_sources.toml"

write_db $build/pdn.odb
