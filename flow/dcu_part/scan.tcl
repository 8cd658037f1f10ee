# ------------------------------------------------------------------------------
# scan.tcl : dcu_part scan replacement and chain settings
# ------------------------------------------------------------------------------

# Flops and their mux-D twins of the same Vt and drive
set scan_flop_masters {DFFHQN*}
set scan_master_from  DFFHQN
set scan_master_to    SDFH
set scan_exclude      {}

# Ports, chain 0 on the bit given
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_port_first   0

# Chains
set scan_chain_count  16
set scan_chain_max    320
set scan_balance_pct  5

# Clock gates whose test enable follows scan_en
set scan_clock_gates  {ICG*}
set scan_gate_exclude {}

# Clock roots that split domains, besides ports, and roots that shift
# together as one domain (PATTERN=DOMAIN)
set scan_clock_roots  {}
set scan_domains      {}

# Chains per domain (DOMAIN=COUNT), shared by flop count when empty
set scan_domain_chains {}

# Synchronizer first stages, which may not end a chain
set scan_sync_stages  {*stage1*}
