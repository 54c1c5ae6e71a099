run,netlist,stage,wns_ns,tns_ns,worst_setup_slack_ns,hold_ns,overflow,drc,area_um2,record
r01,stand-in of 5951 cells,global placement,,,,,,,,r01_macro_rings.rst
r02,RTL of first landing (69552 cells),detailed placement,-0.005,-0.02,-0.005,0.17 ideal,,,2936072,r02_first_placement.rst
r03,RTL of first landing,equivalence,,,,,,,,r03_equivalence.rst
r04,RTL at WB_LINES 64 (69168 cells),detailed placement,0,0,0.48,0.15 ideal,,,2931724,r04_placement.rst
r05,RTL at WB_LINES 40 (64325 cells),detailed placement,0,0,0.95,0.25 ideal,,,2889879,r05_outline.rst
r05,RTL at WB_LINES 40 (64325 cells),trial clock tree,0,0,0.42,0.05 fast,,,,r05_outline.rst
r05,RTL at WB_LINES 40 (64325 cells),trial global route,-0.37,-5.51,-0.37,0.25,2242 edges,,,r05_outline.rst
r06,RTL at WB_LINES 40 (64804 cells),planned clock tree (cells at branch middles),0,0,0.73,0.05,,,2922510,r06_clock_trunk.rst
r07,RTL at WB_LINES 40 (64804 cells),global route,0,0,0.44,0.07,0 edges,,,r07_first_route.rst
r07,RTL at WB_LINES 40 (64804 cells),detailed route (first),,,0.167 sign-off,-0.807 sign-off,,320,,r07_first_route.rst
r07,RTL at WB_LINES 40 (64804 cells),whole sign-off pd_full1,0,0,0.571 sign-off,-0.359 sign-off (shift output),1 edge,211 router / 11 drc,2866984,r07_first_route.rst
r08,RTL at WB_LINES 40 (64804 cells),next2 routed (timing and layout checks),0,0,0.300 sign-off,0.097 sign-off,0 edges,219 router,2883941,r08_second_route.rst
r08,RTL at WB_LINES 40 (64804 cells),next4 routed (timing and layout checks with DRC),0,0,0.564 sign-off,0.064 sign-off,0 edges,226 router / 10 drc,2892205,r08_second_route.rst
r08,RTL at WB_LINES 40 (64804 cells),next5 routed (timing and antenna checks),0,0,0.601 sign-off,0.051 sign-off,0 edges,178 router (own),,r08_second_route.rst
r09,RTL of 83abf41 (65255 cells),whole sign-off pd_full2 from a clean checkout,0,0,0.420 sign-off,0.080 sign-off,0 edges,174 router / 12 drc,879657,r09_clean_signoff.rst
r10,RTL of 83abf41 (65255 cells),trial x1 routed (pin access),0,0,,,0 edges,59 router,,r10_pin_access.rst
r10,RTL of 83abf41 (65255 cells),trial x5 routed (pin access, side diodes, tap twins),0,0,0.200 router,0.073 router,0 edges,0 router,,r10_pin_access.rst
r10,RTL of 83abf41 (65255 cells),whole sign-off pd_full3 from a clean checkout,0,0,0.335 sign-off,0.031 sign-off,0 edges,0 router / 0 drc,873298,r10_pin_access.rst
r10,RTL of 83abf41 (65255 cells),trial x7 routed (input buffers),0,0,0.204 router,0.062 router,0 edges,0 router,,r10_pin_access.rst
r11,RTL of 83abf41 (65245 cells),whole sign-off pd_full4 from a clean checkout (SIGNOFF PASS),0,0,0.331 sign-off,0.035 sign-off,0 edges,0 router / 0 drc,873657,r11_signed_off.rst
r12,RTL of 83abf41 (65255 cells),trial t1 routed (constraints after parasitics; per-corner extraction),0,0,0.402 sign-off,0.096 sign-off,0 edges,,,r12_closure.rst
r12,RTL of b8efcc7 (65486 cells),working tree routed (SRAMs quiet in shift; read and load holds),0,0,0.357 router,0.068 router,0 edges,,,r12_closure.rst
r12,RTL of dc3bdf0 (66749 cells),working tree routed; make record (slew fixed by ECO; leaves split past 300 um),0,0,0.389 sign-off,0.075 sign-off,0 edges,,899513,r12_closure.rst
r13,RTL of dc3bdf0 (66749 cells),whole sign-off from a clean checkout of 2507bf3 (SIGNOFF PASS); release run; hand-off,0,0,0.389 sign-off,0.075 sign-off,0 edges,0 router / 0 drc,899513,r13_release.rst
r14,RTL of dc3bdf0 with eco/eco1.patch (66755 cells synthesized),ECO of the 1.0 layout in the development checkout of 4147e8e; sign-off of pesaro_wcb-eco1 (SIGNOFF FAIL),-0.184,-1.986,-0.184 sign-off,,,0 router / 0 drc,,r14_eco1.rst
r15,RTL of dc3bdf0 with eco/eco1.patch (66755 cells synthesized),ECO layouts A to E on the 1.0 layout rebuilt by make signoff from a clean clone of 59b22aa; sign-off of layout A (7a327c1; SIGNOFF FAIL: setup; clock slew; goals; record),-0.160,-2.348,-0.160 sign-off,0.103 sign-off,,0 router / 0 drc,,r15_eco1.rst
r16,RTL of dc3bdf0 with eco/eco1.patch (66755 cells synthesized),ECO layouts F1 to F3 on the 1.0 layout of run r15; sign-off --only frozen/clocks/slack/goals of F3 (b6bf15e) and slack/clocks/goals of F1 (e1ed758),-0.571,-16.26,-0.571 sign-off,0.100 sign-off,,0 router / not run,,r16_eco1.rst
r17,RTL of dc3bdf0 with eco/eco1.patch of 72f0ba6 (66731 cells synthesized),ECO layouts G1 to G5 and G4/3 on the 1.0 layout as make signoff rebuilds it; sign-off --only frozen/clocks/slack/goals/electrical/routing/antenna of G4/3 (192d3a6; FAIL: electrical),+0.172,0,+0.172 sign-off,0.097 sign-off,,0 router / not run,,r17_eco1.rst
r18,RTL of dc3bdf0 with eco/eco1.patch of 72f0ba6 (66721 cells synthesized),G4/3 from a clean checkout of 6b28f92 (SIGNOFF FAIL: electrical; record); trials H1 to H and K; full sign-off --record of layout H (d6f777b; SIGNOFF FAIL: frozen table without eco1_clk_drive_1; pending rows); project clock report and rule audit fail on H,+0.261,0,+0.261 sign-off,0.097 sign-off,,0 router / 0 drc,,r18_eco1.rst
r19,RTL of dc3bdf0 with eco/eco1.patch of 72f0ba6 (66721 cells synthesized),trials h6 to r6e on the fifth round of layout H; layouts I (922f9b5; rule audit fail) and J (9d02e49): sign-off --record --only (476ed52) then --release in the working build (SIGNOFF FAIL: frozen table without u_cfg_clock.u_cell; --only frozen with the renewed table passes 7 of 7); clock report 0.505 ns at ss in both modes; rule audit clean; hand-off written and read back,+0.282,0,+0.282 sign-off,0.098 sign-off,,0 router / 0 drc,,r19_eco1.rst
r20,RTL of dc3bdf0 with patches/close_tracking.patch and patches/port_faults.patch (66569 cells),layouts of the trials and r20 in the working build; whole sign-off from a clean checkout of a7d8f76 with --release (SIGNOFF PASS); release run; project checks pass,0,0,+0.421 sign-off,+0.072 sign-off,0 edges,0 router / 0 drc,896698,r20_release.rst
r21,RTL of dc3bdf0 with patches/close_tracking.patch patches/port_faults.patch and patches/read_fill.patch (66478 cells),first mend probed in the bench (reads held up to 3054 cycles); layout of the final mend in the working build (record renewed); whole sign-off from a clean checkout of 4899f99 with --release (SIGNOFF PASS); project checks pass,0,0,+0.505 sign-off,+0.067 sign-off,0 edges,0 router / 0 drc,893349,r21_release.rst
