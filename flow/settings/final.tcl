# static IR drop estimate
# Each supply is fed from bumps 50 um apart, and M8 and M9, which the platform leaves without
# resistance, take the extraction rules' values.
set bump_pitch 50
set bump_size 16
set layer_resistance {M8 8.4e-3 M9 8.9e-3}
