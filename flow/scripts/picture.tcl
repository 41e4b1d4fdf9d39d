# Layout picture

set build $::env(BUILD_DIR)
set odb $::env(PICTURE_ODB)
set image $::env(PICTURE)
read_db $odb

# Draw cells and macros without wires or the grid
set view [file join $build picture_view.tcl]
set channel [open $view w]
puts $channel "gui::fit"
puts $channel "gui::set_display_controls {*} visible false"
puts $channel "gui::set_display_controls {Layers/*} visible true"
puts $channel "gui::set_display_controls {Instances/*} visible true"
puts $channel "gui::set_display_controls {Instances/Physical/*} visible false"
puts $channel "gui::set_display_controls {Shape Types/Routing/*} visible false"
puts $channel "gui::set_display_controls {Misc/Instances/Names} visible true"
puts $channel "gui::set_display_controls {Misc/Scale bar} visible true"
puts $channel "gui::set_display_controls {Misc/Detailed view} visible true"
puts $channel "save_image -resolution $::env(PICTURE_RESOLUTION) $image"
close $channel
gui::show "source $view" false
puts "Picture of $odb written to $image"
