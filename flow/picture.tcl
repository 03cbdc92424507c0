# Layout picture of the placed block
source flow/open.tcl
read_views
read_db $build_dir/placed.odb

# Render without a display
set picture [file normalize $build_dir/placed.png]
file delete $picture
save_image -resolution 2.0 $picture
if {![file exists $picture]} {
    error "picture: no image written"
}
puts "picture: wrote $picture"
