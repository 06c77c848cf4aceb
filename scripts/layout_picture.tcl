# Layout picture

# Read the views and the placed design
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Save the picture, and fail where none was written
file delete -force $::env(PICTURE_FILE)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)] || [file size $::env(PICTURE_FILE)] == 0} {
  puts "Error: no picture was written to $::env(PICTURE_FILE)"
  exit 1
}
puts "Wrote $::env(PICTURE_FILE)"
