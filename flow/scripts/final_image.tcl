# ------------------------------------------------------------------------------
# final_image.tcl : picture of the routed partition and its clock tree
# ------------------------------------------------------------------------------

read_db $::env(STAGE_OUT)/final.odb

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Supply nets and fill hide the cells at this scale
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution 0.15 $::env(IMAGE_DIR)/final.png

exit
