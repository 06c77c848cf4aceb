# Layout picture

# Read the views and the placed design
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Save the picture
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
puts "Wrote $::env(PICTURE_FILE)"
