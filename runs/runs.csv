run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
tile_scan_enable_free,2026-12-23,d5d8492,rne_tile,cts,0.2,0,-5.1,,,29343,5602,"scan_en freed from case analysis so repairs keep SI live, setup-only false path from it; chains intact"
tile_first_route,2026-12-23,347efcd,rne_tile,routed,5.4,0,-0.1,0,0,53964,5511,"63.504 x 126.900 um at 62.00%; placed WNS +27.7 ps; cells include fillers; hold buffers 4.1% of area"
top_first_place,2026-12-23,05c9367,rne_top,placed,34.7,0,-6.7,,,3896,133979,"586.494 x 269.460 um, strip 32.022 um at 56.03%; area counts tiles and SRAMs; SRAM timing typical-only"
floorplan_check_bad_input,2026-12-23,05c9367,rne_tile,check,,,,,,,,"floorplan target check fails on a moved pin, a cut scan link and a flipped tile"
