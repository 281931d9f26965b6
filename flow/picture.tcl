# Layout picture from a DEF: openroad -exit flow/picture.tcl, with QT_QPA_PLATFORM=offscreen
set platform $::env(PLATFORM_DIR)
if {![info exists ::env(PICTURE_RESOLUTION)]} { set ::env(PICTURE_RESOLUTION) 0.25 }
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef] {
    read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)

# The view is drawn by the GUI, which runs these commands and closes.
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
