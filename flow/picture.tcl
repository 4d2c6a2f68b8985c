read_lef $::env(PLATFORM_LEF)/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $::env(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $::env(PLATFORM_LEF)/fakeram7_128x64.lef
read_lef $::env(PLATFORM_LEF)/fakeram_256x128.lef
read_def $::env(DEF_FILE)

# supply straps hidden, so that cells and pins stay visible; cells are drawn only at this width
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
