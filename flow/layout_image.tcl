read_db $::env(IMAGE_DATABASE)

# The grid's upper layers are left out, since they would hide the placement.
save_image -width 2400 \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/Metal5 false} \
  $::env(IMAGE_FILE)
