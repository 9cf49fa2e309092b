run,date,lanes,stage,cells,flops,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth-lanes2,2026-12-25,2,synthesis,93706,25705,20543,,,,,,synth_lanes.rst
synth-lanes3,2026-12-25,3,synthesis,132504,37237,29820,,,,,,synth_lanes.rst
synth-lanes4,2026-12-25,4,synthesis,175072,48823,39278,,,,,,synth_lanes.rst
place-free,2026-12-25,3,placement,,37237,,-32.5,-104.3,,,,place_regions.rst
place-fixed-boxes,2026-12-25,3,placement,,37237,,-35.5,-35.5,,,,place_regions.rst
place-unit-boxes,2026-12-25,3,placement,139725,37237,24264,33.1,0.0,,32,,place_regions.rst
pdn-mesh-offset,2026-12-25,3,power grid,,,,,,,,,grid_mesh.rst
pdn-mesh-gaps,2026-12-25,3,power grid,,,,,,,,,grid_mesh.rst
place-lanes2,2026-12-25,2,placement,98800,25620,16815,16.2,0.0,,,,lanes2_layout.rst
cts-location-chains,2026-12-25,2,clock tree,,25620,,25.3,0.0,11.2,,,cts_scan_hold.rst
cts-leaf-chains,2026-12-25,2,clock tree,102611,25620,17353,24.4,0.0,9.9,,,cts_scan_hold.rst
cts-sram-nearest-net,2026-12-25,2,clock tree,,25620,,,,,,,cts_sram_clock.rst
route-no-port-buffers,2026-12-25,2,routing,103047,25620,17409,39.1,0.0,6.6,0,0,route_port_buffers.rst
route-port-buffers,2026-12-25,2,routing,103294,25620,17409,44.8,0.0,7.7,0,0,route_port_buffers.rst
equivalence-x-free,2026-12-25,2,routing,,25620,,,,,,,../tools/logs/equivalence_x.rst
equivalence-x-dont-care,2026-12-25,2,routing,,25620,,,,,,,../tools/logs/equivalence_x.rst
route-final,2026-12-25,2,routing,101993,25620,17342,56.4,0.0,4.2,0,0,route_port_buffers.rst
signoff-1,2026-12-25,2,sign-off,103294,25620,17409,44.8,0.0,7.7,0,176,signoff_first.rst
signoff-2,2026-12-25,2,sign-off,101993,25620,17342,56.4,0.0,4.2,0,187,signoff_first.rst
signoff-3,2026-12-25,2,sign-off (partial),,25620,,56.7,0.0,5.0,0,0,signoff_first.rst
signoff-4,2026-12-25,2,sign-off,101867,25620,17332,56.7,0.0,5.0,0,0,signoff_record.rst
signoff-5,2026-12-25,2,sign-off (clean checkout),101867,25620,17332,56.7,0.0,5.0,0,0,signoff_record.rst
signoff-6,2026-12-25,2,sign-off (clean checkout),101867,25620,17332,56.7,0.0,5.0,0,0,signoff_record.rst
clock-spread-signoff6,2026-12-25,2,clock analysis,101867,25620,17332,56.7,0.0,5.0,0,0,clock_spread.rst
signoff-7,2026-12-25,2,sign-off (recorded),101475,25620,17302,56.7,0.0,6.6,0,0,signoff_record.rst
drc-seeds,2026-12-25,2,drc seeds 1 to 8,101475,25620,17302,,,,,0,drc_coverage.rst
clock-spread-final,2026-12-25,2,clock analysis,101475,25620,17302,56.7,0.0,6.6,0,0,clock_spread.rst
bench-review,2026-12-25,2,bench faults by hand,,,,,,,,,valid_bits.rst
equivalence-x-free-fixed,2026-12-25,2,routing,101475,25620,17302,,,,,,../tools/logs/equivalence_x.rst
drc-seeds-9-10,2026-12-25,2,drc seeds 9 and 10,101475,25620,17302,,,,,0,drc_coverage.rst
release-1,2026-12-25,2,release (clean checkout 81c2666),101475,25620,17302,56.7,0.0,6.6,0,0,release.rst
release-2,2026-12-25,2,release 1.0 (clean checkout 93084fe),101475,25620,17302,56.7,0.0,6.6,0,0,release.rst
bench-mdet,2026-12-25,2,bench mutants coverage (mutants fail),,,,,,,,,bench_mdet3.rst
bench-mdet3,2026-12-25,3,bench mutants coverage (mutants fail),,,,,,,,,bench_mdet3.rst
mutants-mdet3,2026-12-25,3,mutants coverage (survivor 9 unreachable),,,,,,,,,mutant_mdet3.rst
mutants-mdet,2026-12-25,2,mutants coverage,,,,,,,,,mutant_mdet3.rst
icg-inversion,2026-12-25,3,clock gate inversions by hand,,,,,,,,,mutant_mdet3.rst
mdet3-synth,2026-12-25,3,synthesis,133814,37130,29755,,,,,,mdet3_first_pass.rst
mdet3-place,2026-12-25,3,placement (ideal clocks),141518,37130,24180,43.8,0.0,-9.4,,,mdet3_first_pass.rst
mdet3-route,2026-12-25,3,routing and GDS,149006,37130,25066,41.9,0.0,8.4,0,0,mdet3_first_pass.rst
mdet-spans,2026-12-25,2,stage reports with long spans on the release layout,101475,25620,17302,52.7,0.0,8.3,0,,mdet3_first_pass.rst
signoff-mdet3-1,2026-12-25,3,whole sign-off (fail: mutants record),149006,37130,25066,47.4,0.0,8.4,0,0,mdet3_first_pass.rst
release-views-1,2026-12-25,2,release 1.0 views rebuilt (clean checkout ca0da6c),101475,25620,17302,,,,,,release.rst
signoff-mdet3-2,2026-12-25,3,whole sign-off with --record (pass) and own checks (pass),149006,37130,25066,47.4,0.0,8.4,0,0,mdet3_first_pass.rst
own-faults-mdet3,2026-12-25,3,own check faults (all refused),149006,37130,25066,,,,,,mdet3_first_pass.rst
signoff-8,2026-12-25,2,make signoff after the derivative (pass),101475,25620,17302,56.7,0.0,6.6,0,0,release.rst
clock-spread-mdet3,2026-12-25,3,clock arrival spread of the signoff-mdet3-2 layout (SS and FF),149006,37130,25066,47.4,0.0,8.4,,,clock_spread.rst
handoff-mdet3,2026-12-25,3,hand-off checks and faults at mdet3 (pass),149006,37130,25066,,,,,,release.rst
residual-1,2026-12-26,3,residual property in unit benches and 12 bench runs at both levels and proved on one lane (pass; faults refused),,,,,,,,,mutant_mdet3.rst
release-1.1,2026-12-26,3,make release BLOCK=mdet3 from a clean checkout of 6a75cd0 (RELEASE PASS),149006,37130,25066,47.4,0.0,8.4,0,0,release.rst
drc-mdet3,2026-12-26,3,drc seeds 1 to 14 on the release layout (504 of 651 windows over 15 draws; 0 judged markers),149006,37130,25066,,,,,0,drc_coverage.rst
handoff-shift-1,2026-12-26,3,shift-mode models of the release 1.1 layout checked against flat shift timing at SS and FF (pass; functional model refused),149006,37130,25066,,,,,,release.rst
simulator-1,2026-12-26,3,unit benches residual check and scan shift under Verilator and the team's simulator (same verdicts),,,,,,,,,simulator.rst
gates-1,2026-12-26,3,vector R column and pop queue properties in the lane bench and 12 bench runs at both levels and proved on one lane (pass; faults refused),,,,,,,,,mutant_mdet3.rst
release-1.2,2026-12-26,3,make release BLOCK=mdet3 from a clean checkout of 33ef040 with the lock (RELEASE PASS; eleven views),149006,37130,25066,47.4,0.0,8.4,0,0,release.rst
sizes-1,2026-12-26,3,sizes run over steady states at both levels (fails at mdet3 with 34 stated; batches of 4 settle at 34.378 to 35.000),,,,,,,,,steady_intervals.rst
bench-mdet-2,2026-12-26,2,bench and gatesim with the corrected sizes run (pass),,,,,,,,,steady_intervals.rst
signoff-mdet3-3,2026-12-26,3,whole sign-off with --record and the corrected sizes run (pass),149006,37130,25066,47.4,0.0,8.4,0,0,steady_intervals.rst
