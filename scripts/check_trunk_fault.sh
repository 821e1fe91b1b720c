#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

level=${TRUNK_LEVEL:-stx_engine}
good=${TRUNK_ODB:-build/$level/results/ihp-sg13g2/$level/base/6_final.odb}
work=build/trunk_check/fault_$level
if [ ! -f "$good" ]; then
    echo "no routed database at $good"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Two faults are derived from the routed database: the longest segment of a trunk net redrawn at
# the layer's default width, and a wire of a new net laid beside that segment at the minimum
# spacing.
cat > "$work/derive.tcl" <<'EOF'
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] eq "stx_top"} {
  set net [[[$block findInst clock_trunk_root] findITerm X] getNet]
} else {
  set net [[$block findBTerm clk] getNet]
}
set wire [$net getWire]

# wire as plain steps
set steps {}
set decoder [odb::dbWireDecoder]
$decoder begin $wire
set layer NULL
set rule NULL
set last {}
while {1} {
  set opcode [$decoder next]
  if {$opcode == $odb::dbWireDecoder_END_DECODE} break
  if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
      || $opcode == $odb::dbWireDecoder_SHORT} {
    set layer [$decoder getLayer]
    set rule NULL
    set last [expr {$opcode == $odb::dbWireDecoder_JUNCTION ? [concat [$decoder getPoint] {{}}] : {}}]
  } elseif {$opcode == $odb::dbWireDecoder_RULE} {
    set rule [$decoder getRule]
  } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
    set point [expr {$opcode == $odb::dbWireDecoder_POINT_EXT ? [$decoder getPoint_ext] : [concat [$decoder getPoint] {{}}]}]
    if {[llength $last] && [lrange $last 0 1] ne [lrange $point 0 1]} {
      lappend steps [list segment $layer $rule $last $point]
    }
    set last $point
  } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
    set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
    lappend steps [list via $layer $rule $last $via $opcode]
    set layer [$decoder getLayer]
    if {$rule ne "NULL"} {
      set rule [[$rule getNonDefaultRule] getLayerRule $layer]
    }
    set last [concat [lrange $last 0 1] {{}}]
  } elseif {$opcode == $odb::dbWireDecoder_RECT} {
    set index [$decoder getJunctionId]
    lappend steps [list rect $layer $rule $last [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]]
  }
}

# longest segment
set longest -1
set length 0
for {set index 0} {$index < [llength $steps]} {incr index} {
  lassign [lindex $steps $index] kind layer rule start end
  if {$kind ne "segment"} continue
  set span [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  if {$span > $length} {
    set longest $index
    set length $span
  }
}
if {$longest < 0} {
  error "no segment on [$net getName]"
}
lassign [lindex $steps $longest] - layer rule start end
lassign $start x0 y0
lassign $end x1 y1
set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
puts "longest segment of [$net getName]: [$layer getName] $x0 $y0 to $x1 $y1, width $width"

# neighbour at the minimum spacing
set neighbour [odb::dbNet_create $block trunk_fault_neighbour]
set neighbour_wire [odb::dbWire_create $neighbour]
set encoder [odb::dbWireEncoder]
$encoder begin $neighbour_wire
$encoder newPath $layer ROUTED
set offset [expr {$width / 2 + [$layer getSpacing] + [$layer getWidth] / 2}]
set half_length [expr {min(5 * [$block getDbUnitsPerMicron], $length / 2)}]
set middle_x [expr {($x0 + $x1) / 2}]
set middle_y [expr {($y0 + $y1) / 2}]
if {$y0 == $y1} {
  $encoder addPoint [expr {$middle_x - $half_length}] [expr {$y0 + $offset}]
  $encoder addPoint [expr {$middle_x + $half_length}] [expr {$y0 + $offset}]
} else {
  $encoder addPoint [expr {$x0 + $offset}] [expr {$middle_y - $half_length}]
  $encoder addPoint [expr {$x0 + $offset}] [expr {$middle_y + $half_length}]
}
$encoder end
write_db $::env(NEIGHBOUR_ODB)
odb::dbNet_destroy $neighbour

# trunk redrawn with the longest segment at the default width
odb::dbWire_destroy $wire
set wire [odb::dbWire_create $net]
$encoder begin $wire
for {set index 0} {$index < [llength $steps]} {incr index} {
  set step [lindex $steps $index]
  lassign $step kind layer rule start
  if {$kind eq "segment" && $index == $longest} {
    set rule NULL
  }
  if {$rule eq "NULL"} {
    $encoder newPath $layer ROUTED
  } else {
    $encoder newPath $layer ROUTED $rule
  }
  $encoder addPoint {*}[lsearch -all -inline -not -exact $start {}]
  switch $kind {
    segment { $encoder addPoint {*}[lsearch -all -inline -not -exact [lindex $step 4] {}] }
    via {
      if {[lindex $step 5] == $odb::dbWireDecoder_VIA} {
        $encoder addVia [lindex $step 4]
      } else {
        $encoder addTechVia [lindex $step 4]
      }
    }
    rect { $encoder addRect {*}[lindex $step 4] }
  }
}
$encoder end
write_db $::env(NARROW_ODB)
EOF

GOOD_ODB=$good NEIGHBOUR_ODB=$work/neighbour.odb NARROW_ODB=$work/narrow.odb \
    openroad -no_splash -no_init -threads 2 -exit "$work/derive.tcl" > "$work/derive.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$work/neighbour.odb" ] || [ ! -f "$work/narrow.odb" ]; then
    echo "could not derive the faulty databases, see $work/derive.log"
    exit 1
fi
grep "^longest segment" "$work/derive.log"

# the sign-off's fault run takes only the derived databases
if [ -n "${TRUNK_DERIVE_ONLY:-}" ]; then
    exit 0
fi

# the check must fail on each, and for the fault put in
status=0
for fault in narrow neighbour; do
    TRUNK_ODB=$work/$fault.odb TRUNK_LEVEL=$level \
        openroad -no_splash -no_init -threads 2 -exit scripts/check_trunk.tcl > "$work/$fault.log" 2>&1
    result=$?
    grep -E "^  (narrow|close)|^TRUNK" "$work/$fault.log"
    case $fault in
        narrow) expected="^  narrow wire" ;;
        neighbour) expected="^  close .* to net trunk_fault_neighbour" ;;
    esac
    if [ $result -ne 0 ] && grep -q "^TRUNK FAIL" "$work/$fault.log" && grep -q "$expected" "$work/$fault.log"; then
        echo "trunk check failed on the $fault fault, as it must"
    else
        echo "trunk check did not fail on the $fault fault"
        status=1
    fi
done
exit $status
