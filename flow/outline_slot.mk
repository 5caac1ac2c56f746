# ------------------------------------------------------------------------------
# outline_slot.mk : next mask set's outline, low-power layout
# ------------------------------------------------------------------------------
# Included by flow/config.mk for the layouts that take the next mask set's
# slot (doc/physical.rst, next mask set's outline).

# Released width, 278 rows: 1,902.24 x 1,072.18 um, 2,039,544 um2 at 1.77 : 1
export DIE_AREA                      =  0 0 1902.24 1072.18
export CORE_AREA                     =  10.08 11.34 1892.16 1062.18

# Inner strips back to back 0.48 um apart, so the pin channels take the
# corridor's height
export PIN_CHANNEL                   =  142.5
export STACK_BACK_GAP                =  0.48

# Bus in the pin channels: bits 0 to 143 in the south pair, 144 to 287 in
# the north pair, each stage at the outer ends of its channels
export BUS_PLAN                      =  channels
