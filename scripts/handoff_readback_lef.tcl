# Read the hand-off LEF back into OpenROAD and print its pins and obstructions, for scripts/handoff_readback.py
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $::env(TOP)]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { error "no macro $::env(TOP) in $::env(LEF)" }

set unit [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::unit}] }
proc box {shape} { join [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] { um $value }] }

puts "LEF size [um [$master getWidth]] [um [$master getHeight]] class [$master getType]"
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach shape [$pin getGeometry] {
            puts "LEF pin [$term getName] [$term getIoType] [$term getSigType] [[$shape getTechLayer] getName] [box $shape]"
        }
    }
}
foreach shape [$master getObstructions] {
    puts "LEF obs [[$shape getTechLayer] getName] [box $shape]"
}
