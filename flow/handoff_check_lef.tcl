# ------------------------------------------------------------------------------
# handoff_check_lef.tcl : abstract LEF against the routed DEF
# ------------------------------------------------------------------------------
# Seen to fail on copies of the LEF with pin cfg_ack moved 5 um off the south
# edge, with every antenna figure taken out, and with one figure changed, run
# as make handoff-checks HANDOFF_DIR=COPY.

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "handoff_check_lef: FAIL $text"
}

# Antenna statements of each pin of a LEF, as {KEYWORD value layer ...}
proc lef_antennas {file} {
    set channel [open $file]
    set figures {}
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} { set pin ""; continue }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { dict set figures $macro/$pin {}; continue }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin ""; continue }
        if {$pin ne "" && [regexp {^\s*(ANTENNA(?:GATE|DIFF|PARTIALMETAL)AREA)\s+([-0-9.eE]+)(?:\s+LAYER\s+(\S+))?} \
                $line -> keyword value layer]} {
            dict lappend figures $macro/$pin [list $keyword $value $layer]
        }
    }
    close $channel
    return $figures
}

# Area of a union of rectangles {x0 y0 x1 y1}
proc union_area {rects} {
    set xs {}
    foreach rect $rects { lappend xs [lindex $rect 0] [lindex $rect 2] }
    set xs [lsort -integer -unique $xs]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
        }
        set covered 0
        set reach ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$reach eq "" || $y0 >= $reach} {
                incr covered [expr {$y1 - $y0}]
                set reach $y1
            } elseif {$y1 > $reach} {
                incr covered [expr {$y1 - $reach}]
                set reach $y1
            }
        }
        set area [expr {$area + double($right - $left) * $covered}]
    }
    return $area
}

proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc root {node} {
    while {$::parent($node) != $node} { set node $::parent($node) }
    return $node
}

# ==============================================================================
# Routed DEF and abstract
# ==============================================================================

set lefs $::env(LEF_FILES)
foreach lef $lefs { read_lef $lef }
read_lef $::env(ABSTRACT_FILE)
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]
set die_width  [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]

set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} { error "no macro $::env(TOP) in $::env(ABSTRACT_FILE)" }
set width  [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
if {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
    fault "size $width x $height um, the DEF's die is $die_width x $die_height um"
}
puts "handoff_check_lef: size $width x $height um"

set pins {}
foreach bterm [$block getBTerms] { dict set pins [$bterm getName] $bterm }

# ==============================================================================
# Pins by edge
# ==============================================================================

# The interface table of the plan, first match wins
set edges {
    {fmb_in\[*} west {pix_*} west clk_core west rst_core_n west
    {fmb_out\[*} east {mask_*} east
    {me_*} north
    {cfg_*} south clk_cfg south rst_cfg_n south {scan_*} south test_mode south
}
set signal_layers {Metal3 Metal4 Metal5}

set seen {}
foreach term [$master getMTerms] {
    set name [$term getName]
    dict set seen $name 1
    if {![dict exists $pins $name]} { fault "$name is no pin of the DEF"; continue }
    set bterm [dict get $pins $name]
    if {[$term getIoType] ne [$bterm getIoType]} { fault "$name is [$term getIoType], the DEF has [$bterm getIoType]" }

    set boxes {}
    foreach mpin [$term getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {![llength $boxes]} { fault "$name has no shape"; continue }

    if {[$term getSigType] in {POWER GROUND}} {
        if {[$term getSigType] ne [$bterm getSigType]} { fault "$name is [$term getSigType], the DEF has [$bterm getSigType]" }
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} { fault "supply $name has a shape on [[$box getTechLayer] getName]" }
        }
        continue
    }

    set expected ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} { set expected $edge; break }
    }
    if {$expected eq ""} { fault "$name has no edge in the plan"; continue }
    set touched {}
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $signal_layers} { fault "$name is on $layer" }
        if {[$box xMin] == 0}                    { dict set touched west 1 }
        if {[$box xMax] == [$master getWidth]}   { dict set touched east 1 }
        if {[$box yMin] == 0}                    { dict set touched south 1 }
        if {[$box yMax] == [$master getHeight]}  { dict set touched north 1 }
    }
    if {[dict keys $touched] ne [list $expected]} {
        fault "$name touches the edges {[dict keys $touched]}, the plan puts it on the $expected edge"
    }
}
foreach name [dict keys $pins] {
    if {![dict exists $seen $name]} { fault "DEF pin $name is missing" }
}
puts "handoff_check_lef: [dict size $seen] pins, [dict size $pins] in the DEF"

# ==============================================================================
# Antenna figures of the signal pins
# ==============================================================================

# The router's patches (RECT) are not among a wire's path shapes in the
# database, so they are read from the DEF itself.
set patches {}
set channel [open $::env(DEF_FILE)]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set section nets; continue }
    if {$section ne "nets"} continue
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> net_name]} continue
    if {[string first " RECT " $line] < 0} continue
    if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
            $line -> layer x y left bottom right top]} {
        fault "DEF line not read: [string trim $line]"
        continue
    }
    dict lappend patches $net_name [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
}
close $channel

set cell_figures {}
foreach lef [lrange $lefs 1 end] { set cell_figures [dict merge $cell_figures [lef_antennas $lef]] }
set view_figures [lef_antennas $::env(ABSTRACT_FILE)]

# Gate and diffusion areas are the sums over the pin's net of the cells'
# own figures. The partial metal area on a layer is that layer's metal
# joined to the pin through that layer and the ones below it, vias
# included, outside the pin's own shape. The chip's router adds its wire
# on the layer to it.
set figured 0
set partial_layers 0
set bare {}
foreach name [lsort [dict keys $pins]] {
    set bterm [dict get $pins $name]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]

    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $cell_figures $key]} continue
        foreach figure [dict get $cell_figures $key] {
            lassign $figure keyword value
            if {$keyword eq "ANTENNAGATEAREA"} { set gate [expr {$gate + $value}] }
            if {$keyword eq "ANTENNADIFFAREA"} { set diff [expr {$diff + $value}] }
        }
    }

    # Shapes of the net: wires, via enclosures and the pin
    set rects {}
    set links {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend rects [list [[$box getTechLayer] getRoutingLevel] [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pin]
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set item [$shape cget -shape]
                if {![$item isVia]} {
                    set layer [$item getTechLayer]
                    lappend rects [list [$layer getRoutingLevel] [$layer getName] \
                        [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]] wire]
                    continue
                }
                set via [$item getTechVia]
                if {$via eq "NULL"} { set via [$item getVia] }
                set point [$shape cget -point]
                set ends {}
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getRoutingLevel] == 0} continue
                    lappend ends [llength $rects]
                    lappend rects [list [$layer getRoutingLevel] [$layer getName] \
                        [list [expr {[$box xMin] + [$point getX]}] [expr {[$box yMin] + [$point getY]}] \
                              [expr {[$box xMax] + [$point getX]}] [expr {[$box yMax] + [$point getY]}]] wire]
                }
                lappend links $ends
            }
        }
    }

    if {[dict exists $patches [$net getName]]} {
        foreach patch [dict get $patches [$net getName]] {
            set layer [[ord::get_db_tech] findLayer [lindex $patch 0]]
            lappend rects [list [$layer getRoutingLevel] [$layer getName] [lrange $patch 1 end] wire]
        }
    }

    # The pin's metal, layer by layer upwards
    if {[lindex $rects 0 3] ne "pin"} { fault "$name has no shape in the DEF"; continue }
    set pin_level [lindex $rects 0 0]
    set top_level 0
    foreach rect $rects {
        lassign $rect level layer
        set layer_names($level) $layer
        if {$level > $top_level} { set top_level $level }
    }
    set partial {}
    for {set level $pin_level} {$level <= $top_level} {incr level} {
        array unset ::parent
        set active {}
        for {set node 0} {$node < [llength $rects]} {incr node} {
            if {[lindex $rects $node 0] <= $level} { lappend active $node; set ::parent($node) $node }
        }
        foreach a $active {
            foreach b $active {
                if {$b <= $a || [lindex $rects $a 1] ne [lindex $rects $b 1]} continue
                if {[touches [lindex $rects $a 2] [lindex $rects $b 2]]} { set ::parent([root $a]) [root $b] }
            }
        }
        foreach ends $links {
            set levels [lmap node $ends {lindex $rects $node 0}]
            if {[tcl::mathfunc::max {*}$levels] > $level} continue
            foreach node [lrange $ends 1 end] { set ::parent([root $node]) [root [lindex $ends 0]] }
        }
        set pin_root [root 0]
        set metal {}
        set own {}
        foreach node $active {
            lassign [lindex $rects $node] node_level layer rect kind
            if {$node_level != $level || [root $node] != $pin_root} continue
            lappend metal $rect
            if {$kind eq "pin"} { lappend own $rect }
        }
        if {![llength $metal]} continue
        set area [expr {([union_area $metal] - [union_area $own]) / double($units * $units)}]
        if {$area >= 0.0005} { dict set partial $layer_names($level) $area }
    }

    # Against the abstract
    set listed {}
    set listed_gate 0.0
    set listed_diff 0.0
    set key "$::env(TOP)/$name"
    if {[dict exists $view_figures $key]} { set listed [dict get $view_figures $key] }
    set listed_partial {}
    foreach figure $listed {
        lassign $figure keyword value layer
        switch $keyword {
            ANTENNAGATEAREA         { set listed_gate [expr {$listed_gate + $value}] }
            ANTENNADIFFAREA         { set listed_diff [expr {$listed_diff + $value}] }
            ANTENNAPARTIALMETALAREA { dict set listed_partial $layer $value }
        }
    }
    if {[llength $listed]} { incr figured }
    foreach {what own given} [list "gate area" $gate $listed_gate "diffusion area" $diff $listed_diff] {
        if {abs($own - $given) > 0.001 + 0.001 * $own} {
            fault [format "%s has a %s of %.4f um2 in the LEF, the DEF's cells give %.4f" $name $what $given $own]
        }
    }
    foreach layer [lsort -unique [concat [dict keys $partial] [dict keys $listed_partial]]] {
        set own   [expr {[dict exists $partial $layer] ? [dict get $partial $layer] : 0.0}]
        set given [expr {[dict exists $listed_partial $layer] ? [dict get $listed_partial $layer] : 0.0}]
        if {abs($own - $given) > 0.002 + 0.002 * $own} {
            fault [format "%s has a partial metal area of %.4f um2 on %s in the LEF, the routed wires give %.4f" \
                $name $given $layer $own]
        }
        incr partial_layers
    }
    if {$gate == 0 && $diff == 0} { lappend bare $name }
}
puts "handoff_check_lef: antenna figures compared on $figured signal pins and $partial_layers partial metal areas"
puts "handoff_check_lef: [llength $bare] signal pins join no gate or diffusion: $bare"

if {[llength $faults]} {
    puts "handoff_check_lef: [llength $faults] faults"
    exit 1
}
puts "handoff_check_lef: passed"
