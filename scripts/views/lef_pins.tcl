# Pins and obstructions of the abstract as OpenROAD reads it

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster ele]
if {$master eq "NULL"} {
    puts "ERROR no macro ele in $::env(VIEWS_LEF)"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}
}

puts "class [$master getType]"
puts "size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [microns $box]"
        }
    }
}
foreach box [$master getObstructions] {
    puts "obs [[$box getTechLayer] getName] [microns $box]"
}
puts "done"
