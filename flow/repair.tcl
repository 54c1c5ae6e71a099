# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement

# legalization moves cells away from dense spots, which can leave a slew or load over its limit
estimate_parasitics -placement
repair_design
detailed_placement
