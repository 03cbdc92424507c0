# Layout picture
source flow/open.tcl
read_views
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
read_db $build_dir/$stage.odb

# Render without a display
set picture [file normalize $build_dir/$stage.png]
file delete $picture
save_image -resolution 2.0 $picture
if {![file exists $picture]} {
    error "picture: no image written"
}
puts "picture: wrote $picture"
