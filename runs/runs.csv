run,source,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-adder-map,"RTL of 18732be with later unit edits; SAD_LANES 64; empty ADDER_MAP_FILE, -noabc",synthesis (no wires),0.058,0.000,,,,6554
synth-adder-map,"same RTL; cells_adders_R.v, SYNTH_ARGS empty",synthesis (no wires),-1.588,-1562.782,,,,6098
synth-vt,"RTL of 18732be with later unit edits; ASAP7_USE_VT RVT, LVT flops and clock gates",synthesis (no wires),-0.009,-0.009,,,,6606
synth-vt,"same RTL; ASAP7_USE_VT RVT LVT",synthesis (no wires),0.214,0.000,,,,6627
place-first-trial,"same RTL as synth-vt RVT; timing- and routability-driven",global placement and legalization,-0.018,-0.122,-0.251,0.0998 (placement),,7246
place-first-trial,"same database; extra global route",global route,-0.053,-2.714,,0 (route),,7246
place-modes,"first trial's scan database; timing-driven only",global placement and legalization,-0.018,-0.122,-0.251,0.0998 (placement),,7246
place-modes,"first trial's scan database; neither timing- nor routability-driven",global placement and legalization,-0.497,-375.741,-0.251,0.0990 (placement),,7375
place-clock-root,"RTL of 94d4e1f with later unit edits; root gates moved to the clock pin, scan_en buffered",global placement and legalization,-0.095,-0.719,-0.252,0.0995 (placement),,7219
place-clock-root,"same database; extra global route",global route,-0.124,-2.455,,0 (route),,7219
cts-first-tree,"place-clock-root database with input ports buffered by hand; stock tree, clock wires on M5",clock tree and repair,-0.041,-0.48,0.0156 (SS) / -0.0166 (FF),,,16567
route-first-trial,"cts-first-tree database; M2 0.5, M3 0.3, M4 to M7 0.2 capacity cut",global route and repair,-0.061,-0.82,0.0072 (FF),0 (route),,16567
place-power-timing,"RTL of 79a63c6: registers off the ungated clock, tracker result staged, SAD group copies kept",global placement and legalization,0.073,0.000,-0.252,,,7124
place-root-blockage,"RTL of 31171ac; ports buffered; 32 x 12 um blockage at the clock pin during global placement",global placement and legalization,-1.149,,,,,
place-root-blockage,"same; no blockage",global placement and legalization,0.074,,,,,
cts-balanced-tree,"placed database of 131c9a3; tree from the root gates outward, balanced to the SAD lanes",clock tree and repair,0.0053,0.000,0.0023 (FF),,,16352
route-balanced-tree,"cts-balanced-tree database; M2 0.5, M3 0.3, M4 to M7 0.2 capacity cut",global route and repair,0.0183,0.000,0.0144 (FF),0 (route),,
route-balanced-tree,"same database; detailed route, fill and GDS, read by the full sign-off run",detailed route and sign-off,0.0165,0.000,-0.0128 (FF),0 (route),1 (sign-off drc),
route-free-tree,"clean checkout of 7ae38e5; p8 free-running tree; repair_design with 10% slew and capacitance margin",global route and repair,0.0183,0.000,0.0146 (FF),0 (route),,
route-free-tree,"same; detailed route, fill and GDS, read by the full sign-off run (ECO round stopped with DRT-1231)",detailed route and sign-off,0.0642,0.000,-0.0011 (FF),0 (route),0 (sign-off drc),
cts-free-leaves,"route-free-tree placed database; p10: five BUFx2 leaves below the free-running flops' buffer",clock tree and repair,0.0493,0.000,0.0026 (FF),,,16333
cts-free-leaves,"same; p13: p10 with a BUFx6f free buffer, BUFx6f ring leaves and the slow-stage slew rule",clock tree and repair,0.0224,0.000,0.0028 (FF),,,16336
cts-free-leaves,"same; p14: p13 with the capture gates moved beside their buffer after the tree (taken into the flow)",clock tree and repair,0.0241,0.000,0.0028 (FF),,,16333
route-leaves,"clean checkout of ca17ce6; registers kept in synthesis; p14 clock tree; ring inputs padded for hold at route",global route and repair,0.0290,0.000,0.0143 (SS),0 (route),,
route-leaves,"same; detailed route, fill and GDS, read by the full sign-off run before the ECO round",detailed route and sign-off,0.0649,0.000,-0.0128 (SS),0 (route),0 (sign-off drc),
route-leaves,"same; ECO round (74 hold buffers, detailed route 0 markers), final database read by make signoff's sign-off run",ECO and sign-off,0.0652,0.000,0.0095 (FF),0 (route),0 (sign-off drc),
cts-slew-split,"route-leaves placed database; p18: slew threshold 46 ps, BUFx24 leaves split, ring register leaves BUFx8",clock tree and repair,0.0589,0.000,0.0039 (FF),,,
route-early-lift,"clean checkout of 0acddb1; early leaf gates lifted at the tree stage (f670443); route-leaves placed database",global route and repair,0.0290,0.000,0.0143 (SS),0 (route),,
route-early-lift,"same; ECO round (73 hold buffers, detailed route 0 markers), final database read by make signoff's sign-off run",ECO and sign-off,0.0647,0.000,0.0063 (FF),0 (route),0 (sign-off drc),
cts-slew-split,"clean checkout of 9216306; p18 tree; ECO round (80 hold buffers), read by make signoff's sign-off run (not kept)",ECO and sign-off,0.0519,0.000,0.0055 (FF),0 (route),0 (sign-off drc),
release-clean,"clean clone of e540ea8, empty build folder; make signoff from synthesis to sign-off",ECO and sign-off,0.0647,0.000,0.0063 (FF),0 (route),0 (sign-off drc),
eco1-route,"copy of release 1.0's final database; ECO stage of 9894931 (held nets special, cells clear of clock wires), read by sign-off in full (trial 2)",ECO and sign-off,0.0647,0.000,0.0093 (FF),,33 (sign-off routing); 8 (sign-off drc),
eco1-route,"same start; ECO stage of 3a11b44 (held wires with their patches, cells under no wire), sign-off with --only (trial 5)",ECO and sign-off,0.0649,0.000,0.0093 (FF),,2 (sign-off routing); 1 (sign-off drc),
eco1-route,"same start; ECO stage of 6b96a09 (ring hold buffers beside the last buffer, caps on two held M3 line ends), sign-off with --only (trial 9)",ECO and sign-off,0.0649,0.000,0.0093 (FF),,0 (sign-off routing); 0 (sign-off drc),
eco1-release-check,"project folder at 6b96a09; release 1.1 final database bc9ff1c6a66c; signoff run --release",release sign-off,0.0649,0.000,0.0093 (FF),,0 (sign-off routing); 0 (sign-off drc),
eco1-clean2,"clean clone of 6b96a09, empty build folder; make signoff building both releases",ECO and sign-off,0.0649,0.000,0.0093 (FF),0 (route),0 (sign-off drc),
eco2-route,"copy of release 1.1's final database bc9ff1c6a66c; ECO stage of ce2e831 (one OA31, five nets routed among held ones, router check on their window), sign-off with --only (trial 1)",ECO and sign-off,0.0647,0.000,0.0093 (FF),,0 (router check); 0 (sign-off routing); 0 (sign-off drc),7779
eco2-route,"same start; trial 1 with a double-spacing rule on the five nets (trial 2)",detailed route (stopped),,,,,5 (router),
eco2-route,"same start; ECO stage of cb18521 (clock wires on M3 and above held 2 nm wider), sign-off with --only (trial 3)",ECO and sign-off,0.0647,0.000,0.0093 (FF),,0 (router check); 0 (sign-off routing); 0 (sign-off drc),7779
eco2-release-check,"project folder at fcf4ebf; release 1.2 final database e55aa8b98d04; signoff run --record, then --release",release sign-off,0.0647,0.000,0.0093 (FF),,0 (sign-off routing); 0 (sign-off drc),7779
eco2-clean,"clean clone, empty build folder; make eco views at 45b1296, then make signoff at eac578c in the same folder, building all three releases",ECO and sign-off,0.0647,0.000,0.0093 (FF),0 (route),0 (sign-off drc),7779
eco2-route,"same start; ECO stage of d62b46d (trial 3 with m_mv_tdata[3]'s first buffer swapped for BUFx3 LVT in place), sign-off with --only (trial 4)",ECO and sign-off,0.0789,0.000,0.0093 (FF),,0 (router check); 0 (sign-off routing); 0 (sign-off drc),7779
eco2-clean,"same clone and build folder, part 3: make signoff at d62b46d (release 1.2's stage with the buffer swap), releases 1.0 and 1.1 not rebuilt and checked",ECO and sign-off,0.0789,0.000,0.0093 (FF),0 (route),0 (sign-off drc),7779
eco2-release-check,"project folder at fcc2e10; release 1.2 final database 13f8876925b1 (trial 4); signoff run --release with the rows of eco2-clean part 3",release sign-off,0.0789,0.000,0.0093 (FF),,0 (sign-off routing); 0 (sign-off drc),7779
eco2-route,"same start; ECO stage with each routing round and its check in a session of their own (make eco2-final in the project's folder), final 13f8876925b1 as trial 4",ECO,,,,,0 (router check),
eco2-route,"probe start: release 1.1's final database with an M3 stub of net _000_ 8 nm past a line end of eco2_fold_enabled (make eco2-route-check-corner eco2-cap-round-probe)",ECO probe,,,,,1 (round 1); 0 (round 2),
mutant-patience,"clone of 05e3ab9; signoff --only mutants on all three configurations side by side, patience 20 and then 100",mutant draws,,,,,,
mutant-patience,"project folder at 77fdb04 (bench of 70d5eac); signoff 1.6d --only mutants on all three configurations side by side, patience 20",mutant draws,,,,,,
bench-period,"70d5eac and 1a55a4d; twelve bench runs of all three releases at 1.0 ns against 05e3ab9's bench, release 1.2's copy at 0.909 ns, power of all three final databases",bench and power,,,,,,
signoff-recheck,"project folder at 1a55a4d (release 1.0) and 08fe3b2; full sign-off with --record of f94662833c26, patience 20",release 1.0 sign-off,0.0647,0.000,0.0063 (FF),0 (sign-off routing),0 (sign-off drc),7778
signoff-recheck,"project folder at 08fe3b2; full sign-off with --record of bc9ff1c6a66c, patience 20",release 1.1 sign-off,0.0649,0.000,0.0093 (FF),0 (sign-off routing),0 (sign-off drc),7779
signoff-recheck,"project folder at 08fe3b2; full sign-off with --record of 13f8876925b1, patience 20",release 1.2 sign-off,0.0789,0.000,0.0093 (FF),0 (sign-off routing),0 (sign-off drc),7779
grade-failing,"release 1.2's final database 13f8876925b1 timed at 909 ps with its SPEF at SS (make grade-failing, fd031bf)",timing only,-0.0121,-0.0943,,,,
grade-build,"1.1 GHz grade at 909 ps from release 1.2's patched copy; port registers fixed beside their pins (fd031bf), placement on 4 threads",placement,0.0061,0.000,,,,7082
grade-build,"same placement; clock tree trial 1, BUFx12f root buffer and ICGx3 root and capture gates (stopped at the start of routing)",clock tree,0.0105,0.000,0.0095 (FF),,,
grade-build,"same placement; clock tree trial 2, release 1.0's root, ICGx3 capture gates (5225466)",global route and repair,0.0101,0.000,0.0150 (FF),0 (route),,
grade-build,"trial 2; detailed route, hold round and fill (make grade-final), final database c7d3397353a8",ECO and sign-off,0.0232,0.000,0.0101 (FF),0 (route),0 (router),
eco3-route,"copy of release 1.2's final database 13f8876925b1; ECO stage of 7d778d9 (hold gate moved to wake_tracker, NAND3 removed, four nets routed among held ones in three rounds), final f8bace68fd9d; signoff run --record",ECO and sign-off,0.0789,0.000,0.0093 (FF),,0 (router check); 0 (sign-off routing); 0 (sign-off drc),7779
eco3-route,"project folder at 7d778d9 with the goals edit of 3092718; release 1.2.1 final database f8bace68fd9d; signoff run --release with the rows of the recorded run",release sign-off,0.0789,0.000,0.0093 (FF),,0 (sign-off routing); 0 (sign-off drc),7779
