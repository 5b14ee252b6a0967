run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
synth_l2,1133571,synth,,,,,,207015,28420,first synthesis at two lanes; 194708 logic cells; crossing register names lost; SE and SI tied low
power_grid_probe,1133571,floorplan_pdn,,,,,,,,PSM-0069 on VDD from off-row tie cells; VDDA and VSSA overlapped on M9; fixed and shown to fail on two bad inputs
floorplan_l2,1133571,floorplan,-0.297,-551.880,,,,,,wire-load repair; 48535 tie cells; outline 422.9 x 264.3 um; placement stopped for the new RTL
synth_l1_booth,3db2d97,synth,,,,,,143805,19599,one lane; Booth multipliers and Kogge-Stone carry; 132885 logic cells; 159 registers renamed
place_l1,3db2d97,place_gp,-0.263,-326.664,-0.016,0.119,,170968,21449,core 373.25 x 233.28 um; worst paths in covariance shared multipliers; 0.78% routing tiles overflowed; floorplan check PASS
place_l1_b,b2d7174,place_gp,-0.183,-172.207,,,,,,functional worst in covariance accumulate; SI scan hops at -0.187 made false between functional clocks
place_l1_c,1e91ba3,place_gp,-0.170,,,,,,,RTL timing fixes; 1184 endpoints below -30 ps; inverter ring_s2 worst; chains by clock domain
route_l1_b,b2d7174,grt_repair,-0.576,-85.959,,,,,,stopped: repair stuck on a cross-domain scan hop; chains now per domain
cts_l1_c,1e91ba3,cts_repair,-0.148,-65.760,-0.442,,,,,stopped in repair (-0.229 before it); core_clk skew 528 ps from nested clock gates
cts_l1_c_nogate,1e91ba3,cts,,,,,,159413,,experiment: no inferred clock gates; core_clk skew 372 ps against 528
place_l1_d,d0fe33a,place_gp,0.021,,,,,128462,,one ABC mapping pass over choices; no endpoint below -30 ps; RTL unchanged
cts_l1_d,0e0bffa,cts,,,,,,,,clock gates cloned in groups of 12 within 20 um; core register arrival 480 to 685 ps (was 441 to 990)
route_l1_d,3729429,grt,0.000,,0.020,0,,,,setup +0.135 ps and hold at its 20 ps margin after global-route repair; no overflow; 9488 hold buffers
final_l1_d,3729429,final,-0.023,,0.005,0,0,,41723,"detailed route clean in 7 iterations (70 min, 43.9 GB); flow report slow setup -23.2 ps, fast hold +4.7 ps; GDS written"
signoff_l1_d,297584a,signoff,-0.023,,-0.040,,fail,,21608,whole signoff run of final_l1_d: FAIL with 15 checks passed and 14 failed; record in runs/14_signoff_l1_d.rst
gatesim_s2,6438146,signoff_only,,,,,,,,--only gatesim on a synthesis with the scan pins tied low: all 12 synthesized-netlist runs pass
logic_l1_d,6438146,signoff_only,,,,,,,,"--only structure,crossings,equiv,rtl of final_l1_d with the first crossing entries: structure passes; rtl leaves 286 report-path registers; crossings 9 of 12"
crossings_l1_d,a94c0f1,signoff_only,,,,,,,,--only crossings of final_l1_d with the crossing entries of this commit: 11 of 13 items pass
record_l1_d,809c1ea,signoff_only,,,,,,,21608,"--record --only size,design,bench,placement,routing of final_l1_d: eight figures written to runs/signoff.csv"
place_fp2,2a5b6d9,place_gp,0.006,,,,,,,"trial floorplan: roots north-east, PLL at the middle, inverter SRAMs north-west; frozen RTL; HPWL 640.5 mm; record 16"
place_fp3,2a5b6d9,place_gp,-0.127,,,,,,,"trial floorplan: roots north-west, inverter SRAMs north-east; 57 endpoints below -30 ps; HPWL 672.3 mm; record 16"
place_l2,e43bbc6,place_gp,-0.012,,,,,,,"chosen floorplan at the frozen outline with the post-freeze RTL; 1 endpoint below -30 ps; HPWL 696.2 mm; record 16"
cts_fp2,155362b,cts,,,,,,,,"trial tree on place_fp2: nested gates lifted, free registers behind leaf buffers; core skew 190.0 ps before and 107.7 to 112.5 ps after leaf balancing, at SS on placement parasitics"
cts_l2,155362b,cts,,,,,,,,"core_clk skew 111.3 ps SS and 109.9 ps FF, insertion 508.2 ps SS, on placement parasitics; 1,654 front buffers"
grt_l2,155362b,grt,0.001,,0.020,0,,149797,22177,"no overflow; 1,183.5 mm of global route against 1,105.9 mm in route_l1_d; 17,397 hold buffers, 10,797 of them in chains ending at a scan input"
final_l2,47cb403,final,-0.019,,,0,0,161237,22510,"make flow-final from an empty build at d1da58e, route stage at 47cb403; global route as grt_l2; detailed route clean after 7 iterations in 2 h 34 min at six threads, 44.3 GB peak; 930.6 mm of wire; cells and area at global route, taps included; record 18"
signoff_l2,8bbe377,signoff,-0.019,-0.236,-0.005,,pass,128040,22177,"four --only runs side by side covering every group on final_l2; drc, lvs, routing, gatesim, equiv, structure, crossings, sdc, constrained, exceptions pass; slack, electrical, rtl, clocks (TT clock slew) open; ir passes at 1.68% VDD and 1.34% VSS, power 115.35 mW; record 19"
views_l2,8bbe377,views,,,,,,,,"make views, views-check, views-check-bad, pin-order, pin-order-bad on final_l2: views read back within 1.9 ps at SS, TT and FF; both bad cases fail; record 19"
own_l2,8bbe377,own_checks,,,,,,,,"make own-checks on final_l2: core_clk skew 90.5 ps SS and 71.0 ps FF, insertion 486.9 ps SS; clock slew at TT fails (45 pins, 63.3 ps); four-state, scan shift, floorplan and reset-crossing checks pass; records 17 and 19"
eco_l2,9dc6a24,eco,0.003,0,0.006,,,,,"make eco-repair on final_l2 and the flow's final report and GDS of variant eco: 515 cells swapped between R, L and SL, no cell moved and no wire changed; figures from the flow's final report at SS (setup) and FF (hold) on the flow constraints; attempts 1 to 7 (resizer, delay cells with rerouting, killed at 47 GB in detailed route) in record 20"
signoff_eco,9dc6a24,signoff,0.003,,-0.017,,pass,128040,22177,"six --only runs covering every group on eco_l2 with signoff/maizet_prach_eco.toml; frozen, drc, lvs, routing, electrical, gatesim, equiv, crossings pass; functional setup and hold pass; slack open on shift-mode hold (-3.1 ps SS, -17.4 ps FF output hold, -5.6 ps FF at one scan input); rtl open; clocks (pending row removed), sdc, constrained, exceptions and ir (1.68% VDD, 1.34% VSS) pass; record 21"
views_eco,9dc6a24,views,,,,,,,,"make views, views-check, views-check-bad, pin-order, pin-order-bad and pin-table on eco_l2: views read back within 1.8 ps at SS, TT and FF; both bad cases fail; record 21"
own_eco,9dc6a24,own_checks,,,,,,,,"make own-checks FLOW_VARIANT=eco: PASS own checks; clock slew within 60 ps at TT in both modes; core_clk skew 90.5 ps SS and 71.0 ps FF; SLVT 12.6%; record 21"
source_eco_patch,fe26692,signoff,,,,,,,,"signoff run signoff/maizet_prach_eco.toml --only lock,design,bench,coverage,mutants on the RTL with eco/rtl.patch applied (make eco-rtl), uncommitted work on fe26692: all five pass; bench 46,597 cycles a slot, refresh 808 cycles"
rtl_eco_patch,fe26692,signoff,,,,,,,,"signoff run signoff/maizet_prach_eco.toml --only rtl on layout eco_l2 against the RTL with eco/rtl.patch applied, uncommitted work on fe26692: every item passes (19,009 of 20,527 registers proved, the rest with no difference in 64 random runs); the rtl pending row is removed"
eco_l3,4109f0a,eco,0.003,0,0.004,,,,,"make eco-repair ECO_VARIANT=eco_hb on final_l2 with the survey lists of eco_l2: the 515 threshold swaps of eco_l2, then 54 BUFx2 on short hold paths to HB2xp67 (20) or HB1xp67 with a filler (34), no cell moved and no wire changed; survey of the result: setup +3.28 ps SS, worst hold +3.58 ps (shift, FF), no hold miss in either mode at any corner; record 22"
release_eco_l3,4109f0a,signoff,0.003,,0.004,,pass,128040,22176,"signoff run signoff/maizet_prach_eco.toml -D variant=eco_hb --release on eco_l3, one whole run in one process, 2 h 40 min: SIGNOFF FAIL, 28 groups pass (rtl, frozen, drc, lvs, ir, power, clocks, electrical and every slack item among them); routing fails on 22 NS Metal markers on M1 at ECO hold buffers; slack fails only on its stale pending row, now removed; record 23"
own_eco_l3,4109f0a,own_checks,,,,,,,,"make own-checks FLOW_VARIANT=eco_hb: PASS own checks; four-state on the patched RTL and the netlist, scan shift of 8 chains, clock slew within 60 ps at TT (55.7 ps), core_clk skew 90.5 ps SS and 71.0 ps FF, SLVT 12.6%; record 23"
views_eco_l3,4109f0a,views,,,,,,,,"make views, views-check, views-check-bad, pin-order, pin-order-bad and pin-table on eco_l3: views read back within 1.9 ps at SS, TT and FF; both bad cases fail; record 23"
patch_routing,86d23fa,signoff,,,,,,,,"prototype outside the repository: eco_l3 with an M1 special wire over the via pad and pin bar of each of the 22 marked nets, judged by signoff run --only routing; stopped after its finished tiles still showed NS Metal at all 22 nets; record 23"
probe_vias,5761558,eco,,,,,,,,"probe outside the repository on the ECO base of eco_l3, calling the procedures of flow/scripts/eco_delay_cells.tcl as in 0c523a9: the same 54 buffers chosen, exactly the 22 marked ones need a 4 nm via move, none blocked by another net; with M2 end-to-end spacing set to 1 um as a bad input 13 of 22 moves blocked; rewriting every 23rd net's wire without a move gave identical raw data; record 24"
eco_l4,0c523a9,eco,,,,,,,,"make eco-repair ECO_VARIANT=eco_mv on final_l2 from the ECO base and survey lists of eco_l3, 49 min: the same 515 threshold swaps and 54 hold buffers, and the Y via of the 22 buffers that eco_l3 left with NS Metal moved 4 nm along M2 onto the new pin; the final DEF differs from eco_l3 in exactly those 22 via points; survey not run again (no cell or other wire changed); record 24"
signoff_eco_l4,80af69a,signoff,,,,,,,,"signoff run signoff/maizet_prach_eco.toml -D variant=eco_mv --record on eco_l4 with an empty pending list: no verdict, the command's process (15.5 GB) was killed for memory after 2 h 2 min when the sign-off run of eco_l5 was started beside it; the 25 groups that had finished passed (slack 42 of 42, rtl, frozen, drc, lvs, power, grid, clocks, electrical among them); routing's tile reports show no NS Metal and a Metal Spacing marker on M1 at each of the 22 moved vias (a 14 nm notch between the moved pad and the pin's vertical bar); record 25"
own_eco_l4,80af69a,own_checks,,,,,,,,"make views, own-checks, views-check, views-check-bad, pin-order and pin-order-bad with FLOW_VARIANT/VIEWS_VARIANT=eco_mv: PASS own checks (four-state, 8 scan chains, floorplan, reset-crossing bounds, clock slew within 60 ps at TT, core_clk skew 90.5 ps SS and 71.0 ps FF, SLVT 12.6%); views read back; both bad cases fail; record 25"
probe_fills,0c523a9,eco,,,,,,,,"probe outside the repository on the ECO base, calling the procedures of flow/scripts/eco_delay_cells.tcl as in b746725: the 22 moved vias each get one M1 fill of the 14 nm notch, no move blocked; with the encoder made to shift 1 nm more than asked the wire comparison stops the ECO; record 25"
eco_l5,b746725,eco,,,,,,,,"make eco-repair ECO_VARIANT=eco_pt on final_l2 from the ECO base and survey lists of eco_l3, 44 min: the same 515 threshold swaps and 54 hold buffers, 22 vias moved 4 nm as in eco_l4 and an M1 notch fill at each; the final DEF differs from eco_l4 in exactly 22 added M1 patch lines; record 25"
own_eco_l5,b746725,own_checks,,,,,,,,"make views, views-check, views-check-bad, pin-order, pin-order-bad, own-checks and pin-table on eco_l5 (variant eco_pt): PASS own checks (four-state on the patched RTL and the netlist, 8 scan chains, floorplan, reset-crossing bounds, clock slew 55.7 ps at TT against 60 ps, core_clk skew 90.5 ps SS and 71.0 ps FF, insertion 486.9 ps SS, SLVT 12.6%); views read back within 1.9 ps at SS, TT and FF; both bad cases fail; record 26"
signoff_eco_l5,b746725,signoff,0.003,,0.004,0,pass,128040,22176,"signoff run signoff/maizet_prach_eco.toml -D variant=eco_pt --record on eco_l5 with an empty pending list, one whole run, 2 h 18 min: SIGNOFF PASS, 29 groups pass (routing with 0 markers, slack 42 of 42, rtl, frozen, drc, lvs, ir 1.68% VDD and 1.34% VSS, power 115.4 mW), antenna, rebuilt, levels, faults and record not applicable; figures written to runs/signoff.csv; record 26"
dryrun_stale,6344fda,none,,,,,,,,"make -n signoff in the main checkout: the recipe lines that call $(MAKE) ran; an ECO stamp was written into the stale variant eco (layout eco_l2) and the command ran on it for 30 min before it was stopped; stamp and variant deleted, nothing judged; record 27"
eco_clean,8a60e77,eco,,,,,,,,"make signoff in a fresh clone of 8a60e77 with build linked to the cache: base stamp matched (only the GDS merge, 47 s), the ECO ran in full into the emptied variant eco in 50 min: 515 threshold swaps, 54 hold buffers, 22 via moves and 22 notch fills; 6_final.def and 6_final.v equal those of eco_l5; record 27"
release_clean_a,8a60e77,signoff,,,,,,,,"the same make signoff SIGNOFF_FLAGS=--release, stopped at the start of the command since from a clone in the cache folder the lock group found no locked limits (N/A); record 27"
release_clean,8a60e77,signoff,0.003,,0.004,0,pass,128045,22176,"make signoff SIGNOFF_FLAGS=--release in a fresh clone of 8a60e77 beside the main checkout, build linked to the cache: both stamps matched (layout of eco_clean), eco-rtl and views rebuilt, signoff run --release on variant eco: SIGNOFF PASS, 30 passed (record 19 of 19 against runs/signoff.csv), antenna, rebuilt, levels, faults not applicable, 2 h 52 min; own checks after it pass (PASS own checks, views read back within 1.9 ps, pin order, both bad cases rejected), exit status 0 after 4 h 45 min; record 27"
ci_base,370ec52,source,,,,,,,,"signoff --only lock,design,bench,coverage,mutants on the base configuration: refresh_reset fails on the frozen RTL (REFRESH_MAX_CYCLES 5208 against 3000), coverage and mutants not measured; three rows in signoff/pending; record 28"
refresh_source,370ec52,source,,,,,,,,"the same groups on configuration maizet_prach_refresh (release 1.1 RTL): bench 18 of 18, coverage and mutants pass, survivors 27, 29, 95 (survivor 4 caught by the extended refresh_reset case); record 28"
final_l2_rebuild,39aa0d6,final,,,,0,0,128045,,"make flow-eco from an empty build folder on this machine: the same global route (setup -4.88 ps, hold -38.99 ps after repair, 1183492 um) and detailed route as final_l2 (30578 and 3337 violations after iterations 0 and 1, 1427178 vias), 2 h 40 min and 45.1 GB peak at six threads, with resident-size and memory-map samplers; record 29"
route_memory_a,e74f0f9,route,,,,,,,,"make route-memory ROUTE_MEMORY_STOP_PERCENT=20 on the base global route with the heap sampler: in use 32.4 GB at 8 min of iteration 0, then 28 GB freed in 40 s and kept by malloc (resident 33 GB); the router holds a whole batch of workers; record 29"
refresh_try,d3081bd,eco_route,,,,0,0,,,"release 1.1's refresh-insert and refresh-route on the base layout of final_l2_rebuild (variant refresh_try): 3 OA21x2 LVT gates in 12 filler sites, 10 nets in a 72.5 x 121.7 um scratch window, 71 um of wire, 1 then 0 router violations, 230 s and 6.3 GB at four threads; 10 nets joined, 0 new router markers, 151789 held nets and every cell unchanged; record 30"
refresh,dff6261,eco,,,,,,,,"make flow-refresh on release 1.0's ECO (rebuilt, setup +3.28 ps, hold +6.32 ps): 3 OA21x2 LVT gates in filler sites, 10 nets routed in a scratch window (71 um, 6.3 GB, 230 s), 0 open, 0 new router markers, held nets and cells unchanged; 6 threshold swaps, no hold buffer; slack at the busy D pins 35.1 ps setup at SS and 39.5 ps hold at FF; 80 min; record 31"
refresh_frozen,8ef454c,signoff,,,,,,,,"signoff --only frozen,goals on layout refresh: ports, pins, pin order, outline, placement and clock tree kept against release 1.0; cells_added 3, cells_removed 0, cells_resized 6, nets_rerouted 10, both goals pass; the except list of fillers matched no change and was removed; record 31"
refresh_equiv,3b0d4a2,signoff,,,,,,,,"signoff --only equiv on layout refresh against the synthesis of release 1.1's RTL: PASS, 6 of 6 items, 185 s; record 31"
refresh_rtl,3b0d4a2,signoff,,,,,,,,"signoff --only rtl on layout refresh against release 1.1's RTL: PASS, 7 of 7 items, 1157 s; 1516 of 63805 compare points (multiplier products) rest on 20000 random cycles; record 31"
refresh_clean,68e6222,eco,,,,,,,,"make flow-refresh inside make signoff in a clean clone of 68e6222 (stamp of variant refresh differed after refresh_image.py was added): same figures as run refresh: 10 nets routed (299 s, 5.7 GB), 0 open, 0 new router markers, held nets unchanged, 6 threshold swaps, no hold buffer, busy D pins +35.11 ps setup at SS and +39.46 ps hold at FF; 93 min; record 32"
signoff_refresh,68e6222,signoff,0.003,,0.004,0,pass,127920,22177,"signoff run signoff/maizet_prach_refresh.toml --record in make signoff from a clean clone of 68e6222 (release 1.1): SIGNOFF PASS, 29 groups passed, antenna, rebuilt, levels, faults, record N/A; bench 18 of 18 with refresh_reset; frozen 6 of 6, cells_added 3, nets_rerouted 10; goals 5 of 5; 2 h 17 min; record 32"
own_refresh,68e6222,own_checks,,,,,,,,"make own-checks, views-check, views-check-bad, pin-order and pin-order-bad on release 1.1 (variant refresh) in make signoff from a clean clone of 68e6222: PASS own checks (four-state on release 1.1's RTL and the netlist, scan shift of 8 chains, floorplan, 1463 reset-crossing paths all bounded, clock slew 55.7 ps at TT, SLVT 12.6%, core_clk 90.5 ps skew and 486.9 ps insertion at SS), views read back within 1.9 ps at SS, TT and FF, south pin order, both bad cases rejected; record 32"
make_signoff_refresh,68e6222,signoff,,,,,,,,"make signoff (release 1.1, --record) in a clean clone of 68e6222: base and release 1.0 stamps matched, release 1.1's ECO rebuilt (refresh_clean), views, command SIGNOFF PASS (signoff_refresh), own checks, view read-back and pin order with their bad cases pass (own_refresh); refresh-route-check-bad failed (two broken copies could not be written), exit status 2 after 5 h 55 min, 21.1 GB peak in one process; record 32"
route_check_bad_a,6fcf495,own_checks,,,,,,,,"make refresh-route-check-bad alone in the clean clone after the fix of the break script and target: drop_route_segment (OPEN), widen_route_via (NEW markers) and drop_held_segment (CHANGED) rejected; move_instance failed the checks by its open nets, not with the expected MOVED line, so the target failed; beside it make refresh-route-check wrote the ECO's own reports again and passed; record 32"
route_check_bad_b,682f564,own_checks,,,,,,,,"make refresh-route-check-bad REFRESH_BAD_MODES='move_instance move_held_instance': a moved ECO gate rejected by its open nets, a moved cell of release 1.0 (_118911_) rejected by the comparison (1 moved); PASS every broken copy fails for its own reason; record 32"
release_refresh,ec4c1a2,signoff,0.003,,0.004,0,pass,127920,22177,"signoff run signoff/maizet_prach_refresh.toml --release in make signoff from a clean clone of ec4c1a2 (release 1.1): SIGNOFF PASS under the release bars, 30 groups passed, antenna, rebuilt, levels, faults N/A; record 19 of 19 against the maizet_prach_refresh rows of runs/signoff.csv; every figure equal to signoff_refresh; 2 h 15 min; record 33"
own_release_refresh,ec4c1a2,own_checks,,,,,,,,"make own-checks, views-check, views-check-bad, pin-order and pin-order-bad on release 1.1 (variant refresh) in make signoff from a clean clone of ec4c1a2: PASS own checks, views read back within 1.9 ps at SS, TT and FF, south pin order, both bad cases rejected; then make refresh-route-check-bad with all five broken copies in one run: each rejected for its own reason; figures equal to own_refresh; record 33"
make_release_refresh,ec4c1a2,signoff,,,,,,,,"make signoff SIGNOFF_FLAGS=--release (release 1.1) in a clean clone of ec4c1a2: base, release 1.0 and release 1.1 stamps matched, views, command SIGNOFF PASS under the release bars (release_refresh), own checks with read-back, pin order and route check bad cases (own_release_refresh); exit status 0 after 4 h 21 min, 20.9 GB peak in one process; release 1.1; record 33"
ci_r2,e5faea8,source,,,,,,,,"make signoff-ci on the mended RTL (release 1.1's patches and the four mends in rtl/): lock, design, bench (twelve runs), coverage and mutants pass; survivors 10 (new, the W30 shift edge), 27, 29, 95; slot 46,597 cycles, refresh 808; record 34"
mutants_r2,dedb3a8,source,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants with part factor_shift of case empty: survivor 10 caught by case empty; survivors 27, 29, 95; 93.3% and 95% of mutants caught; twelve runs 10.2 s together; record 34"
place_r2,e5faea8,place,,,,,,131396,19640,"make flow-final from an empty build in a clean clone: synthesis 131,396 cells; floorplan check and signoff run --early pass; placement_timing on 3_place.odb worst -63.7 ps, 34 endpoints below -30 ps, all in the inverse's 40-bit sums and lane multipliers; record 34"
grt_r2,e5faea8,grt,0.000,,0.020,0,,165073,23070,"same run: repair on the tree -2.82 / -34.38 ps, after repair on the global route setup +0.008 ps and hold +20.001 ps (20 ps margin); no overflow; 1,224.2 mm of global route against 1,183.5 mm in final_l2; results stamped with the flow digest; record 34"
final_r2,e5faea8,final,,,,0,0,,,"the rest of make flow-final (place_r2, grt_r2): detailed route clean after 5 iterations in 1 h 24 min at six threads, 45.6 GB peak; 965.3 mm of wire; whole flow 2 h 50 min, exit 0, digest stamped; layout picture runs/layout_r2.png; record 34"
eco_r2,e5faea8,eco,0.004,,,,,,,"make flow-eco on final_r2 in the clean clone, 39 min, exit 0, stamped: survey worst setup -58.12 ps at SS (35 endpoints, all in the inverter engine's 40-bit sums and clock gate enables), 69 shift-mode hold points; 408 threshold swaps and 58 hold buffers (28 pin vias moved); setup +3.86 ps in the ECO's session; 23 shift-mode hold points left short of 8 ps, 13 of them by its estimate below 0 (worst about -14.8 ps at report_data[39], FF), report outputs needing up to 54.8 ps; views and sign-off not run; record 34"
place_r3,72b1f22,place,,,,,,131377,,"make signoff in a clean clone of 72b1f22 with the flow SDC's shift-mode port budgets: the new digest ran every base stage again from 04:38; synthesis 131,377 cells, 38,977.7 um2 in Yosys; record 35"
grt_r3,72b1f22,grt,0.000,,0.020,0,,,,"same run: repair on the tree -2.82 / -34.38 ps (7 hold buffers, RSZ-0064), after repair on the global route setup +0.008 ps and hold +20.001 ps (48 setup and 661 hold buffers, report_valid among them); no overflow; 1,224.3 mm; clock tree 7 min 13 s, global route stage 42 min 48 s; record 35"
final_r3,72b1f22,final,,,,0,0,,,"same run: detailed route clean after 7 iterations (32,063 to 0) in 1 h 26 min at six threads, 45.5 GB peak; 965.5 mm of wire; base stamped at 07:23; record 35"
eco_r3,72b1f22,eco,0.003,,0.006,,,,,"same run, 30 min: survey setup 36 (SS), hold 6 func and 14 shift (FF), 61 clock pins over 56 ps at TT; 15 slow drivers and 305 setup swaps; 14 hold points, 1 left short of 8 ps (core_tone[51], gained 6.9 of 8.9 ps); ECO session setup +3.43 ps, hold +5.96 ps; record 35"
signoff_r3,72b1f22,signoff,0.003427,,0.005956,,0,,,"signoff run signoff/maizet_prach_eco.toml --record on eco_r3 in the same make signoff: SIGNOFF PASS, 29 passed, antenna, rebuilt, levels, faults and record not applicable; its runs/signoff.csv was lost with the clean clone when the run was stopped; record 35"
own_r3,72b1f22,own_checks,,,,,,,,"own checks after signoff_r3: four-state (RTL, netlist), scan shift of 8 chains, floorplan and reset-crossing bounds pass; clock slew FAIL at TT in func mode, 6 SRAM clock pins at 69.1 to 70.0 ps against 60 ps; the session stopped during TT shift, the rest not run; record 35"
clocktest_r3,4c49ddc,eco,,,,,0,,,"trial of the ECO's clock buffers on eco_r3's base (variant clocktest, with the scripts of 4c49ddc before they were committed): 6 BUFx4f on 24 fillers 1.3 to 1.7 um from the SRAM clock pins, 12 nets routed in 165 s at 5.8 GB, 0 open nets, 0 new markers, 0 held nets changed, 0 cells moved; record 35"
eco_r4,4c49ddc,eco,0.003,,0.006,,0,,,"make signoff in this checkout at 4c49ddc, base final_r3 by its stamp: ECO clock buffers on the six SRAM clock pins at 90.7 to 91.5 ps (RVT BUFx2, TT), 24 fillers, 12 nets routed in 175 s at 5.7 GB, 0 open, 0 new markers, 0 held nets changed; survey 55 clock pins over 56 ps, 14 shift hold points; 305 setup swaps; ECO session setup +3.43 ps, hold +5.96 ps; record 35"
signoff_r4,4c49ddc,signoff,0.003427,,0.005956,,0,,,"signoff run signoff/maizet_prach_eco.toml --record on eco_r4 in the same make signoff: SIGNOFF PASS, 29 passed, antenna, rebuilt, levels, faults and record not applicable; 6 cells added, 12 nets rerouted, 336 resized, 0 moved; 965.5 mm; 115.9 mW; IR 1.05% VDD, 1.32% VSS; runs/signoff.csv; record 35"
own_r4,4c49ddc,own_checks,,,,,,,,"own checks, views-check, views-check-bad, pin-order and pin-order-bad after signoff_r4: PASS own checks (clock slew 55.5 ps at TT in both modes, skew 89.0 ps and insertion 499.2 ps at SS, SLVT 12.2%), views read back within 3.0 ps, both bad cases rejected; make signoff exit 0; record 35"
clock_bad_r4,4c49ddc,own_checks,,,,,,,,"make eco-clock-check-bad on eco_r4: the route checks rejected all five broken copies, each for its own reason; record 35"
release_r4,a83ce78,signoff,0.003427,,0.005956,0,pass,131377,22743,"signoff run signoff/maizet_prach_eco.toml -D variant=eco --release in make signoff from a clean clone of a83ce78 (release 1.2, layout eco_r4): SIGNOFF PASS under the release bars, 30 groups passed, antenna, rebuilt, levels, faults N/A; record 19 of 19 against runs/signoff.csv of signoff_r4; every figure equal to signoff_r4; 96 min; record 36"
own_release_r4,a83ce78,own_checks,,,,,,,,"make own-checks, views-check, views-check-bad, pin-order and pin-order-bad on eco_r4 in the same make signoff: PASS own checks (clock slew 55.5 ps at TT, insertion 499.2 ps and skew 89.0 ps at SS, SLVT 12.2%), views read back within 3.0 ps at SS, TT and FF, south pin order, both bad cases rejected; record 36"
clock_bad_release_r4,a83ce78,own_checks,,,,,,,,"make eco-clock-check-bad in the same clean clone of a83ce78, beside make_release_r4: all five broken copies rejected, each for its own reason; 38 min, 5.4 GB peak; record 36"
make_release_r4,a83ce78,signoff,,,,,,,,"make signoff SIGNOFF_FLAGS=--release (release 1.2) in a clean clone of a83ce78: base and eco stamps matched, views, command SIGNOFF PASS under the release bars (release_r4), own checks with read-back and pin order and their bad cases (own_release_r4); exit status 0 after 2 h 45 min, 21.4 GB peak in one process; record 36"
