foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# ROUTED VIEW
save_image -resolution 0.4 $::env(IMAGE)
