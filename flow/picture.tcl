# Layout picture of a saved stage, from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(STAGE_DEF)

# Cells and macros over the signal layers; the supply grid would hide them
set hidden {}
foreach control {Nets/Power Nets/Ground Instances/Physical/* Layers/M8 Layers/M9 Layers/V8 Misc/Instances/Names} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.25 {*}$hidden $::env(PICTURE)
