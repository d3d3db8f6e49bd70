# Layout picture for the README and runs/ (make picture)
#
# openroad -exit scripts/layout_picture.tcl, with PICTURE_DB (a saved
# database), PICTURE_PNG and PICTURE_WIDTH (pixels) in the environment.
# Shown: the SRAM macros, the standard cells (taps, fill and decaps left
# out) and the signal and clock routing on M1 to M7; the supply rails and
# straps are left out.

proc ele_picture {} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

read_db $::env(PICTURE_DB)
# The picture is drawn by the GUI, opened without a window, which runs the
# procedure and closes again
gui::show ele_picture false
if {![file exists $::env(PICTURE_PNG)]} {
    puts "ERROR no picture written to $::env(PICTURE_PNG)"
    exit 1
}
puts "Picture written: $::env(PICTURE_PNG)"
