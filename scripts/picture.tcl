# ============================================================================
# picture.tcl : picture of a placed or routed layout
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# Picture
# The supply nets are hidden, since the M8 and M9 mesh covers the cells.
# save_image needs the window's own event loop, so it runs inside gui::show.
set picture $::env(PICTURE_PNG)
gui::show [join [list \
    gui::fit \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    "save_image -resolution $::env(PICTURE_RESOLUTION) $picture"] {; }] false
