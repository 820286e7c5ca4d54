# Picture of a stage

foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
read_def $::env(SBT_DEF)
set resolution 2.0
if {[info exists ::env(SBT_RESOLUTION)]} {
    set resolution $::env(SBT_RESOLUTION)
}
save_image -resolution $resolution $::env(SBT_IMAGE)
puts "picture: $::env(SBT_IMAGE)"
