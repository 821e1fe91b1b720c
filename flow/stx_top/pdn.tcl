add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_west [$core xMin]
set channel_east [$core xMax]
set engines_west [$core xMax]
set engines_east [$core xMin]
set engines_south [$core yMax]
set engines_north [$core yMin]
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "stx_engine"} continue
  set box [$instance getBBox]
  if {[$box xMin] < $centre_x} {
    set channel_west [expr {max($channel_west, [$box xMax])}]
  } else {
    set channel_east [expr {min($channel_east, [$box xMin])}]
  }
  set engines_west [expr {min($engines_west, [$box xMin])}]
  set engines_east [expr {max($engines_east, [$box xMax])}]
  set engines_south [expr {min($engines_south, [$box yMin])}]
  set engines_north [expr {max($engines_north, [$box yMax])}]
}
set edge_west [ord::dbu_to_microns [expr {$engines_west - [$core xMin]}]]
set edge_east [ord::dbu_to_microns [expr {[$core xMax] - $engines_east}]]
set channel_centre [ord::dbu_to_microns [expr {($channel_west + $channel_east) / 2 - [$core xMin]}]]

# straps twice the platform's width, sized for 150 mW
set strap_width 4.4
set strap_spacing 4.0
set pair_pitch [expr {$strap_width + $strap_spacing}]

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2

# metal1 rails in the spine and edge strips
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# topmetal1 in the spine, edge strips and channels
# The engines' own TopMetal1 blocks these straps over them, so they stay in the spine, the edge
# strips and the channels. The straps in the channels and edge strips are the only vertical path
# from the taps to the spine, and at the platform's width the spine dropped 1.16% at the workload,
# so a wide pair fills each channel and each edge strip. The 4.4 um straps of the spine sit half a
# pitch off the channel. pdngen takes an offset from the core's corner to a strap's centre, but
# wants the whole pair inside the core from that offset, which limits the east pair to 6.5 um.
set pitch 75.6
set offset [format %.2f [expr {fmod($channel_centre + $pitch / 2 - $pair_pitch / 2, $pitch)}]]
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $pitch \
  -offset $offset

set wide_width 6.5
set wide_spacing 3.0
set wide_pair [expr {2 * $wide_width + $wide_spacing}]
set core_width [ord::dbu_to_microns [$core dx]]
foreach pair_start [list [expr {$channel_centre - $wide_pair / 2}] \
                         [expr {($edge_west - $wide_pair) / 2}] \
                         [expr {$core_width - ($edge_east + $wide_pair) / 2}]] {
  set wide_offset [expr {min($pair_start + $wide_width / 2, $core_width - $wide_pair)}]
  add_pdn_stripe -grid top -layer TopMetal1 -width $wide_width -spacing $wide_spacing \
    -pitch [format %.2f $core_width] -number_of_straps 1 -offset [format %.2f $wide_offset]
}

# topmetal2 over the whole die
# The supply taps land on the pair nearest each edge. That pair lies over the engines, 36 um inside
# the core, so that it crosses every engine TopMetal1 strap along the edge and a tap's current
# spreads over their TopVia2 arrays; a pair in the edge strip met only the channel straps and put
# a tap's whole current through one via array. The straps are 10 um wide, so that a pair carries
# the current of its taps in both directions. The pitch is stretched so that the last pair lies as
# far inside the north edge. Lines wider than 5 um that run side by side for more than 50 um must
# stand 5 um apart (the kit's TM2.bR), so the pair is spaced by 5 um.
set top2_width 10.0
set top2_spacing 5.0
set top2_pair_pitch [expr {$top2_width + $top2_spacing}]
set edge_offset 36.0
set span [expr {[ord::dbu_to_microns [$core dy]] - 2 * $edge_offset - $top2_pair_pitch}]
set pitch [format %.2f [expr {$span / round($span / 75.6)}]]
add_pdn_stripe -grid top -layer TopMetal2 -width $top2_width -spacing $top2_spacing -pitch $pitch \
  -offset $edge_offset -extend_to_boundary

# topmetal2 in the south and north edge strips
# The TopMetal1 straps of the edge strips end at the engines, below the first TopMetal2 pair, so
# without a TopMetal2 strap over them pdngen adds its own, 10 um wide and 2 um apart, which breaks
# TM2.bR. A pair of straps no wider than 5 um, to which that rule does not apply, joins them
# instead, in the middle of each strip.
set strip_width 4.8
set strip_spacing 3.0
set strip_pair [expr {2 * $strip_width + $strip_spacing}]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]
foreach {low high} [list $core_bottom [ord::dbu_to_microns $engines_south] \
                         [ord::dbu_to_microns $engines_north] [ord::dbu_to_microns [$core yMax]]] {
  if {$high - $low < $strip_pair + 2.0} {
    error "edge strip from $low to $high um is too narrow for a strap pair"
  }
  set strip_offset [expr {($low + $high) / 2 - $strip_pair / 2 + $strip_width / 2 - $core_bottom}]
  add_pdn_stripe -grid top -layer TopMetal2 -width $strip_width -spacing $strip_spacing \
    -pitch [format %.2f $core_height] -number_of_straps 1 -offset [format %.2f $strip_offset]
}

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# engines joined at every crossing
define_pdn_grid -macro -name engine -cells stx_engine -grid_over_boundary
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}
