# Picture of a stage

foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
read_def $::env(SBT_DEF)
save_image -resolution 2.0 $::env(SBT_IMAGE)
puts "picture: $::env(SBT_IMAGE)"
