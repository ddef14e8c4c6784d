# Trunk routing layers

# Keep the clk_core trunk and branch nets that the stage collected on met3 and met4.
foreach net $::trunk_nets {
  set_net_routing -layers met3-met4 [get_nets [$net getName]]
}
