source [file dirname [info script]]/top_load.tcl

load_stage 2_floorplan
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top's own area
# As in the partitions, the M1 rails are doubled on M2 and met by M5 and M6
# straps. M7 straps run over the whole core and are the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing offset} $straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $strap_pitch -offset $offset
}
lassign $top_strap top_layer top_width top_spacing top_pitch top_offset
add_pdn_stripe -grid core -layer $top_layer -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6 to M7 vias stand closer than the V6 spacing rule
add_pdn_connect -grid core -layers [list M6 $top_layer] -cut_pitch {0.078 0.078}

# session SRAM
# fakeram supply rails run across the macro on M4 and meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# partitions
# Their supply pins are M6 straps, which the M7 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid partitions -layers [list M6 $top_layer] -cut_pitch {0.078 0.078}

pdngen

# every supply pin on its net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 40 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_grid
