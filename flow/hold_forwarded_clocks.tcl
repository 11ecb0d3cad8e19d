# Forwarded clock nets, held

# Hold the nets from the adc_clk and pix_clk dividers untouched during global placement
# The placer's timing-driven resizing aborts when it rebuffers a net that carries both
# a generated clock and data. The resize step releases them.
foreach port {adc_clk pix_clk} {
  [[[ord::get_db_block] findITerm u_pad_$port/u_cell/c2p] getNet] setDoNotTouch 1
}
