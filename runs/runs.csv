run,netlist,stage,wns_ns,tns_ns,worst_setup_slack_ns,hold_ns,overflow,drc,area_um2,record
r01,stand-in of 5951 cells,global placement,,,,,,,,r01_macro_rings.rst
r02,RTL of first landing (69552 cells),detailed placement,-0.005,-0.02,-0.005,0.17 ideal,,,2936072,r02_first_placement.rst
r03,RTL of first landing,equivalence,,,,,,,,r03_equivalence.rst
r04,RTL at WB_LINES 64 (69168 cells),detailed placement,0,0,0.48,0.15 ideal,,,2931724,r04_placement.rst
r05,RTL at WB_LINES 40 (64325 cells),detailed placement,0,0,0.95,0.25 ideal,,,2889879,r05_outline.rst
r05,RTL at WB_LINES 40 (64325 cells),trial clock tree,0,0,0.42,0.05 fast,,,,r05_outline.rst
r05,RTL at WB_LINES 40 (64325 cells),trial global route,-0.37,-5.51,-0.37,0.25,2242 edges,,,r05_outline.rst
