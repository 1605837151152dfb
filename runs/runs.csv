run,date,netlist,change,stage,placed_wns_ps,placed_tns_ns,routed_wns_ps,routed_tns_ns,routed_hold_ps,gr_overflow_edges,router_drc,cell_area_um2,utilization_pct,cells,slvt_pct,record
R1,2026-12-25,dwtm RTL (86284 cells),first full-size placement; horizontal engine sliced beside the vertical lanes,placed,-82.5,-31.6,,,,,,,,,,slice_blocks.rst
R2,2026-12-25,dwtm RTL (86284 cells),trial: no register sliced,placed,-58.0,-17.2,,,,,,,,,,slice_blocks.rst
R3,2026-12-25,dwtm RTL (86284 cells),trial: vertical lanes sliced only,placed,-52.9,-20.4,,,,,,,,,,slice_blocks.rst
R4,2026-12-25,dwtm RTL (86284 cells),horizontal engine in its own block in the middle channel,placed,-52.6,-11.0,,,,,,,,,,slice_blocks.rst
R5,2026-12-25,dwtm RTL (86284 cells),horizontal block centred in the channel,routed,-59.0,-27.6,-37.8,-21.3,1.3,102,2,15225,65.9,98118,8.0,slice_blocks.rst
R6,2026-12-25,dwtm RTL (86284 cells),one-bit lane registers sliced too,routed,-36.4,-3.2,-30.4,-13.5,1.6,115,2,15434,66.3,99449,10.4,slice_blocks.rst
R7,2026-12-25,dwtm RTL (86284 cells),back-to-back macros 30 nm apart,routed,-57.7,-29.7,-39.0,-19.8,4.0,141,0,15272,66.0,98293,8.6,repair_price.rst
R8,2026-12-25,dwtm RTL (86284 cells),trial on R7: repair price of area 10,placed,-17.6,-0.8,,,,,,,,,,repair_price.rst
R9,2026-12-25,dwtm RTL (86284 cells),repair price of area 10 in every stage,routed,-17.1,-0.7,-40.8,-6.5,9.2,99,0,15694,66.9,101069,12.9,full_size_flow.rst
R10,2026-12-25,dwtm RTL (86284 cells),SRAM clock stubs from BUFx2 to BUFx12f,routed,-17.1,-0.7,-49.1,-15.0,8.6,101,0,15694,66.9,101069,12.9,full_size_flow.rst
