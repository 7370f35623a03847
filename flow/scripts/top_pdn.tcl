# Top power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine grid and the M7 to M9 mesh
# M8 and M9 carry power alone and take most of their area. M7 straps are
# spaced to leave most of its tracks to signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.352 -offset 2.176
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing $::env(M7_STRAP_SPACING) \
  -pitch $::env(M7_STRAP_PITCH) -offset $::env(M7_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -spacing $::env(M8_STRAP_SPACING) \
  -pitch $::env(M8_STRAP_PITCH) -offset $::env(M8_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH) -spacing $::env(M9_STRAP_SPACING) \
  -pitch $::env(M9_STRAP_PITCH) -offset $::env(M9_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts apart
# The via generator packs V6 cuts 34 nm apart, under the 45 nm of the rules,
# and V8 cuts 58 nm apart, at the edge of their 57 nm.
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Cover the partitions with M7 straps of their own
# The drop analysis draws a hardened block's whole current at the middle of
# each of its M6 supply pins, where straps 4.2 um away cost 9.9 mV along the
# pins. The partition grid's straps replace the spine grid's M7 over the
# partitions.
define_pdn_grid -name partition -macro -cells gemv_partition -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]

# Centre a VDD and VSS pair on the partition's middle
set partition [[ord::get_db] findMaster gemv_partition]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {double([$partition getWidth]) / 2 / $dbu}]
set width $::env(PARTITION_M7_STRAP_WIDTH)
set spacing $::env(PARTITION_M7_STRAP_SPACING)
set pitch $::env(PARTITION_M7_STRAP_PITCH)
set offset [format %.3f [expr {fmod($middle - ($width + $spacing) / 2, $pitch)}]]
add_pdn_stripe -grid partition -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid partition -layers {M7 M8}

# Reach the SRAM supply pins on M4 from the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_128x64} -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}
