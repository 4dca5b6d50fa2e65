# Picture of a layout for the documents: macros, pins and cell density

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells, and at this width single cells
# cannot be told apart, so the density map stands for them.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE_PNG)
