set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wires on M3 to M6 only. M1, M2, the vias, supply nets and fill cells are left out, so
# that the routes and the SRAMs stand out.
set options {}
foreach layer {M1 M2 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
foreach item {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $item false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
