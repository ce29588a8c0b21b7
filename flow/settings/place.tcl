# global placement
set place_density 0.60

# scan
set scan_chains 16
