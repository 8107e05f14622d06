# ============================================================================
# picture.tcl
# Layout pictures of a saved stage
# ============================================================================
source flow/lib/design.tcl
source $::env(BLOCK_DIR)/setup.tcl

set stage    $::env(STAGE)
set pictures $results/pictures
file mkdir $pictures

read_physical_views
read_def $results/$stage.def

# Supply nets hidden, so that the cells show
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $pictures/$stage.png
