# Forwarded clock nets, released

# Let repair_design buffer the divider nets, which also feed logic inside the core
foreach port {adc_clk pix_clk} {
  [[[ord::get_db_block] findITerm u_pad_$port/u_cell/c2p] getNet] setDoNotTouch 0
}
