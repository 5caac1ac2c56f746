# ------------------------------------------------------------------------------
# outline_slot.mk : next mask set's outline, low-power layout
# ------------------------------------------------------------------------------

# Released width, 278 rows: 1,902.24 x 1,072.18 um, 2,039,544 um2 at 1.77 : 1
export DIE_AREA                      =  0 0 1902.24 1072.18
export CORE_AREA                     =  10.08 11.34 1892.16 1062.18

# Inner strips back to back 2.0 um apart, so the pin channels take the
# corridor's height. The macro's NWell reaches its back edge, and the kit
# asks for 1.8 um of PWell between NWells of different nets (NW.b1), which
# the strips 0.48 um apart broke along their whole length.
export PIN_CHANNEL                   =  141.74
export STACK_BACK_GAP                =  2.0
export STRIP_WELL_GAP                =  1.8

# Bus in the pin channels: bits 0 to 143 in the south pair, 144 to 287 in
# the north pair, each stage at the outer ends of its channels, in 14 rows
# at the middle of each channel (52.92 um, 56% full with the stage's own
# flops, port buffers and tree)
export BUS_PLAN                      =  channels
export BUS_STAGE_ROWS                =  14

# Floorplan check: the slot's ceiling and the starting utilization that it
# gives over the core less the macros
export OUTLINE_AREA_MAX              =  2040000
export FLOORPLAN_UTILIZATION_TARGET  =  59.5
