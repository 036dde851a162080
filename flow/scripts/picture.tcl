# Layout picture

set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$::env(REPORTS_DIR)/3_place.png"}]
read_db $database

# Draw cells, SRAMs, pins and wires without the supply grid
save_image -width 500 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
puts "Wrote $picture from $database"
