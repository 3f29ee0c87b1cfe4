# -----------------------------------------------------------------------------
# adapter_pdn.tcl: top power grid over arm, SRAMs and partitions
# -----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps stop at obstructions, so M5 and M6 are closed over the partitions
# while the grid is built, and adapter_post_pdn.tcl opens them again. The
# arm's straps then stay out of the partitions and their M6 bands.
set block [ord::get_db_block]
set m6_gap [ord::microns_to_dbu [expr { [info exists ::env(ADAPTER_M6_PARTITION_GAP)] ? $::env(ADAPTER_M6_PARTITION_GAP) : 0 }]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "d2d_module" } continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
    [expr { [$box xMin] - $m6_gap }] [$box yMin] [expr { [$box xMax] + $m6_gap }] [$box yMax]
}

# pdngen's own V6 arrays stand 34 nm apart where the rules ask 45
set v6_pitch { 0.078 0.078 }

# =============================================================================
# Standard cells: rails, M5 and M6 straps at the partition's pitch, M7 on top
# =============================================================================

# The M7 straps are the top's supply pins and run over the whole block,
# partitions and SRAMs included. The notch's obstructions cut every layer.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The east layout moves the M5 and M7 straps so that a pair of each lies
# over its east strip, which rows, partitions and die edge cut off
set m5_offset [expr { [info exists ::env(ADAPTER_M5_OFFSET)] ? $::env(ADAPTER_M5_OFFSET) : 0.300 }]
set m7_offset [expr { [info exists ::env(ADAPTER_M7_OFFSET)] ? $::env(ADAPTER_M7_OFFSET) : 2.000 }]
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 at the pitch of M5 and M6: over the partitions M7 is the top's only
# layer, and each supply bump feeds a partition through the V6 cuts of the
# M7 straps near it onto the partition's M6 pins. At a pitch of 10.8 um the
# drop at the partitions' pins read 21 mV at the slow corner's power, 3%
# of the supply (sign-off run of adapter-route-3)
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset $m7_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_pitch

# =============================================================================
# SRAMs: M5 straps across their M4 supply pins
# =============================================================================

# Upright or mirrored, an SRAM's M4 supply pins run east to west, so M5 straps
# cross them and join the core grid's M6 straps, which run on over the SRAMs
# and their channels. An M6 grid of the SRAMs' own, as first built, joined
# only the one or two M7 straps over each SRAM and left the SRAM columns
# without a path across them: 175 to 184 mV of drop there (adapter-route-3).
define_pdn_grid -macro -cells fakeram_256x128 -name sram -voltage_domains CORE \
  -halo { 0.54 0.27 0.54 0.27 } -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# =============================================================================
# Partitions: joined from M7 to their M6 supply pins
# =============================================================================

define_pdn_grid -macro -cells d2d_module -name partition -voltage_domains CORE \
  -halo { 0 0 0 0 }
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $v6_pitch
