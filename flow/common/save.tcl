# Save a stage

# Write the database for the next stage and a DEF for the open tools and sign-off
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
puts "saved $::env(STAGE_OUT)"
