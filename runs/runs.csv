run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,record
power_grid_rails,power grid,,,,,,,power_grid_rails.rst
spare_lattice,placement,,,,,,,spare_lattice.rst
first_synthesis,synthesis,0.11,0,,,,1924206,first_synthesis.rst
first_placement,placement,0.603,0,-0.688,,,2228414,first_placement.rst
first_route_trial,detailed route,0.821,0,0.052,0,0,,first_route_trial.rst
flow_checks_fault,placement,,,,,,,flow_checks_fault.rst
placement_spread,placement,0.714,0,-0.634,,,,placement_spread.rst
lane_logic_depth,placement,0.876,0,-0.633,,,,lane_logic_depth.rst
equivalence,placement,0.795,0,-0.639,,,,equivalence.rst
verification_mutants,bench,,,,,,,verification_mutants.rst
clock_tree_depth,clock tree,0.883,0,0.100,,,2270501,clock_tree_depth.rst
route_overflow,global route,,,,2,0,,route_overflow.rst
signoff_timing_routed,sign-off timing,1.019,0,0.029,2,0,2357785,signoff_timing_routed.rst
signoff_first_whole,sign-off,-19.958,-183900,0.029,2,0,2357785,signoff_first_whole.rst
timing_eco_trial,timing ECO,1.004,0,0.097,,0,,timing_eco_trial.rst
backend_checks_fault,detailed route,,,,,,,backend_checks_fault.rst
release_signoff,sign-off,1.011,0,0.085,0,0,2368793,release_signoff.rst
respin_bench,bench,,,,,,,respin_bench.rst
handoff,hand-off,,,,,,,handoff.rst
mutant_survivors,bench,,,,,,,verification_mutants.rst
signoff_frozen_pass,sign-off,1.011,0,0.085,0,0,2368793,signoff_frozen_pass.rst
respin_signoff_first,sign-off (respin),0.243,0,0.085,0,0,2368793,respin_signoff.rst
respin_signoff_recorded,sign-off (respin),0.243,0,0.085,0,0,2368793,respin_signoff.rst
own_checks_faults,sign-off faults,,,,,,,own_checks_faults.rst
drc_extra_base,DRC extra rules,,,,,0,,drc_extra.rst
antenna_strict,antenna (stricter deck),,,,,0,,drc_extra.rst
release_1_0,release sign-off,1.011,0,0.085,0,0,2368793,release_1_0.rst
drc_extra_respin,DRC extra rules (respin),,,,,0,,drc_extra.rst
mutant_103_check,unit bench,,,,,,,mutant_103_check.rst
lane_regions_base,placement,0.992,0,-0.676,0.099,,2309417,lane_regions.rst
lane_regions_fenced,placement,-0.740,-1.963,-0.641,0.098,,2343941,lane_regions.rst
lane_regions_guide,placement,0.280,0,-0.627,0.099,,2311697,lane_regions.rst
power_release_1_0,power analysis,,,,,,,power_release_1_0.rst
load_share_working_tree,power analysis,,,,,,,power_release_1_0.rst
respin_underrun_clear,bench,,,,,,,respin_underrun_clear.rst
own_checks_gates,own checks (first 1.1 layout),,,,,,,own_checks_gates.rst
respin_trial_1_1,respin trial (first 1.1 base),0.556,0,0.096,,0,,respin_trial_1_1.rst
first_layout_1_1,final (lane gates only),1.052,0,0.096,,0,,release_1_1.rst
whole_run_1_1_first,sign-off (all gates; pins moved),0.955,0,0.070,0,0,,release_1_1.rst
record_1_1,sign-off --record (base and respin),1.050,0,0.087,0,0,2387372,release_1_1.rst
release_1_1,release sign-off,1.050,0,0.087,0,0,2387372,release_1_1.rst
first_run_1_2,final (release 1.1 RTL at 6.667 ns),-0.676,-150.024,0.095,1,0,,first_run_1_2.rst
macro_skew_first,sign-off timing (SRAM lead 1.2 ns within 0.15),0.221,0,0.085,,,,macro_skew_1_2.rst
respin_trial_1_2_lattice,respin trial (change 1 on lattice spares),-0.217,,0.086,,,,respin_trial_1_2.rst
respin_trial_1_2_clusters,respin trial (change 1 clusters at the mean),-0.112,,0.092,,,,respin_trial_1_2.rst
respin_trial_1_2_upsized,respin trial (select flop upsized; undone by repair),-0.128,,0.094,,,,respin_trial_1_2.rst
respin_trial_1_2,respin trial (select register moved; frozen base),0.272,0,0.077,,0,,respin_trial_1_2.rst
macro_skew_kept,sign-off timing (frozen base),0.274,0,0.077,0,0,,macro_skew_1_2.rst
formal_mutants_1_2,formal proofs,,,,,,,formal_mutants_1_2.rst
record_1_2,sign-off --record (base and respin),0.274,0,0.077,0,0,2400587,release_1_2.rst
release_1_2,release sign-off,0.274,0,0.077,0,0,2400587,release_1_2.rst
drc_extra_base_1_2,DRC extra rules (1.2 base),,,,,0,,drc_extra.rst
drc_extra_respin_1_2,DRC extra rules (1.2 respin),,,,,0,,drc_extra.rst
antenna_strict_1_2,antenna (stricter deck; 1.2 base and respin),,,,,0,,drc_extra.rst
early_branch_check,clock report early branches (1.2 base copy),,,,,,,early_branch_check.rst
compact_first,layout (compact first run; commit 8da0b13),0.188,0,0.102,3,0,,compact_first_run.rst
compact_a,layout (compact; branches outside keep-outs),0.251,0,0.107,2,0,,compact_first_run.rst
compact_b,layout (compact; routability-driven placement),0.273,0,0.099,6,0,,compact_first_run.rst
compact_c,layout (compact; AOI padding),0.281,0,0.104,3,0,,compact_first_run.rst
compact_d,layout (compact; commit 44e6cd7),0.317,0,0.103,4,0,,compact_first_run.rst
compact_e,clock tree (compact; density 0.62),,,,,,,compact_first_run.rst
compact_f,layout (compact; scan cones padded),0.285,0,0.100,5,0,,compact_first_run.rst
compact_g,layout (compact; spare slack 14 um),0.251,0,0.093,0,0,,compact_first_run.rst
compact_h,layout (compact; spare sites in rows),0.283,0,0.088,1,0,,compact_first_run.rst
compact_kept,layout (compact; commit 8a6ce34),0.354,0,0.098,0,0,2398847,compact_first_run.rst
respin_trial_1_3,respin trial (compact frozen base),0.320,0,0.087,,,,respin_trial_1_3.rst
record_1_3,sign-off --record (compact base and respin),0.320,0,0.087,0,0,2398847,release_1_3.rst
release_1_3,release sign-off (four levels),0.320,0,0.087,0,0,2398847,release_1_3.rst
drc_extra_compact_1_3,DRC extra rules (1.3 derivative base and respin),,,,,0,,drc_extra.rst
antenna_strict_compact_1_3,antenna (stricter deck; 1.3 derivative base and respin),,,,,0,,drc_extra.rst
respin2_trial_first,respin 2 trial (encoded copy at the core registers; layout's extraction),-1.439,-185.585,0.094,,,,respin2_trial.rst
respin2_trial_kept,respin 2 trial (decoded copy beside the scaler; sign-off's extraction),0.272,0,0.077,,0,,respin2_trial.rst
record_1_4_respin2,sign-off --record (second respin; SIGNOFF PASS),0.272,0,0.077,0,0,1618280,release_1_4.rst
drc_extra_respin2_1_4,DRC extra rules (1.4 second respin),,,,,0,,drc_extra.rst
antenna_strict_respin2_1_4,antenna (stricter deck; 1.4 second respin),,,,,0,,drc_extra.rst
release_1_4_8aece07,release sign-off of 8aece07 (five levels; second respin failed faults alone),,,,,,,release_1_4.rst
release_1_4_8c35a3f,release sign-off of 8c35a3f (five levels; second respin failed faults alone),0.272,0,0.077,0,0,1618278,release_1_4.rst
release_1_4,release sign-off of b7f37e8 (five levels; base re-run after an out-of-memory kill),0.272,0,0.077,0,0,1618278,release_1_4.rst
release_1_4_1_aceb157,release sign-off of aceb157 (four levels passed; the second respin's targets raced in one parallel make; exit 2),0.272,0,0.077,0,0,1618278,release_1_4_1.rst
release_1_4_1,release sign-off of 0175e34 (five levels SIGNOFF PASS; exit 0),0.272,0,0.077,0,0,1618278,release_1_4_1.rst
core_reset_crossing,register unit bench (core reset crossing),,,,,,,core_reset_crossing.rst
layout_1_5_base,final (layout extraction; flight base with the core reset repair),0.325,0,0.099,3,0,1611610,release_1_5.rst
layout_1_5_compact,final (layout extraction; derivative with the core reset repair),0.333,0,0.101,2,0,1614050,release_1_5.rst
respin_1_5_scan_chain_cut,first respin on the new flight base (scan shift failed on chain 3),,,,,,,release_1_5.rst
respin_1_5_compact_no_source,first respin on the new derivative (patch plan stopped at the fanout limit),,,,,,,release_1_5.rst
respin2_1_5_no_source,second respin on the new first respin (patch plan stopped at the fanout limit),,,,,,,release_1_5.rst
respin_1_5_stitch,respins rebuilt with synchronizer stages kept together on the chain,,,,,,,release_1_5.rst
record_1_5,sign-off --record --only (five levels; flight base figures),0.259,0,0.086,3,0,1611610,release_1_5.rst
release_1_5_7107627,release sign-off of 7107627 (stopped: record rows stale),,,,,,,release_1_5.rst
release_1_5_acd4f27,release sign-off of acd4f27 (stopped: scan stitching fault),,,,,,,release_1_5.rst
antenna_strict_1_5,antenna (stricter deck; release 1.5 GDS of all five levels),,,,,0,,drc_extra.rst
release_1_5,release sign-off of 6af2a59 (five levels SIGNOFF PASS; exit 0),0.259,0,0.086,3,0,1611614,release_1_5.rst
