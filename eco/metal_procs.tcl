# Wires of a routed database as shapes, and nets held as special wiring while the changed nets route

# Every wire shape of a net: layer or via name, then the box
proc net_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list via [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            lappend shapes [list layer [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

# Layers that a via's shapes fall on
proc via_layers {name} {
    set tech [[ord::get_db] getTech]
    set via [$tech findVia $name]
    if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $name] }
    lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
}

# Shapes by layer, with each via split onto its cut and metal layers
proc shapes_by_layer {shapes} {
    set layers [dict create]
    foreach shape $shapes {
        lassign $shape kind name x0 y0 x1 y1
        if {$kind eq "layer"} {
            dict lappend layers $name [list $x0 $y0 $x1 $y1]
            continue
        }
        foreach layer [via_layers $name] { dict lappend layers $layer [list via $name $x0 $y0] }
    }
    return $layers
}

# A held net keeps its wires as special wiring, which the router routes around and never moves
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set block_via 0
            if {$via eq "NULL"} { set via [$shape getVia]; set block_via 1 }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

# Routes of the named nets from a DEF's NETS section, encoded into the loaded design's wires.
# An incremental DEF read keeps connections only, so the paths are written back point by point.
proc read_net_routes {file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set stream [open $file]
    set text [read $stream]
    close $stream
    regexp {NETS \d+ ;(.*)END NETS} $text - body
    set count 0
    foreach entry [split $body ";"] {
        if {![regexp {^\s*-\s+(\S+)} $entry - name]} continue
        set name [string map {\\ ""} $name]
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "routes: no net $name" }
        if {![regexp {\+ ROUTED (.*)$} $entry - routing]} { error "routes: $name has no route" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach path [split [regsub -all {\s+NEW\s+} $routing "\n"] "\n"] {
            set path [string trim $path]
            if {$path eq ""} continue
            set tokens [regexp -all -inline {\([-\d*\s]+\)|[^\s()]+} $path]
            set layer [$tech findLayer [lindex $tokens 0]]
            if {$layer eq "NULL"} { error "routes: $name: unknown layer in $path" }
            $encoder newPath $layer ROUTED
            set x {}
            set y {}
            set patch 0
            foreach token [lrange $tokens 1 end] {
                if {$token eq "RECT"} { set patch 1; continue }
                if {$patch} {
                    $encoder addRect {*}[string trim $token "()"]
                    set patch 0
                    continue
                }
                if {[regexp {^\(\s*([-\d*]+)\s+([-\d*]+)\s*\)$} $token - px py]} {
                    if {$px ne "*"} { set x $px }
                    if {$py ne "*"} { set y $py }
                    $encoder addPoint $x $y
                    continue
                }
                set via [$tech findVia $token]
                if {$via eq "NULL"} { error "routes: $name: unknown via or keyword $token" }
                $encoder addTechVia $via
            }
        }
        $encoder end
        incr count
    }
    return $count
}

# Every cell, fillers included: master, place and orientation by name
proc cell_states {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
