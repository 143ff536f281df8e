# Database to DEF

# Write a stage's database as DEF for the viewer and the checks
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
puts "write_def: $::env(STAGE_DEF)"
