# Routed wire of a net as text, one decoder step a line

# Patches of a wire (RECT steps) in order, each as its four offsets from
# the last point. They are read from the wire's own opcodes (code 14 with
# three operands after it), since the decoder returns rects through
# reference arguments that the Tcl interface cannot take.
proc wire_rects {wire} {
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  return $rects
}

# Each line is a Tcl list: path, junction, short and vwire start a path,
# point and via lines carry the junction id that later branches refer to,
# rect is a patch relative to the last point, and rule names the non-default
# rule of the path above it.
proc wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set rects [wire_rects $wire]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set lines {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        lappend lines [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend lines [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_SHORT {
        lappend lines [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend lines [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend lines [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend lines [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_VIA {
        lappend lines [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend lines [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_RECT {
        set rects [lassign $rects rect]
        lappend lines [list rect {*}$rect]
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend lines [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        lappend lines [list bterm [[$decoder getBTerm] getName]]
      } $::odb::dbWireDecoder_RULE {
        lappend lines [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
      } default {
        odb::delete_dbWireDecoder $decoder
        error "wire of [$net getName] has decoder step $opcode, which wire_text does not know"
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $lines
}
