# DEF of a saved stage

read_db $::env(SBT_ODB)
write_def $::env(SBT_DEF)
puts "write_def: $::env(SBT_DEF)"
