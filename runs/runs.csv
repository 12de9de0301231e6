run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,slvt_pct,utilization_pct,note
01_first_synthesis,synthesis,-89,-26803,,,,7116,49866,11.2,,ideal clocks and fan-out wires; the estimate of the layout met the clock
02_first_placement,detailed placement,34.8,0,-5.5,0.0998,,8113,52069,11.4,53.1,ideal clocks; one rail beside the gain RAM had no via
03_placement,detailed placement,31.6,0,-5.2,0.0997,,8124,52214,10.2,53.6,ideal clocks; func mode; floorplan check and early sign-off pass
04_lanes,synthesis,,,,,,,46551,,,"LANES 28 to 38 synthesized; 32 gave 52,620 cells in the final layout and was kept"
05_ram_pin_access,detailed route,,,,0,2115,,,,,router stopped at six RAM pin columns; RAMs moved onto M3 and M5 tracks: 357 then 6 then 0 violations
06_clock_tree_and_route,ECO and views,34.6,0,10.0,0,0,8575,53501,9.7,55.5,extracted; sign-off setup +43.0 hold +7.3 skew 18.6 ps; layout groups of sign-off pass
07_first_signoff,signoff,43.0,0,7.3,0,0,8575,53501,9.7,55.5,"full sign-off: all checks pass but the own 1% IR goal (1.02%) and the missing record row"
08_signoff,signoff,36.9,0,8.1,0,0,8503,52375,8.9,55.2,"M7 pairs at the band edges, RAM buffers on the grid: SIGNOFF PASS"
09_closure,signoff,36.9,0,8.1,0,0,8503,52375,8.9,55.2,"same layout as 08 under the locked outline; stall sweep, clock-gate checks, make signoff verdict: SIGNOFF PASS and 9 own checks"
10_release,signoff,36.9,0,8.1,0,0,8503,52375,8.9,55.2,"release 1.0: make signoff --release in a clean clone of 387e5d2: SIGNOFF PASS with the release bars and 9 own checks"
11_power,signoff,25.7,0,6.9,0,0,8569,53220,10.9,55.5,"release 1.1 record run: RAM clocks gated by their accesses, configuration and front-end banks by their work; power 78.6 to 52.4 mW; SIGNOFF PASS and 10 own checks"
12_release,signoff,25.7,0,6.9,0,0,8569,53220,10.9,55.5,"release 1.1: make signoff --release in a clean clone of 810073b: SIGNOFF PASS with the release bars and 10 own checks"
13_speed_grade_placed,ECO and views,12.1,0,7.7,,,,53173,10.0,,"release 1.1's RTL and flow at 909 ps, flow's extraction, no sign-off: every group met; the 909 ps budget; trials A to F of the clock tree and hold repair"
14_speed_grade,signoff,34.3,0,7.0,0,0,8499,52071,10.9,55.2,"release 1.2 record run at 909 ps: split buffer at the twin RAM gates, write data's short paths padded at their registers; power 55.7 mW; SIGNOFF PASS and 10 own checks"
15_release,signoff,34.3,0,7.0,0,0,8499,52071,10.9,55.2,"release 1.2: make signoff --release in a clean clone of 353f497: SIGNOFF PASS with the release bars and 10 own checks, same routed DEF as run 14"
16_search_edge_reason,bench,,,,,,,,,,"release 1.3's bench (new search-edge rule, directed cases of bits 4 and 5) on release 1.2's RTL: 5 of 12 runs fail, the reason for the RTL change; with the RTL patch 12 of 12 pass; 8 of 8 mutants of the changed line killed"
17_eco_record,signoff,34.3,0,7.0,0,0,8499,52072,10.9,55.2,"release 1.3 record run: the search-edge ECO on release 1.2's routed layout, 1 cell added, 3 nets rerouted, nothing repaired; SIGNOFF PASS; own proof of the final netlist no answer, of the patched synthesized netlist EQUIVALENT"
18_release,signoff,34.3,0,7.0,0,0,8499,52072,10.9,55.2,"release 1.3: make signoff --release in a clean clone of 596888f: SIGNOFF PASS with the release bars and 11 own checks, ECO DEF as run 17, release 1.2 DEF as released"
19_speed_grade_budget,final,5.4,0,6.6,0,,,53456,11.6,,"release 1.3 RTL and flow at 833 ps: budget at global route (wns 4.4), estimator blend -2.8 ps the only group that misses; no sign-off"
20_estimator_blend,final,11.0,0,6.8,0,,,56405,13.3,,"G2 (estimator blend in two stages) at 833 ps to detailed routing: every group met at the final layout; sign-off slack/electrical/clocks/power only: setup +15.4 ps, hold +7.0 ps, 59.39 mW"
21_record_first,signoff,15.4,0,7.0,0,0,8838,56405,13.3,56.8,"first record run at 833 ps: SIGNOFF PASS and 10 own checks, 59.39 mW; clock report spread 30.5 ps over the tree target of 30 ps, so the last stage swaps early leaf buffers to RVT"
22_record,signoff,15.4,0,7.0,0,0,8838,56405,13.3,56.8,"release 1.4 record run at 833 ps from an empty build: SIGNOFF PASS (28 checks) and 10 own checks, 59.39 mW, clock report skew 27.4 ps after the leaf swap, latency 646; routed DEF d38f48e9..."
23_equivalence_release_1_3,equivalence,,,,,,,,,,"own proof with hints from a synthesis of the RTL under proof: release 1.3 ECO final netlist EQUIVALENT in 21 s (was no answer, 761 s); must-not-pass input NOT-EQUIVALENT at record[4] by the paired proof in 6 s; release 1.4 final netlist EQUIVALENT in 19 s"
24_release,signoff,15.4,0,7.0,0,0,8838,56405,13.3,56.8,"release 1.4: make signoff --release in a clean clone of bc77606: SIGNOFF PASS with the release bars (29 checks, record matched) and 10 own checks in 48 min; routed DEF as run 22"
25_census,census,,,,,,8838,56405,13.3,56.8,"census of release 1.4's layout and record run before any change: 75% of gain RAM reads and 31% of bin RAM sum writes not needed; 1668 free-clock flops change in under 1% of cycles; 2243 of 2781 hold delay cells on scan shift links across clock leaves; 2294 SLVT cells on the scan_en tree"
26_record_first,signoff,26.2,0,3.4,0,0,8360,51522,11.1,54.5,"first record run of release 1.5 (R1 to R5, F1, F2): SIGNOFF PASS, 52.54 mW; enable-stall report failed on the text count of F2's implementation-mode multicycle; hold at SS +3.4 ps against the flow's +6.5 ps, so the last stage repairs to 9 ps"
27_record,signoff,26.2,0,7.0,0,0,8361,51537,11.1,54.5,"release 1.5 record run: SIGNOFF PASS (28 checks, goals 57 mW, 54000 cells, 8600 um2) and 10 own checks, 52.54 mW, hold FF +8.0 ps and SS +7.0 ps, latency 646; routed DEF e8ccaf6a..."
28_release,signoff,26.2,0,7.0,0,0,8361,51537,11.1,54.5,"release 1.5: make signoff --release in a clean clone of 05b5744: SIGNOFF PASS with the release bars (29 checks, record matched) and 10 own checks in about 40 min; routed DEF as run 27; test command 14/14 on a clean clone"
29_clock_plan_first,signoff,24.3,0,7.7,0,0,8287,50777,11.3,54.1,"first release 1.6 layout in a scratch checkout: port buffers fixed (worst 4.31 um), clock gates chosen for hold at both corners, bin RAM clocks tapped for write-data hold, loop nets held in hold repair; 470 delay cells, none on the loop; SIGNOFF PASS without the lock; two RVT clock gates"
30_gate_threshold,final,20.8,0,9.4,0,0,8277,50605,12.2,,"release 1.6 flow with clock gates in LVT and SLVT only, flow through the last stage in a scratch checkout: 466 delay cells, none on the loop"
31_extraction,final,8.2,0,1.6,0,0,,50803,10.7,,"OpenROAD's extraction and one-by-one gate inputs in the flow (the layout tool's extraction read hold up to 4.6 ps better than sign-off on release 1.5's layout); the last stage left 1.6 ps at FF on seven scan links from forward registers, which hold repair held as loop nets"
32_record_first,signoff,12.1,0,7.1,0,0,8286,50792,10.5,54.1,"first record run of release 1.6: SIGNOFF PASS and 11 of 12 own checks; hold correlation failed at FF by 3.3 ps on an input port's register, the report having timed both corners in one session"
33_record,signoff,12.1,0,7.1,0,0,8286,50792,10.5,54.1,"release 1.6 record run: SIGNOFF PASS (28 checks, power goal 53.5 mW) and 12 own checks, 52.53 mW, hold FF +7.1 ps and SS +11.4 ps, 542 delay cells (none on the loop), port buffers within 4.60 um, flow within 0.78 ps of sign-off on the worst 100 hold endpoints; routed DEF 147fa415..."
34_release,signoff,12.1,0,7.1,0,0,8286,50792,10.5,54.1,"release 1.6: make signoff --release in a clean clone of fa88ea0: SIGNOFF PASS with the release bars (29 checks, record matched) and 12 own checks in about 50 min; routed DEF as run 33"
35_short_reset_first,signoff,16.3,0,7.5,0,0,,51771,8.4,,"record output's first reset fix and scan_en timed in the shift mode: slack, clocks, sdc and the rest of timing passed on the routed layout (scan_en setup +4.22 ns SS, hold +46.6 ps FF); the synthesized netlist's four-state run with a reset of one edge left m_axis_tvalid unknown"
36_record_first,signoff,11.8,0,-0.5,0,0,,51418,10.5,,"second layout of release 1.7 (hold ended on rst_n's last three values as well): first record run stopped after hold at FF missed by 0.5 ps on scan_in[9] (the last stage picked the port budgets' reference register before the SPEF) and a clock spread of 34.3 ps at SS"
37_record,signoff,11.4,0,6.7,0,0,8381,51449,10.5,54.6,"release 1.7 record run: SIGNOFF PASS (28 checks) and 13 own checks, 52.23 mW, hold FF +6.7 ps and SS +19.5 ps, scan_en setup +4.73 ns and hold +10.0 ps in the shift mode, clock spread 23.5/28.5 ps, 682 delay cells (none on the loop), flow within 0.63 ps of sign-off on the worst 100 hold endpoints; routed DEF 2f81ad72..."
38_release,signoff,11.4,0,6.7,0,0,8381,51449,10.5,54.6,"release 1.7: make signoff --release in a clean clone of 5ec4d90: SIGNOFF PASS with the release bars (29 checks, record matched) and 13 own checks in 23 min; routed DEF as run 37"
