run,date,lanes,stage,cells,flops,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth-lanes2,2026-12-25,2,synthesis,93706,25705,20543,,,,,,synth_lanes.rst
synth-lanes3,2026-12-25,3,synthesis,132504,37237,29820,,,,,,synth_lanes.rst
synth-lanes4,2026-12-25,4,synthesis,175072,48823,39278,,,,,,synth_lanes.rst
place-free,2026-12-25,3,placement,,37237,,-32.5,-104.3,,,,place_regions.rst
place-fixed-boxes,2026-12-25,3,placement,,37237,,-35.5,-35.5,,,,place_regions.rst
place-unit-boxes,2026-12-25,3,placement,139725,37237,24264,33.1,0.0,,32,,place_regions.rst
pdn-mesh-offset,2026-12-25,3,power grid,,,,,,,,,grid_mesh.rst
pdn-mesh-gaps,2026-12-25,3,power grid,,,,,,,,,grid_mesh.rst
