# ==============================================================================
# picture.tcl  -  layout picture of a cluster stage from its DEF
# ==============================================================================

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(STAGE_IN)

# Cells, tiles and pins over a faint power grid; signal wiring is left out.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/M7" visible true
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
}
gui::show $view false
