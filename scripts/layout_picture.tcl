# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Hide the tracks and the chosen layers. With every layer hidden, cells show as outlines. At more
# than about 0.25 um a pixel the renderer drops standard cells, which sets the scale.
set options {}
foreach layer $::env(HIDDEN_LAYERS) {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list Tracks/Pref false] -display_option [list "Tracks/Non Pref" false]

puts "Picture: writing $::env(IMAGE)"
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
    error "Picture: $::env(IMAGE) was not written"
}
