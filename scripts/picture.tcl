# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{R,L}_1x_220121a.lef $platform/lef/fake*.lef] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros and the straps, then write the picture
save_image -width 1800 $::env(PNG)
