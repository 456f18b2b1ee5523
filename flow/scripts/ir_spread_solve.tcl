namespace eval ::so {}
source $::env(IR_SETTINGS)
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::so::net]

# RESISTANCE AND SUPPLIES
dict for {layer ohms} $::so::ohms { [$tech findLayer $layer] setResistance $ohms }
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# POWER
# The partitions draw nothing themselves. Their current enters at the sinks.
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::so::watts $name]} { psm::set_inst_power $inst $scene [dict get $::so::watts $name] }
}
foreach name $::env(IR_PARTITIONS) {
  psm::set_inst_power [$block findInst $name] $scene 0.0
}
set edits [open $::env(IR_EDITS)]
while {[gets $edits line] >= 0} {
  lassign [split $line] kind name sink_net - - - watts
  if {$kind eq "sink" && $sink_net eq $::so::net} {
    psm::set_inst_power [$block findInst $name] $scene $watts
  }
}
close $edits

# FEEDS
# As in the sign-off run, the net's pins become wires and the M9 feed boxes
# become its only pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net signoff_source] }
set pin [odb::dbBPin_create $port]
foreach source $::so::sources { odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1] }
$pin setPlacementStatus FIRM

analyze_power_grid -net $::so::net -voltage_file $::env(IR_STEM).voltage.csv \
  -enable_em -em_outfile $::env(IR_STEM).current.csv
puts "IR_SPREAD SOLVE DONE"
