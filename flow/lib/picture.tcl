# Picture of a layout from its DEF, without the supply straps
# Cells narrower than a pixel are not drawn, so the picture is drawn four
# times as wide as wanted and shrunk afterwards.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)
save_image -width 4000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
