# The detailed router's patches (RECT entries of the wires) over every signal net of a block.
proc wire_patches {block} {
  set patches 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_RECT} { incr patches }
    }
  }
  return $patches
}
