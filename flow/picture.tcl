# Picture of the placed layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# Cell and macro outlines with the placement regions, for a small file
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6
                 Layers/M7 Layers/M8 Layers/M9 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6
                 Layers/V7 Layers/V8} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {Misc/Regions true}
save_image -width 800 {*}$options [file normalize $::env(PICTURE_FILE)]
