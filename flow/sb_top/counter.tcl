# Top settings of the counter revision

# New cells start beside the register file in the east column
set eco_place_near {u_registers.*}

# New flops join a chain of the core clock, which holds at most 800 flops
set eco_scan_clock clk
set eco_chain_limit 800

# Paths reported after routing
# Bank 0's pin is the furthest from the register file.
set eco_report_through {u_bank0/parity_error bank0_parity_error}

# Hold cells that the level frees for hold repair alone
set eco_hold_cells {HB*xp67_ASAP7*}

# Slew margin of the data nets, as a percentage of the limit
# A new net repaired to 58.5 ps on its placement estimate (10%) reached 65.4 ps at SS once routed,
# over the 65 ps limit, so the data nets keep a fifth of the limit in hand.
set eco_data_slew_margin 20
