# ------------------------------------------------------------------------------
# wire_shapes.tcl : shapes and layers of a net's wiring (layout tool)
# ------------------------------------------------------------------------------

# Wires, patches and vias of a net's routing. The layout tool's shape
# iterator returns patches too, which OpenROAD's path iterator leaves out.
proc shapes {wire} {
    set items {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend items [list via $via {*}[$shape getViaXY]]
        } else {
            lappend items [list wire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $items
}

# Layers that a net's routing is drawn on, cut layers included
proc layers {wire} {
    set names {}
    foreach item [shapes $wire] {
        lassign $item kind object
        if {$kind eq "via"} {
            foreach box [$object getBoxes] { lappend names [[$box getTechLayer] getName] }
        } else {
            lappend names [$object getName]
        }
    }
    return [lsort -unique $names]
}
