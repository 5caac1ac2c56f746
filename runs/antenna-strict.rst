Stricter antenna deck
=====================

The sign-off command's antenna check reads the LEF rules, and the SRAM
abstract has no antenna values, so nets into the SRAMs rest on the diodes
that the flow places beside each SRAM pin. The kit's own antenna deck was
therefore run once on the merged GDS in a stricter form, in which a diode
counts for nothing, so that every gate's ratio stands as drawn. The deck was
made at run time from the kit's rule deck, as the sign-off command's notes
on IHP describe, and was not committed::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=eco/6_final.gds -rd topcell=wiarton_logo -rd report=antenna.lyrdb

The GDS was the ECO variant's 6_final.gds of the layout that sign-off run 3
judged (runs/signoff-2026-12-20.rst), read at 19:12 on 2026-12-20, before
the hand-off target merged it again from the same DEF. The run took 10
minutes on one core and ended with exit 0. Its report holds the
31 rule categories of the deck (Ant.a to Ant.i on every layer) and no item.

=====================  ==========
Figure                 Result
=====================  ==========
Rule categories        31
Violations             0
=====================  ==========

This was a single run by hand, not a make target, and it was not seen to
fail on a bad input.
