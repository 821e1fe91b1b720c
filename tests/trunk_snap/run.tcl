# Test of the trunk widening's grid snap (flow/stx_top/trunk_widen.tcl)
# A block of one trunk net, clk, is made from the platform's technology LEF, with a Metal2 wire
# and three patches: one drawn off the 5 nm grid as the router drew it on clock_trunk_spine_net in
# build rel12 (offsets -100 -123 100 277 from its point), one narrow patch on the grid, and one
# off-grid patch after a junction. The widening's procedures are read from TRUNK_WIDEN_SCRIPT
# (the flow's script, or a faulty copy for the fault run) and run on the block. Every patch must
# then lie on the manufacturing grid, cover the patch that was drawn, and be at least the rule's
# width across; the summary must count two snapped patches. (A square patch is widened across one
# side only; the drawn patches here are longer than wide, as the router draws them.)
# Prints TRUNK SNAP PASS or TRUNK SNAP FAIL with each finding.

set script $::env(TRUNK_WIDEN_SCRIPT)
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip trunk_snap]
set net [odb::dbNet_create $block clk]
odb::dbBTerm_create $net clk
create_ndr -name clock_trunk -width {Metal2 0.4 Metal3 0.4} -spacing {Metal2 0.42 Metal3 0.42}
set ndr [$block findNonDefaultRule clock_trunk]
$net setNonDefaultRule $ndr
set metal2 [$tech findLayer Metal2]
set grid [$tech getManufacturingGrid]

# the wire as drawn: {point patch} on Metal2, then a junction path
set drawn {
  {10000 5000 {-100 -123 100 277}}
  {10000 9000 {-100 -200 100 200}}
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal2 ROUTED
set first [$encoder addPoint 10000 1000]
foreach item $drawn {
  lassign $item x y patch
  $encoder addPoint $x $y
  $encoder addRect {*}$patch
}
$encoder newPath $first ROUTED
$encoder addPoint 10000 1000
$encoder addRect -77 -223 123 177
$encoder addPoint 14000 1000
$encoder end
set drawn_abs [list {9900 4877 10100 5277} {9900 8800 10100 9200} {9923 777 10123 1177}]

# the widening's procedures, without its entry section
set stream [open $script]
set text [read $stream]
close $stream
set entry [string first "\nif \{\[info exists ::env(TRUNK_WIDEN_IN)\]\} \{" $text]
if {$entry < 0} { error "no entry section in $script" }
set own_script [info script]
info script [file normalize $script]
eval [string range $text 0 $entry]
info script $own_script
# the block's clk net is the whole trunk here
proc trunk_nets {block} { return [list [$block findNet clk]] }

set summary ""
rename puts trunk_puts
proc puts {args} {
  if {[string match "trunk widen: *nets*" [lindex $args end]]} { set ::summary [lindex $args end] }
  trunk_puts {*}$args
}
trunk_widen $block
rename puts {}
rename trunk_puts puts

# every patch of the wire, in absolute coordinates
set found {}
set need [[$ndr getLayerRule $metal2] getWidth]
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
set px 0
set py 0
while {1} {
  set opcode [$decoder next]
  if {$opcode == $odb::dbWireDecoder_END_DECODE} break
  if {$opcode == $odb::dbWireDecoder_POINT} {
    lassign [$decoder getPoint] px py
  } elseif {$opcode == $odb::dbWireDecoder_RECT} {
    set index [$decoder getJunctionId]
    lassign [lmap offset {0 1 2 3} { [$net getWire] getData [expr {$index + $offset}] }] x0 y0 x1 y1
    lappend found [list [expr {$px + min($x0, $x1)}] [expr {$py + min($y0, $y1)}] \
      [expr {$px + max($x0, $x1)}] [expr {$py + max($y0, $y1)}]]
  }
}

set failures {}
if {[llength $found] != [llength $drawn_abs]} {
  lappend failures "[llength $found] patches after widening, [llength $drawn_abs] drawn"
}
foreach rect $found before $drawn_abs {
  if {$rect eq ""} continue
  lassign $rect x0 y0 x1 y1
  foreach edge $rect {
    if {$edge % $grid != 0} { lappend failures "patch $rect: edge $edge off the $grid dbu grid" }
  }
  if {$before ne ""} {
    lassign $before bx0 by0 bx1 by1
    if {$x0 > $bx0 || $y0 > $by0 || $x1 < $bx1 || $y1 < $by1} {
      lappend failures "patch $rect does not cover the drawn patch $before"
    }
  }
  if {min($x1 - $x0, $y1 - $y0) < $need} {
    lappend failures "patch $rect narrower than the rule's $need dbu"
  }
}
if {![regexp {(\d+) patches snapped} $summary - snapped]} {
  lappend failures "no snap count in the widening's summary: '$summary'"
} elseif {$snapped != 2} {
  lappend failures "summary counts $snapped snapped patches, 2 were off the grid"
}
puts "patches after widening: $found"
if {[llength $failures]} {
  foreach failure $failures { puts "finding: $failure" }
  puts "TRUNK SNAP FAIL"
  exit 1
}
puts "TRUNK SNAP PASS"
