# ------------------------------------------------------------------------------
# layout_picture.tcl : picture of the routed block
# ------------------------------------------------------------------------------
# Environment: LEF_FILES, DEF_FILE, IMAGE_FILE. Run by openroad with
# QT_QPA_PLATFORM=offscreen.

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# Fill cells would hide the placement; 800 pixels across the die
save_image -width 800 \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(IMAGE_FILE)
