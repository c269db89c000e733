# Delay cells are buffers by function, and the size check sets them aside with the buffers, so a size figure
# leaves out both
proc cell_kind {master} {
  switch -regexp -- $master {
    {^sg13g2_(s?dfrbpq?|sdfbbp|dlhr?q?|dllrq?)_[0-9]+$} {return flops}
    {^sg13g2_s?lgcp_[0-9]+$} {return clock_gates}
    {^sg13g2_inv_[0-9]+$} {return inverters}
    {^sg13g2_buf_[0-9]+$} {return buffers}
    {^sg13g2_dlygate4sd[0-9]_[0-9]+$} {return delay_cells}
    {^sg13g2_tie(hi|lo)$} {return ties}
    {^sg13g2_(a21oi?|a221oi|a22oi|and[234]|nand[234]b?|nor[234]b?|o21ai|or[234]|xn?or2|mux[24]|ebufn|einvn)_[0-9]+$} {
      return logic
    }
    {^sg13g2_(antennanp|fill_[0-9]+|decap_[0-9]+|sighold)$} {return others}
    {^RM_IHPSG13_} {return others}
  }
  error "cell $master has no kind"
}

set cell_kinds {flops clock_gates logic inverters buffers delay_cells ties others}
set size_kinds {flops clock_gates logic inverters}
