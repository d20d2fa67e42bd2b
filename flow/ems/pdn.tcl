# ems power grid
source flow/common.tcl
source flow/ems/settings.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set_thread_count $thread_count

read_db $build_dir/scan.odb

# The platform leaves M8 and M9 without resistance, which stops the grid analysis (PSM-0021).
# These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# Rails on M1 and M2 and straps on M5 and M6 as in the partition, in the top's own areas.
# M7 crosses everything and lands on the partitions' M6 pins. M8 and M9 carry power only,
# and M9 holds the supply pins under the bumps.
# The bank field draws about 3.4 W/mm2. With 1.6 um M8 and M9 straps every 25 um, those two
# layers alone lost 14 mV of the 9.45 mV allowed (run ems_ir_01), so they are now as dense as
# the deck allows: 1.8 um stays under the 2 um maximum and the 1.805 um width that needs two
# cuts, and 1 um is the wide-metal spacing. M5 straps come every 3.6 um rather than 5.4, since
# the clock and hold buffers packed in the bank channels lost 5 to 6 mV more behind a single
# strap pair in each channel.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's V6 and V8 arrays break the deck's cut spacing (45 and 57 nm) unless the pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks
# The banks' supply pins are M4 bars across the macro. Dense M5 straps pick them up,
# and M6 straps over the bank carry them to the M7 straps.
# The grid's halo is 1.0 um in y rather than the keep-out's 1.08. With 1.08 the VDD rail of the
# first row above the lower bank row lay 6 nm inside the halo and got no via from M5, and its
# cells lost 8 mV more than their neighbours (run ems_ir_01).
lassign [dict get $keep_outs fakeram_256x128] bank_halo_x bank_halo_y
set bank_halo [list $bank_halo_x [expr {min($bank_halo_y, 1.0)}]]
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo [concat $bank_halo $bank_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# Partitions: the top's M7 straps land on their M6 pins.
set port_halo [dict get $keep_outs ems_port]
define_pdn_grid -name partitions -macro -cells ems_port -voltage_domains CORE \
    -halo [concat $port_halo $port_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# South gap
# The lane and release nets climb on M3 from the south edge through their port buffers in the band
# to the partitions' pins. The grid's lowest M6 pair, the M5 stubs that the partitions cut from the
# straps, their via stacks and the foot of each M7 strap all lay in that gap, and detailed routing
# found no way past them for lane bits (DRT-0255, run ems_route_02). Above M2 the gap is left to
# signals: shapes and vias wholly inside it go, and M7 straps start at its top. The rails stay for
# the band's rows, fed by the M5 straps in the channels.
set block [ord::get_db_block]
set gap_top [ord::microns_to_dbu $south_gap]
proc overlaps {box boxes} {
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set removed 0
foreach net {VDD VSS} {
    # Straps that run on out of the gap keep the via stacks that feed them from the rails.
    set through {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box yMin] < $gap_top && [$box yMax] > $gap_top
                && [[$box getTechLayer] getName] eq "M5"} {
                lappend through $box
            }
        }
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMin] >= $gap_top} {
                continue
            }
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set top [[$via getTopLayer] getName]
                if {$top in {M1 M2} || [$box yMax] > $gap_top || ($top in {M3 M4 M5} && [overlaps $box $through])} {
                    continue
                }
            } else {
                set layer [$box getTechLayer]
                if {[$layer getName] in {M1 M2} || ([$layer getName] in {M3 M4} && [overlaps $box $through])} {
                    continue
                }
                if {[$box yMax] > $gap_top} {
                    if {[$layer getName] ne "M7"} {
                        continue
                    }
                    odb::dbSBox_create $swire $layer [$box xMin] $gap_top [$box xMax] [$box yMax] [$box getWireShapeType]
                }
            }
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "south gap: $removed supply shapes and vias above M2 removed or cut back"

check_supplies
write_db $build_dir/pdn.odb
