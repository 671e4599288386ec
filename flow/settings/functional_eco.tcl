# Functional ECO of release 1.3 on the layout of release 1.2.1

# Terms of the change on the 1.2.1 netlist
# fetch_valid and list_valid[15] are taken from their registers' QN, so both
# come inverted. walk_start is its register's inverter output, rst the
# sorter's branch of the core reset tree next to the output select, which is
# sending && list_valid[0] && !rst, the select of every data_q bit. The scan
# chain is opened between data_q[63] and data_q[60]. In the APB block the
# read of ID is the D of read_q[30], which only ID sets, and the read of bit 0
# is taken inverted ahead of its output inverter.
set eco_terms {
  fetch_valid_n   _11406_
  list_full_n     _11320_
  walk_start      _14407_
  rst             net1469
  output_select   _15322_
  scan_en         scan_enable_0_197
  clk             clknet_leaf_229_clk
  chain_in        _00348_
  read_id         _14608_
  read_0_n        _14543_
  read_1          _14553_
}

# New logic, spare by spare
# The nearest spares are those of clusters 20 (sorter) and 17 (APB). The free
# spares must still reach every core point within 25 um, and the single-copy
# cells of clusters 17, 18 and 20 alone cover the south-east corner, so the
# scan multiplexer and the OR of read bit 1 come from cluster 19, 20 um west,
# and cluster 17 gives one cell. Pins name a term or a new net (eco_*).
set eco_gates {
  spare_20_NOR2x1_0   sorter {A fetch_valid_n B list_full_n Y eco_survivor_17}
  spare_20_AO21x1_0   sorter {A1 eco_survivor_17 A2 eco_survivor_17 B eco_truncated Y eco_truncated_hold}
  spare_20_NOR2x1_1   sorter {A rst B walk_start Y eco_truncated_keep}
  spare_20_NAND2x1_0  sorter {A eco_truncated_hold B eco_truncated_keep Y eco_truncated_next_n}
  spare_19_INVx2_0    sorter {A scan_en Y eco_scan_en_n}
  spare_19_AO22x1_0   sorter {A1 scan_en A2 chain_in B1 eco_scan_en_n B2 eco_truncated_next_n Y eco_truncated_d}
  spare_20_DFFHQNx1_0 sorter {CLK clk D eco_truncated_d QN eco_truncated}
  spare_20_NAND2x1_1  sorter {A eco_truncated B output_select Y eco_data_63_n}
  spare_20_INVx2_0    sorter {A eco_data_63_n Y eco_data_63}
  spare_17_NOR2x1_0   apb    {A read_0_n B read_id Y eco_read_0}
  spare_19_AOI22x1_0  apb    {A1 read_id A2 read_id B1 read_1 B2 read_1 Y eco_read_1_n}
  spare_19_INVx2_1    apb    {A eco_read_1_n Y eco_read_1}
}

# Base pins that move to new nets
set eco_sinks {
  {u_cand_sorter.data_q[63]$_DFF_P_} D  eco_data_63
  {u_cand_sorter.data_q[60]$_DFF_P_} SI eco_truncated
  {u_apb_regs.read_q[0]$_SDFF_PP0_}  D  eco_read_0
  {u_apb_regs.read_q[1]$_SDFF_PP0_}  D  eco_read_1
}
