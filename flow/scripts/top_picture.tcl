foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# ROUTED VIEW
if { $::env(VIEW) == "routed" } {
  save_image -resolution 0.1 $::env(IMAGE)
  exit
}

# CONGESTION VIEW
# OpenROAD can't read the router's database or its guides, so it routes the placed die again on its own
# global router, with the same layers, and draws the use of each gcell. The overflow figures are the
# router's, in its own log.
set_routing_layers -signal M2-M7
global_route -allow_congestion -congestion_report_file $::env(IMAGE).rpt
save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} $::env(IMAGE)
