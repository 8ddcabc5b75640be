# picture of a saved stage, from its DEF
foreach lef $::env(SBC_LEFS) {
  read_lef $lef
}
read_def $::env(SBC_DEF)
save_image -resolution $::env(SBC_RESOLUTION) $::env(SBC_PNG)
