# ==============================================================================
# pin_groups.tcl : partition pin order on the spine edge
# ==============================================================================

# Groups from north to south, each with its layer, the y of its northmost and
# southmost pin centre and its ports in order. A bus runs from its most
# significant bit down. The spans follow the placement in pins.tcl: 329 pins
# five M4 tracks apart, centred on the 92.34 um edge.
set pin_pitch 0.24

set pin_groups {
  {match_index       M4  85.548  76.668  {idx_valid idx_engine idx_data idx_rptr}}
  {match_sequence    M4  76.428  64.908  {seq_grant seq_grant_engine seq_valid seq_data seq_wptr}}
  {configuration     M4  64.668  48.108  {cfg_root cfg_weight cfg_count}}
  {clock_reset_scan  M4  47.868  46.188  {rst_n scan_en test_mode scan_in clk scan_out}}
  {table_load        M4  45.948  28.428  {tbl_valid tbl_addr tbl_data}}
  {status            M4  28.188  27.708  {stat_busy stat_error}}
  {dematch_sequence  M4  27.468  16.188  {dseq_valid dseq_engine dseq_data dseq_rptr}}
  {dematch_index     M4  15.948   6.828  {didx_grant didx_grant_engine didx_valid didx_data didx_wptr}}
}
