# Placement picture

read_db $::env(RESULTS_DIR)/3_place.odb

# Draw cells, SRAMs and pins without the supply grid
save_image -width 500 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/3_place.png
puts "Wrote $::env(REPORTS_DIR)/3_place.png"
