read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set library [odb::dbLib_create [ord::get_db] ir_spread_sinks $tech "/"]

# EDITS
# A partition's supply pins become wires of the top's nets before its supply
# terminals are disconnected, so that its straps stay in the grid.
set sinks 0
set edits [open $::env(IR_EDITS)]
while {[gets $edits line] >= 0} {
  set fields [split $line]
  switch [lindex $fields 0] {
    wire {
      lassign $fields - net layer x1 y1 x2 y2
      set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
      odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
    }
    detach {
      set inst [$block findInst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { $iterm disconnect }
      }
    }
    sink {
      lassign $fields - name net layer x y
      set type [[$block findNet $net] getSigType]
      set master [$library findMaster IR_SINK_${net}_$layer]
      if {$master eq "NULL"} {
        set master [odb::dbMaster_create $library IR_SINK_${net}_$layer]
        $master setWidth 40
        $master setHeight 40
        $master setType BLOCK
        set mterm [odb::dbMTerm_create $master $net INOUT $type]
        odb::dbBox_create [odb::dbMPin_create $mterm] [$tech findLayer $layer] 0 0 40 40
        $master setFrozen
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrigin [expr {$x - 20}] [expr {$y - 20}]
      $inst setPlacementStatus FIRM
      [$inst findITerm $net] connect [$block findNet $net]
      incr sinks
    }
    default { error "unknown edit: $line" }
  }
}
close $edits

# The solver looks every instance up in the timing network, which registers
# masters only when a database is read, so the sinks need a written database.
write_db $::env(IR_OUT_ODB)
puts "IR_SPREAD SINKS $sinks"
