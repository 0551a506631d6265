run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC,cell area (um2),cells,notes
p1,2026-12-22,2ff34aa (RTL) + flow scripts,detail placement,+59.4,0,+29.5,n/a,n/a,24508 (design area),71740,first placement of the full RTL at 900 MHz; SS func; ideal clocks; NUM_BEAM_SLOTS 4
p2,2026-12-22,b5fd162,detail placement,+71.1,0,+29.5,n/a,n/a,24474 (design area),72242,same flow on the RTL with the slot-free and reset fixes; SS func; ideal clocks
